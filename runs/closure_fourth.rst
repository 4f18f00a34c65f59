Closure, fourth pass
====================

This pass started on the build folder of the third pass (R5 and its ECO E3
for the slice, T12 for the top). Flow runs used 8 threads. Figures at the
tree stage are on placement estimates with the hook's wire settings (clock
wires as M5, signal wires as M2); figures at global route are on the global
routes.

Top: hold repair with the kit's delay cells (run T13)
-----------------------------------------------------

The top's hold repair after the tree stopped at its 12% budget in T11 and
T12 (RSZ-0060, 4,333 BUFx2). The endpoints it repaired were read by class on
T12's tree database before and after repair (functional constraints, FF)::

   class                      endpoints   worst (ps)   total (ps)   before repair
   T1 descriptor inputs             776       -108.1     -40,785.8
   T3 result inputs                 252        -67.3     -14,095.2
   bridge (axi_clk to clk)           50       -145.9      -3,084.8
   scan inputs, all groups           60        -54.1      -1,055.7
   others                            42       -148.2      -1,018.5

The T1 descriptor inputs carry most of it: 776 inputs, each needing about
52 ps at FF (63 ps at SS). Their port budget has no minimum delay and is
taken at the register nearest the mean clock arrival; between that
register's clock and a T1 register's, below the tree's common point, the
5% derates open about 70 ps, and OpenSTA gives an input path no clock
reconvergence credit. A BUFx2 gives 13 ps at FF, so each input took three
to four.

