Closure, third pass
===================

This pass started from a new machine with an empty build folder, so every
stage was built again from the committed files. Flow runs used 8 threads
unless a row says otherwise; the top's experiment T10 used 4.

Slice: SRAM taps and scan order (runs K10, G6)
----------------------------------------------

G5 left the SRAM clock taps unsettled (37.1 ps late at the committed
array). The tap search re-tapped all nine SRAM clock buffers at once from
predicted delays, and each tap's wire moved the nets the others had chosen.
It now takes one SRAM at a time: each tries the six tree nets within 80 um
whose driver arrival plus the buffer's estimated delay lies nearest the mean
register arrival, is timed on each, and keeps the best, a late arrival
counting twice (it is hold lost at the SRAM's inputs); two rounds. The
first round left one SRAM 75.7 ps off, the second settled every SRAM
within 11.2 ps::

   SRAM tap round 0: worst 75.7 ps from the mean
   SRAM tap round 1: worst 11.2 ps from the mean

With the new taps, the first tree run (K10-A) stopped in hold repair::

   [INFO RSZ-0046] Found 4963 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5692 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree builder gives the ungated registers a tree of their own behind a
chain of five delay buffers, balanced against the clock gates' subtrees only
coarsely: at FF the leaf drivers arrived between 193.7 and 260.0 ps. Of the
2,042 endpoints under the 15 ps hold margin on that tree's estimates, 1,281
were scan inputs, because the scan stitch ordered flops along one
serpentine and so hopped between gated and ungated branches at every step.
The stitch now orders the flops branch by branch (the net at their clock
pins before the tree: the clock, or one gate's output), the branches by
their centres along the same serpentine, and each branch along its own
(5,575 flops in 278 branches). K10 then needed 3,378 hold buffers for 2,012
endpoints::

   cts (placement): slow setup WNS 15.7 ps TNS 0.0 ps, fast setup WNS 199.2 ps,
      slow hold WNS 30.6 ps, fast hold WNS 15.0 ps, cells 29278 (4837.8 um2), utilization 60.3%

The project's clock report of K10 gives the register arrivals and the SRAM
clock pins against their mean:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Min / mean / max (ps)
     - Spread (ps)
     - SRAM clock pins from the mean (ps)
   * - SS
     - 5,575
     - 332.5 / 370.0 / 421.6
     - 89.2
     - -5.9 to +11.1
   * - FF
     - 5,575
     - 194.8 / 219.4 / 245.2
     - 50.4
     - -13.2 to +0.9

Global route (G6) converged with no overflow in 12 minutes, and the flow's
repair on the global routes added 1,482 hold buffers::

   global_route (global_routing): slow setup WNS 0.4 ps TNS 0.0 ps, fast setup WNS 165.7 ps,
      slow hold WNS 32.9 ps, fast hold WNS 4.0 ps, cells 30793 (4953.9 um2), utilization 61.1%

G6 has 3,679 cells fewer than G5 (34,472), almost all of them hold buffers.

Slice: detailed route and final stage (run R5)
----------------------------------------------

Detailed routing of G6 took 25 minutes (R4: 3 h 34 min to GDS), with
11,719 violations after the first iteration, 2,087 after the second and
none after the eighth. R5 differs from R4 by the clock nets routed without
non-default rules, the branch-ordered scan chains and 3,700 fewer cells;
which of them shortened the route was not isolated. The final report on the
extracted parasitics::

   final (extracted): slow setup WNS -18.1 ps TNS -168.0 ps, fast setup WNS 152.5 ps,
      slow hold WNS 31.8 ps, fast hold WNS -5.3 ps, cells 48667 (8687.1 um2), utilization 88.3%

The cell count and utilization there include the decap and filler cells.

Top: scan order, gcells and the bridge's read (runs T10, T11)
--------------------------------------------------------------

T10 rebuilt the top from synthesis on K10's placed views through placement
and G6's views at global route from its tree on, at 4 threads, with the
branch-ordered scan chains (5,395 ``clk`` flops in 162 branches, 125
``axi_clk`` flops in 5). Placement read setup -162.5 ps (TNS -847 ps), the
worst path from ``tm_fill[12]`` through the fill comparison to
``pipe[3].u_egress_stage.t3_result[54]``, where an AO21x1 drove 19.4 fF with
a 307 ps slew. After the tree::

   cts (placement): slow setup WNS -246.4 ps TNS -3634.1 ps, fast setup WNS 90.7 ps,
      slow hold WNS -12.0 ps, fast hold WNS -59.7 ps, cells 30906 (4802.3 um2)

Hold is 100 to 150 ps better than T9's (-160.5 / -158.9 ps) with the same
12% buffer budget (4,255 buffers, RSZ-0060 again). The 36 worst setup
endpoints on the tree's estimates were, in order: 21 of the bridge's
``response_rdata`` (-257.4 ps, from ``u_slice1`` ``cfg_rsp_rdata[0]`` across
the die, the slice's clock-to-output 617 ps and about 1,020 ps of buffered
wire and gating), the root gates' enables (-87.5 ps), the fill comparison
into ``t3_result[54]`` (-90.5 ps) and the configuration request and
``time_now`` into the slices (-64.7 and -46.4 ps).

T10's global route was given ``-grid_origin`` to stand the west column's
edge 96% into its gcell. The router printed the origin
(``[INFO GRT-0023] Grid origin: (149, 0)``), but its congestion reports
still showed gcells from 48.45 to 49.02 um, and after 40 rounds 8 edges were
over capacity, all at the west column's pins, each with a capacity of 0.
The run was stopped there.

T11 is the first top on the routed slice's views (R5's abstract) from
synthesis on, with the bridge collecting slice read data a cycle after the
answer (a two-cycle path with its checker, ``make read-hold``) and the
columns stepped one placement grid west (48.384 um, 88% and 62% into their
gcells). Placement read setup -140.4 ps (TNS -742 ps). The slice flops now
sit at 812.6 ps at SS behind their pins (routed views), so the register
branch needed no delay stage and the slice branch two::

   Clock balance pass 2, chains clk_register_root 0 clk_slice_root 2 axi_clk_register_root 15:
      clk registers 809.7 ps, slice flops 812.6 ps, axi_clk registers 801.9 ps
   [INFO RSZ-0032] Inserted 4339 hold buffers.
   Hold repair stopped: RSZ-0060
   cts (placement): slow setup WNS -112.0 ps TNS -1439.6 ps, fast setup WNS 79.5 ps,
      slow hold WNS 2.7 ps, fast hold WNS -141.7 ps, cells 31702 (4873.0 um2)

The bridge's read no longer appears among the worst paths. Of the 1,079
hold endpoints left at FF on the tree's estimates, 768 are T1 descriptor
inputs (median -10.8 ps) and 248 T3 result inputs from the slices (median
-22.4 ps); the worst are the ``axi_clk`` to ``clk`` crossings into
``u_reset_control.axi_reset_n`` (-138.2 ps) and the bridge's command
registers (-82.0 ps), whose launching ``axi_clk`` registers sit behind a
15-stage delay chain that matches ``clk`` at SS but not at FF.

Global route of T11 again ended every round with overflow at the west
column's pins (30 after 30 rounds). To find its cause, T11's tree database
was routed globally for 15 rounds outside the flow (run T11-G) in four
variants: as the flow does it; with the slices' obstructions cut back by
0.3 um from their west edges on M2, M4 and M6; with the slice master's own
obstructions taken off; and both. All four ended with the same 422 edges
over capacity in the same gcells, so neither obstruction sets them. The
slice's 131 west-edge pins are M4 shapes 0.084 um deep, 104 of them within
10 um (y 20 to 35 um of the slice).

Slice: ECO stage (runs E1, E2)
------------------------------

``make slice-eco`` ran for the first time on a routed slice, on R5. Its
first figures on R5's extracted parasitics (``reports/7_eco.txt``)::

   state      corner   setup_wns  setup_tns  setup  hold_wns   hold_tns   hold   slew    cap  clock
   6_final    slow         -18.1     -168.0     24      31.8        0.0      0      0      0      -
   6_final    fast         152.5        0.0      0      -5.3      -16.7      5      0      0      -
   6_final    typical      118.4        0.0      0      19.0        0.0      0      0      0     12

In E1 the first round buffered the 12 clock pins over 60 ps (one gated leaf
of ``u_client``'s s2 registers), repaired hold and sized for setup (311
cells changed, 269 of them new), and routed the 644 changed nets with the
29,316 others held as special nets. The router left 14 M2 shorts, each
between a new hold buffer's pin and a held wire beside it, through ten
iterations and three retries that gave up the named nets, and then through
the full route of the fallback, which still used the access points found
while the nets were held. The same database, routed outside the stage with
the router's own pin access, ended clean in its first iteration. The
fallback now drops ``-no_pin_access``, and the slice routes with
``ECO_HOLD_WIRES = 0``: the router starts from the existing wires and
reroutes only where it finds a violation.

E2 (the committed stage, 8 threads, 30 minutes for two rounds)::

   round 1    slow         -35.6     -753.0     47      33.7        0.0      0      0      0      -
   round 1    fast         152.7        0.0      0       9.0        0.0      0      0      0      -
   round 1    typical      118.6        0.0      0      22.8        0.0      0      0      0      0
   round 2    slow         -24.5     -255.5     30      32.7        0.0      0      0      0      -
   round 2    fast         152.4        0.0      0      10.0        0.0      0      0      0      -
   round 2    typical      118.2        0.0      0      22.8        0.0      0      0      0      0

Hold and clock slew are closed, with no routing or antenna violation, but
setup is 6.4 ps worse than before the stage: the hold buffers and the
rerouted wires cost the setup paths more than round 2's sizing (54 cells)
won back. The stage's count of "other nets rerouted by the router" (over
30,000) compares each net's wire before and after, and a wire rewritten
with the same shape counts too, so it overstates what moved.