The platform bars every cell named ``*xp*``, and with them the kit's delay
cells HB1xp67 to HB4xp67 (HB4xp67: 34 ps at FF and 67 ps at SS for 1.4
times BUFx2's area). ``flow/scripts/hold_cells.tcl`` frees the RVT delay
cells for hold repair in the top's post-tree hook and in the repair on the
global routes (the stage bars ``DONT_USE_CELLS`` again after its global
route, so the hook wraps the stage's repair). T13 reran the top's tree on
R5's views::

   Hold repair may use 4 delay cells: HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
   [INFO RSZ-0046] Found 1378 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 921 hold buffers.
   cts (placement): slow setup WNS -111.4 ps TNS -1316.7 ps, fast setup WNS 79.4 ps,
      slow hold WNS -20.2 ps, fast hold WNS -51.9 ps, cells 29021 (4721.4 um2)

The database holds 1,710 hold cells (1,703 HB4xp67 and 7 BUFx2, counted by
name; the tool's message counts 921), 5.9% of 29,021 cells, against 4,333
BUFx2 and 13.7% of 31,644 in T12. Hold after repair is at -13.8 ps on some
T1 inputs, which kept one HB4xp67 each, and at -51.9 ps on the drop marks
of T3 (below), which setup blocks.

Hold repair judges a delay cell's cost to setup at the corner it repairs.
One HB4xp67 on ``u_config_bridge.command_write``'s output, where every hold
path kept 38 ps or more, cost 135 ps at SS and put the slices'
``cfg_req_write`` 99 ps past setup. ``hold_delay_cells_trim`` (same file)
changes each delay cell whose output misses setup to the smallest that
keeps its output's hold slack at the margin. On T13's tree database it
changed five and took setup from -99.3 to -80.5 ps at SS (TNS -972 to
-673 ps) with hold unchanged; it now runs after both hold repairs.

Slice: the grid beside the SRAMs, and a rebuild (runs S14, R6)
--------------------------------------------------------------

V11's worst VSS drop, 0.551% at ``clkbuf_leaf_22_clk_regs`` (198.72,
37.8 um), lay in the first row above ``u_committed_array``, and the next
worst points (0.52%, around ``clkbuf_3_2__f_clk``) in the first row above
tuple bank 1. Both are clusters of tree buffers of about 20 uW each. The
core grid stopped 2 um from each macro, so the M5 straps above the committed
array began at y 38.3 um, past that row's VSS rail at 37.8 um, while the
VDD straps began at 38.0 um and crossed its VDD rail: that rail reached M5
only through 5 to 7 um of M1 and M2, which is why VSS read worse than VDD
(0.472%). The SRAM grid's halo is now 0.5 um above and below each macro
(2 um at the sides, where its M4 pins are); the floorplan of the rebuild has
the VSS vias at (196.86, 37.8) and (202.26, 37.8) um that were missing.

The slice was rebuilt from the floorplan with this grid and with the shared
leaf-split procedure (same behaviour as the copy it replaced). Its tree
split 51 leaf nets with 142 buffers and settled the SRAM taps within 6.3 ps
of the mean register arrival in two rounds::

   cts (placement): slow setup WNS 10.3 ps TNS 0.0 ps, fast setup WNS 231.0 ps,
      slow hold WNS 29.8 ps, fast hold WNS 15.0 ps, cells 29115 (4831.6 um2)
   global_route (global_routing): slow setup WNS 3.7 ps TNS 0.0 ps, fast setup WNS 195.0 ps,
      slow hold WNS 32.8 ps, fast hold WNS 14.3 ps, cells 30101 (4907.4 um2)
   [INFO DRT-0199]   Number of violations = 0.
   final (extracted): slow setup WNS -28.6 ps TNS -393.9 ps, fast setup WNS 184.2 ps,
      slow hold WNS 6.9 ps, fast hold WNS -0.0 ps, cells 48445 (8685.1 um2)

Detailed routing took 21 minutes 50 seconds with no violation left (R5: 25
minutes). Setup at the final stage is 10.5 ps worse than R5's (-18.1 ps),
on the same profile lookup.

Slice: the M6 strap over the upper tuple banks (runs R6 check, R7)
------------------------------------------------------------------

Sign-off's IR check alone, run on R6's final database (``--only ir``, with
a copy of the slice's configuration pointed at ``6_final``), read::

   FAIL  ir           1 of 2 items passed, 349 s
         fail drop/VSS: 0.603 % (at most 0.5), 4.22 mV at clkload5 (106.272, 48.06)

The worst point moved to the first row above tuple bank 3, at two tree
buffers that R6's tree put there. Over the upper tuple banks the VSS M6
strap at y 45.73 um lies 0.08 um above the macros, inside the 0.5 um halo,
and the core grid is cut within a macro grid's halo: the strap was missing
over each upper bank, and the core M5 straps above began at the first VSS
rail (48.04 um), so that row reached M6 only at 56.5 um, 8.5 um higher. The
macro grid now has no halo above and below the macros (2 um at the sides).
In the rebuilt floorplan the VSS M6 strap at 45.73 um runs whole from x 2.16
to 248.83 um and the core M5 straps above the upper banks start on it.

R7 rebuilt the slice from that floorplan. Placement and the tree gave the
same figures as R6; from global route on::

   global_route (global_routing): slow setup WNS 1.7 ps TNS 0.0 ps, fast setup WNS 207.5 ps,
      slow hold WNS 28.7 ps, fast hold WNS 14.5 ps, cells 29946 (4895.1 um2)
   final (extracted): slow setup WNS -33.8 ps TNS -435.2 ps, fast setup WNS 202.7 ps,
      slow hold WNS 18.7 ps, fast hold WNS 0.5 ps, cells 48363 (8686.0 um2)

ECO: threshold swap and its own margin (runs E4 to E6)
------------------------------------------------------

The ECO's setup repair sized and swapped pins only; the worst path of V11
(``u_client.s3_policer[1]`` to ``u_policer.s4_profile[26]``) kept ten RVT
cells. The repair now swaps threshold first (``vt_swap,sizeup,swap``); a
swap keeps the cell's footprint and pins. E4 ran it on R5 and was stopped
after its first round for the rebuild::

   round 1    slow         -15.2     -169.0     27      33.8        0.0      0      0      0      -

(R5: -18.1 ps; E2's first round, without the swap, -35.6 ps.) E5 ran two
rounds on R6::

   state      corner   setup_wns  setup_tns  setup  hold_wns   hold_tns   hold   slew    cap  clock
   6_final    slow         -28.6     -393.9     38       6.9        0.0      0      0      0      -
   round 1    slow         -18.1     -110.7     19      29.5        0.0      0      0      0      -
   round 2    slow          -7.6      -16.6      4      29.6        0.0      0      0      0      -
   round 2    fast         191.1        0.0      0       9.0        0.0      0      0      0      -

In E4 the repair's own estimate after round 1 read +11.2 ps, and the
extraction after the route -15.2 ps: the changed nets are timed on
placement estimates until they are routed. The stage now repairs to a
margin of its own (``ECO_SETUP_MARGIN``, 25 ps for the slice) and the slice
runs three rounds (E6).

Top: the port paths on a deep tree (T13, tree database)
-------------------------------------------------------

After the tree and its repairs T13's worst setup endpoints are the drop
marks of T3 (``t3_result[54]`` and ``[60]`` of every pipe, -80.5 ps at
SS), the bridge's collection of read data (``response_rdata[4]``, -49.7 ps,
from ``answer_select[3]`` across the die and back), the root gates' enables
(-35.5 ps, from ``u_reset_control.core_reset_n``) and the drop threshold's
clock gate (-81.0 ps before the trim). The worst hold endpoints left are the
same drop marks (-71.5 ps at FF).

The drop mark is one path for both checks: from ``tm_fill`` (input budget
722 ps at most and 0 at least) through the threshold compare into T3::

   setup, SS:  reference register 834.87 (late derate) + 722 + path 330  = 1886.57
               T3 clock 759.08 (early derate) + 1111 - 30 - 34           = 1806.10   slack -80.5
   hold, FF:   reference register 471.28 (early derate) + path 69       =  540.71
               T3 clock 599.86 (late derate) + 8 + 4                    =  612.17   slack -71.5

The reference register (the one nearest the mean arrival at both corners)
sits at 795 ps at SS and 496 ps at FF; T3's registers at 820 and 553 ps on
average (571 ps for the one above). With clock trees 500 to 850 ps deep, the
5% derates take 76 ps at SS and 53 ps at FF between the reference and a port
register, and an input path gets no reconvergence credit. The drop mark
therefore needs its logic 80 ps faster at SS and, at the same time, 70 ps
slower at FF than the T3 clock allows: delay cells cannot close it, and a
setup fix alone cannot either. What can is a T3 clock that comes earlier at
FF without coming earlier at SS (a branch whose delay scales with the
corner more than the rest of the tree does), a shallower tree, or a faster
compare. None of these was built in this pass.

Top: repair on the global routes (run T13-R)
--------------------------------------------

T13's tree went through the committed global-route stage, now with the
repair on the global routes (8 threads). Global route converged with no
overflow after 42 rounds (15 minutes 43 seconds). The repair of slew and
capacitance on the routes then took about 1 hour 40 minutes (the machine
was shared with the slice's rebuild and ECO runs)::

   [INFO RSZ-0034] Found 332 slew violations.
   [INFO RSZ-0036] Found 23 capacitance violations.
   [INFO RSZ-0038] Inserted 670 buffers in 299 nets.

and the setup repair::

   [INFO RSZ-0094] Found 63 endpoints with setup violations.
          0* |   0 |   0 |  0 | 0 |  0 | +0.0% | -230.214 | -2193.3 | -3260.7 | 63 | u_slice1/cfg_req_wdata[22]
       final |  10 | 146 | 24 | 0 | 13 | +0.0% |  -73.582 |  -776.1 |  -585.3 | 15 | pipe[7].u_egress_stage.t3_result[54]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1876 endpoints with hold violations.
           0 |   0 |   0 |  0 | +0.0% | -217.733 | -42677.602 | u_root_gate_control.gate[5].drain[2]

Setup on the global routes came to -73.6 ps after the setup repair (T12-R:
-119.9 ps), the worst again the drop marks. Hold, at -51.9 ps (TNS -243 ps)
on the tree stage's estimate, read -217.7 ps (TNS -42,678 ps, 1,876
endpoints) on the global routes. The hold repair took it to -58.2 ps (TNS
-528 ps), the drop marks again, and setup back to -194.8 ps; the stage took
3 hours 8 minutes in all::

       final |  17 |   6 |  0 | +0.1% | -58.173 | -527.581 | pipe[2].u_egress_stage.t3_result[60]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   global_route (global_routing): slow setup WNS -194.8 ps TNS -1761.9 ps, fast setup WNS 78.4 ps,
      slow hold WNS -20.4 ps, fast hold WNS -58.2 ps, cells 30687 (4941.4 um2)

The database holds 2,689 hold cells (2,646 HB4xp67), 8.8% of its cells. This
run had started before ``hold_delay_cells_trim`` was added to the stage, so
the setup that its hold repair took back was not trimmed. The top was not
detailed-routed: setup and hold on the global routes are far from met.

The same tree database routed globally without the repair (runs T15 and
T16, 4 threads each, on R6's views) reads::

   global_route (global_routing): slow setup WNS -629.9 ps TNS -24781.2 ps, fast setup WNS -167.0 ps,
      slow hold WNS -179.9 ps, fast hold WNS -251.5 ps, cells 29021 (4721.4 um2)

T15 raised the clock nets' lowest routing layer from M4 to M5
(``MIN_CLK_ROUTING_LAYER``), to make the routes follow the tree stage's
estimate of clock wires as M5; T16 kept M4. Both gave the same figures to
the digit: the flow sources the platform's routing-layer settings
(``FASTROUTE_TCL``, where ``MIN_CLK_ROUTING_LAYER`` is read) only in its
floorplan stage, and the database keeps the layers set there, so the
setting given to the global-route stage did not reach the router (runs T17
and T18 below set the layers in the stage's hook). Timing the tree database with the platform's own
wire estimate for clock and signal wires reads hold -196.5 ps at FF (TNS
-86,302 ps), and with clock wires as M5 and signal wires as M2, M4 or M5,
-71.5 to -77.5 ps (TNS -1,680 to -3,953 ps): the clock wires' estimate
decides the top's hold, and the tree is balanced and its hold repaired on an
estimate that the routes do not follow. The next pass has to balance the
tree and repair hold on routed clock nets (a global route of the clock nets
before the balance, or the balance repeated after the global route), after
reading the paths behind runs T17 and T18 below.

T17 and T18 routed T13's tree database globally again, without repair and
on R7's views (4 threads each), T17 with ``set_routing_layers -clock M5-M7``
added after the stage's hook and T18 with the hook alone::

   T17: global_route (global_routing): slow setup WNS -626.0 ps TNS -24133.7 ps, fast setup WNS -109.6 ps,
           slow hold WNS -192.0 ps, fast hold WNS -263.5 ps
   T18: global_route (global_routing): slow setup WNS -568.3 ps TNS -25806.8 ps, fast setup WNS -108.7 ps,
           slow hold WNS -25.9 ps, fast hold WNS -78.7 ps

Clock nets held to M5 and above make hold much worse, so the clock layers
stay as the floorplan sets them (M4 and above). T18 and T16 differ only in
the slice's views (R7 against R6, whose trees are the same and whose routes
differ): hold at FF reads -78.7 ps on R7's and -251.5 ps on R6's. The cause
of so large a difference was not isolated in this pass; the next pass
should read the worst hold paths of both before changing the tree.

The top's tree on R6's views (run T14) read, after its repairs::

   Clock balance pass 2, chains clk_register_root 0 clk_slice_root 2 axi_clk_register_root 16:
      clk registers 858.4 ps, slice flops 844.8 ps, axi_clk registers 847.5 ps
   hold_delay_cells_trim: 3 delay cells made shorter where their outputs missed setup
   cts (placement): slow setup WNS -115.3 ps TNS -1349.4 ps, fast setup WNS 75.4 ps,
      slow hold WNS -23.6 ps, fast hold WNS -54.1 ps, cells 29360 (4772.9 um2)

with 1,870 hold cells (6.4% of the cells). Its global route was stopped when
the slice was rebuilt again (R7), whose views the top has not been run on.

E6 (R6, three rounds to 25 ps) stopped in its second round::

   [ERROR DRT-1231] Pin u_policer.profile_entry\[46\].profile\[0\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 682 eco: detailed route failed in round 2: DRT-1231

With no net held (``ECO_HOLD_WIRES = 0``) the stage had nothing it could
give up and stopped. It now takes the named nets' wires off and routes
again in that case. Its first round had read -19.4 ps at SS on 13
endpoints, against the repair's own +26.6 ps on placement estimates.

E7 is the committed stage on R7 (8 threads): clean after two rounds, 30
minutes in all (``reports/7_eco.txt``)::

   state      corner   setup_wns  setup_tns  setup  hold_wns   hold_tns   hold   slew    cap  clock
   6_final    slow         -33.8     -435.2     39      18.7        0.0      0      1      0      -
   6_final    fast         202.7        0.0      0       0.5        0.0      0      0      0      -
   6_final    typical      157.9        0.0      0      19.0        0.0      0      0      0      0
   round 1    slow          -2.9       -3.3      2      18.7        0.0      0      0      0      -
   round 1    typical      157.6        0.0      0      15.7        0.0      0      0      0      3
   round 2    slow           5.2        0.0      0      18.8        0.0      0      0      0      -
   round 2    fast         202.5        0.0      0       0.3        0.0      0      0      0      -
   round 2    typical      157.6        0.0      0      15.7        0.0      0      0      0      0

   round 1: 123 cells changed (5 new, 118 resized), 284 nets rerouted, ... 0 routing violations,
      0 antenna violations, detailed route 737 s, round 857 s
   round 2: 19 cells changed (1 new, 18 resized), 63 nets rerouted, ... 0 routing violations,
      0 antenna violations, detailed route 854 s, round 947 s
   No miss remains

Round 1 resized 118 cells, most of them by a swap to a faster threshold,
and took setup from -33.8 to -2.9 ps; round 2 buffered the three clock pins
over 60 ps at TT and resized 18 more cells.

The IR check alone on R7's final database (as for R6) read VDD 0.39% and
VSS 0.49% (3.46 mV, at the same point above tuple bank 3), both within
0.5%::

   PASS  ir           2 of 2 items passed, 395 s

Slice: sign-off (run V13)
-------------------------

The slice's pending rows (setup at SS and the VSS drop) were taken out of
``signoff/pending`` and ``signoff run signoff/policy_slice.toml -j 12
--record`` ran on E7 (``7_eco.odb`` and ``7_eco.gds`` of R7)::

   PASS  slack        36 of 36 items passed, 88 s
   PASS  ir           2 of 2 items passed, 379 s
   PASS  drc          3 of 3 items passed, 318 s
         note: the deck ran on 36 of the die's 156 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 360 s
   figures: ... die_area_um2=15044 ... power_mw=17.188 period_ns=1.111 setup_slack_ns=0.005191 hold_slack_ns=0.000299 ...
   SIGNOFF PASS policy_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +5.2 ps at SS and hold +0.3 ps at FF in the functional mode (the
worst of both modes at every corner), the drop 0.384% on VDD and 0.489% on
VSS (3.42 mV at ``clkload5``, 106.272, 48.06 um), with each SRAM at its
specified power (estimates), mutants 29 of 30 and 19 of 20. Its notes say
what the run left out: the DRC deck ran on 36 of 156 windows; 14,601
markers in 15 rules that stock blocks break too are not judged; the SRAMs
are black boxes at their LEF pins for DRC and LVS, and their power and the
drop rest on their specified figures; activity comes from a run without
cell delays; 130 of 17,931 compare points of the RTL check rest on random
cycles. The figures went to ``runs/signoff.csv``.

This is the slice's first SIGNOFF PASS. The top has not been signed off on
these views: its last sign-off (V7, V8) is of R3 on R1's views.

Top: the committed flow on R7's views (run T19)
-----------------------------------------------

The slice's rebuild changed the views that the top's synthesis reads, so
``make top-cts`` rebuilt the top from synthesis (8 threads, 16 minutes to
the end of the tree stage)::

   placed: slow setup WNS -162.5 ps, TNS -847.0 ps (tm_fill[12] -> pipe[3].u_egress_stage.t3_result[54])
   Clock balance pass 2, chains clk_register_root 0 clk_slice_root 0 axi_clk_register_root 14:
      clk registers 772.6 ps, slice flops 766.9 ps, axi_clk registers 780.1 ps
   [INFO RSZ-0046] Found 1243 endpoints with hold violations.
   hold_delay_cells_trim: 2 delay cells made shorter where their outputs missed setup
   cts (placement): slow setup WNS -139.8 ps TNS -1364.2 ps, fast setup WNS 30.9 ps,
      slow hold WNS -18.1 ps, fast hold WNS -76.1 ps, cells 28949 (4725.9 um2)

The database holds 1,753 hold cells (6.1% of the cells). The project's clock
report gives the register groups at SS and FF::

   clk registers                  5403  slow  694.4  772.6  932.9 238.5  fast  459.9  514.2  623.7 163.8
   axi_clk registers               125  slow  770.9  788.2  801.4  30.5  fast  435.7  447.2  462.4  26.7
   T1 (descriptor port) registers   776  slow  711.7  767.0  858.3 146.6  fast  470.6  510.1  573.7 103.1
   T3 (result port) registers      488  slow  790.3  802.2  826.1  35.7  fast  515.1  526.8  582.6  67.5

The registers' spread at SS (238.5 ps, against 121.5 ps in T13) is twice
the port register window on each side of the mean (55.6 ps). Global route
was not run on T19 in this pass.