T11's global route, run to its end in the flow, converged with no overflow
after 60 rounds (the first attempt had been stopped at round 30), and read
setup -587.5 ps and hold -334.7 / -362.5 ps (SS / FF) on its routes. The
worst setup path started behind a register leaf of pipe 5's T2: four clock
pins behind a wire buffer on an 87 fF net, with 1.4 ns of slew at SS. The
detailed route was stopped: timing was far from met.

Top: leaf split and global route (runs T12, T12-R)
--------------------------------------------------

T12 reran T11 from its tree with the slice's leaf split, now a procedure
(``flow/scripts/leaf_split.tcl``) that the top's post-tree hook calls after
the trunk (18 leaf nets split with 47 buffers)::

   cts (placement): slow setup WNS -111.4 ps TNS -1048.0 ps, fast setup WNS 79.4 ps,
      slow hold WNS 6.5 ps, fast hold WNS -81.9 ps, cells 31644 (4863.0 um2)
   global_route (global_routing): slow setup WNS -473.9 ps TNS -16186.1 ps, fast setup WNS -76.0 ps,
      slow hold WNS -148.1 ps, fast hold WNS -190.0 ps, cells 31644 (4863.0 um2)

Global route converged with no overflow after 60 rounds (17 minutes). The
worst setup path on the routes is now the broadcast of the bridge's write
data to the slices, ``u_config_bridge.command_wdata[22]`` to ``u_slice1``,
where an INVx4 drives 90 fF and the next pin sees 1.3 ns of slew: the flow
does no repair on the global routes (``SKIP_INCREMENTAL_REPAIR = 1``).

T12-R ran the same global route outside the build folder with the flow's
repair on the global routes switched on. Its first attempt stopped in the
slew repair::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_slice5/pipe_desc[10]' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net pipe\[5\].u_ingress_stage.t2_desc\[10\]

because the pre-route hook marks the slices dont_touch. The second attempt
ran with a copy of the hook without that mark (8 threads). Its global route
again converged with no overflow, and the repair on the global routes then
fixed 360 slew and 24 capacitance violations (703 buffers in 328 nets,
about 35 minutes) and brought setup from -473.9 ps to -119.9 ps at SS
(TNS -1,758 ps, 18 endpoints left, the worst the fill comparison into
``pipe[7].u_egress_stage.t3_result[54]``) by sizing, pin swaps and 25
buffers::

   [INFO RSZ-0094] Found 74 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1435 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -190.033 | -25682.619 | u_root_gate_control.gate[5].drain[2]$_SDFFE_PP0P_/D

Hold repair on the global routes was still running when this pass ended
(-118.6 ps at iteration 70); its result is not in this record. The
committed flow still skips the repair on the global routes and marks the
slices dont_touch: both are the next pass's first change to the top.

Slice: sign-off (runs V10 to V12)
---------------------------------

``signoff run signoff/policy_slice.toml --record`` on E2 (run V10)::

   SIGNOFF FAIL policy_slice (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical

Routing read 7,327 M2 and 1,935 M3 to M5 minimum-area markers and about
3,700 corner-spacing markers, the kit's deck 9,264 V1 enclosure markers, and
LVS 7 database wires missing from the GDS. The tool's note named the cause:
"no wire has a patch: extract_parasitics drops them, so write the database
and the DEF before it". The ECO stage wrote its outputs after its last
extraction; it now writes them before (run E3, same rounds and figures as
E2).

Sign-off of E3 (run V11)::

   SIGNOFF FAIL policy_slice (not signed off): 24 passed; failed: ir, slack, clocks, electrical

Of these, clocks and electrical failed only on pending rows that nothing
fails under any more (hold at FF in both modes, data slew, clock slew at TT,
the VDD drop), and were removed. Two misses remain, both in
``signoff/pending``:

- setup at SS, func: -24.5 ps from ``u_client.s3_policer[1]`` to
  ``u_policer.s4_profile[26]`` (the policer's profile lookup, the worst path
  since G5), 30 of 12,090 endpoints, 0.256 ns in all;
- VSS drop 0.551% (3.86 mV) at ``clkbuf_leaf_22_clk_regs`` (198.72,
  37.8 um), against 0.5%; VDD reads 0.472%.

Hold passes at every corner in both modes (worst +10.0 ps at FF), as do
routing, DRC (36 of 156 windows), LVS, clock slew, data slew, power and the
rest. V12 reran sign-off with the pending rows brought up to V11.

V12::

   SIGNOFF OPEN policy_slice (not signed off): 26 passed; open: ir, slack

Mutants in V12: 29 of 30 (96.7%) and 19 of 20 (95%), as before.
