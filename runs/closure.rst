Closure, first pass
===================

This pass takes the misses of the first full pass (slice V6, top V7 and V8)
at their causes. The slice was rebuilt from synthesis and routed again; the
top was rebuilt to global route in a scratch folder, on the new slice's
placed LEF with the first pass's routed timing views (the new slice's
routed views did not exist yet), so its clock figures are those of the
first pass's slice insertion. Every run used 8 threads for the slice and 4
for the scratch top runs.

Slice: synthesis to global route (runs S4, K8, G4)
--------------------------------------------------

The configuration read now registers its data ahead of the response
multiplexer (V6 missed setup by 32.8 ps from ``u_config.request_address[1]``
through the profile and key mask multiplexers to ``cfg_rsp_rdata[5]``).
Synthesis gives 3,982.9 um2 of cells (31 um2 more), so the outline is
251.424 x 59.94 um, 15,070 um2 against the goal of at most 15,320 um2.

The floorplan puts each SRAM column's west edge 2.5 um east of an M5 strap
pair, which moves the columns 1 to 3.4 um east and the bucket arrays up to
1.1 um west, and stands the upper tuple bank of each column 0.288 um above
the lower one. The placed picture shows the columns with their keep-outs
and rows on both sides.

The clock tree was run five ways from the same placement (K8-A to K8-E),
each judged by the project's clock report and by the longest leaf wire:

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Mean / spread at SS (ps)
     - Worst SRAM from the mean (ps)
     - Longest leaf (um)
   * - K8-A
     - the stock tree
     - 374.6 / 63.2
     - +35.4
     - 81.9
   * - K8-B
     - CTS_CLUSTER_DIAMETER 20
     - 374.4 / 61.6
     - +28.4
     - 79.7
   * - K8-C
     - clusters of 30 in 25 um, gate clusters of 50 in 60 um
     - 361.3 / 99.9
     - +120.6
     - 77.0
   * - K8-D
     - K8-A, SRAM taps measured up to five times
     - 374.5 / 61.2
     - +8.0
     - 77.0
   * - K8-E
     - K8-D, leaves over 30 um split by 24 um squares
     - 376.1 / 75.4
     - +6.8
     - split

The cluster settings reach only the ungated tree: the long leaves belong to
the subtrees of ``u_client``'s s2 and s3 gates, whose registers spread over
70 um of the slice. K8-E splits 27 such leaves with 75 buffers and is the
tree the flow keeps. The spread grows by 14 ps because the split registers
sit one buffer deeper; the repair after the tree absorbs it
(``cts (placement): slow setup WNS 11.2 ps, slow hold WNS 8.5 ps, fast hold
WNS 6.0 ps``).

Global route (G4) converged with no overflow, although it spent four rounds
of 30 iterations dropping the double spacing of gated clock nets above the
first tuple bank column, where the rows between the upper bank and the core
edge are 10 um high::

   global_route (global_routing): slow setup WNS -5.7 ps TNS -5.7 ps,
      fast setup WNS 143.5 ps, slow hold WNS 13.1 ps, fast hold WNS 5.5 ps,
      cells 30833 (4946.8 um2), utilization 61.0%

Slice: detailed route (run R4)
------------------------------

Detailed routing took 3 h 34 min from global route to GDS on 8 threads
(0th pass 14,092 violations, 2,708 after the first, none at the end), and
antenna checks found none. The final report on the extracted parasitics::

   final (extracted): slow setup WNS -34.1 ps TNS -102.3 ps, fast setup WNS 132.9 ps,
      slow hold WNS 6.9 ps, fast hold WNS 0.1 ps, cells 48964 (8705.9 um2)

The worst setup path is still the configuration read, now from
``u_config.request_address[5]`` to the new ``register_read_hold[14]``: the
register took the response multiplexer off the path, but most of it is the
fan-out of the request address to every profile entry and the profile
multiplexer, which stays in one cycle. The request registers hold until
the response, so the read register can take a second cycle; that needs a
multicycle path with its assertion in the bench, and is not built yet.
Sign-off of R4 (V9) was started at the end of this pass; its result is not
in this record.

Top: the SSID table and the slice trunk (runs T5, T6, G-R3)
-----------------------------------------------------------

The choice of the SSID table's structure is recorded in `SSID table in row
copies <ssid_table.rst>`_ (runs T5-base, T5-A and T5-B).

Run G-R3 tried the flow's own repair after global routing on the first
pass's top (R3's clock tree database, ``SKIP_INCREMENTAL_REPAIR = 0``).
Global routing took 14 minutes, and the repair of slew and capacitance on
the global routes had reached 15,000 of 27,591 nets after 70 minutes, when
it was stopped. That repair is not usable at this size, so the top must
reach global route with its slew and setup met on placement estimates.

Run T6 builds the top with the row copies, the aligned columns, the edge
strap pairs and the slice trunk, without the early-leaf delay chains:

.. list-table::
   :header-rows: 1

   * - At SS (ps)
     - K7 (first pass)
     - T6
   * - slice clock pins
     - 313.6 to 391.3
     - 345.6 to 365.1
   * - clk registers
     - 674.1 to 850.7 (after the delay chains)
     - 630.7 to 743.3
   * - T1 registers, spread
     - 79.8
     - 87.8
   * - T3 registers, spread
     - 27.8
     - 36.8
   * - setup WNS after the tree's repair
     - -257.3
     - -262.7
   * - hold WNS SS / FF after repair
     - -182.5 / -174.6
     - -147.3 / -160.3
   * - hold buffers (12% budget reached in both)
     - 3,710
     - 4,242

The trunk does what it was built for: the eight slice clock pins lie within
19.5 ps, against 78 ps. The register side does not. Grouping every register
by the clock gate above it shows the gated subtrees of the tree builder
ending up to 110 ps apart: within pipe 0 the T2 gate's registers are 44 ps
after the T1 gate's, and the SSID entry gates of one copy spread over
90 ps. Of the 4,441 hold endpoints left at FF, 1,846 are SSID entry inputs
(scan from entry to entry, and the copy's data registers into the entries),
589 are T1 inputs from ``desc_data``, 472 are T1 to T2, and about 470 are
slice results into T3. Balancing the gated subtrees (a register tree with
the same depth behind every gate) and ordering the scan chains by clock
branch are the next steps; neither is built yet.

A first try at that balance (run GT-T6) moved each of the 161 gates on the
register tree to the tree net that brought its registers nearest the mean
register arrival, on T6's tree before repair. The gates' register means
went from 636.2 to 744.6 ps to 685.5 to 735.1 ps, and before repair setup
improved from -285.5 to -251.7 ps and hold at SS from -140.4 to -104.9 ps,
but the hold endpoints at FF rose from 3,741 to 3,990: the T1 registers
that moved later miss hold against their ports' budgets, which start at
the reference register. With 5% derates on a tree about 700 ps deep the
early and late clocks of one register differ by some 70 ps, so the top's
trees must be shallower, not only balanced; the slice insertion and the
trunk set that depth. The script was not kept in the flow.

Run T6's global route ended with 9 overflows, every one in the gcells at
x 47.9 to 48.5 um, the west column's west edge, where the pipe pins are
reached on M4 and M6 and the new edge strap pairs' via stacks stood 1.2 um
away. Run T7 moves the pairs of the outer strips to 3.5 um from the slices
(the centre channel keeps 1.2 um) and converged with none::

   M4   1513295   252998   16.72%   0 / 0 / 0
   M6   1033121    73368    7.10%   0 / 0 / 0
   global_route (global_routing): slow setup WNS -583.8 ps TNS -23336.8 ps,
      fast setup WNS -132.4 ps, slow hold WNS -274.8 ps, fast hold WNS -282.3 ps,
      cells 30759 (4777.0 um2), utilization 72.4%

After its tree T7 read setup -199.9 ps and hold -143.0 ps (SS) and
-162.2 ps (FF). Global routing takes another 384 ps of setup and 130 ps of
hold, with nothing repaired after it. The worst endpoint groups on the
global routes (slow corner, the database's own global routes) are::

   -583.8  12  pipe[*].u_ingress_stage.t2_desc[*] -> u_slice5/pipe_desc[*]
   -533.5   4  u_time_counter.time_now[*] -> u_slice1/time_now[*]
   -402.2   2  u_root_gate_control.gate[*].enable -> gate[*].u_root_gate.u_icg/ENA
   -378.0   7  desc_data[*] -> pipe[*].u_ingress_stage.t1_desc[*]
   -316.5  13  u_config_bridge.command_wdata[*] -> u_slice1/cfg_req_wdata[*]

Three causes stand out. The root gates' enable registers hang on the
register tree, about 350 ps after the gates they enable, which the trunk
clocks at the slices' depth; they belong on the trunk beside their gates.
The time counter in the north strip drives its 28 bits to all eight
slices, up to 450 um away, in one cycle. And the T2, bridge and port paths
to the slices meet their budgets on the placement estimates and miss them
by 300 to 580 ps on the global routes, which no repair sees (run G-R3).
With the register tree still unbalanced the top is not ready for detailed
routing.

Run T8 moved the 48 enable and drain registers of the root gates onto the
trunk beside their gates, from T7's placement. Their gating check then has
a full cycle, but their own inputs lose the 350 ps that the move takes off
their clock: the configuration bridge's command register now misses setup
into the drain counters by 243.9 ps on placement estimates
(``u_config_bridge.command_write -> gate[4].drain[1]``), and scan shift
into them misses hold by up to 405.6 ps. After the tree T8 read setup
-571.7 ps and hold -743.2 ps at FF, against T7's -199.9 and -162.2 ps, so
the move was taken back. The wake terms need their own register beside the
gates, one cycle earlier, for the enable to move.

Sign-off of R4 (run V9)
-----------------------

``signoff run signoff/policy_slice.toml`` on R4 gave SIGNOFF FAIL, on the
pending row of the M4 spacing (which no longer fails and is removed), on 33
data slew pins that are new, and on the record figures of a new run. With
the rows brought up to date the open items are::

   fail setup/func/SS: -0.034142 ns, u_config.request_address[5]$_DFF_P_/QN to
      u_config.register_read_hold[14]$_SDFF_PP0_/D; 5 of 12086 endpoints miss
   fail hold/func/FF: -0.008074 ns, pipe_desc[81] to u_client.s1_desc[81]$_DFF_P_/D; 78 endpoints
   fail slew/func/TT: 33 pins over; worst _39272_/B1 0.3474 ns (at most 0.32)
   fail slew/func/TT (clocks): 75.087 ps (at most 60), u_client.s2_op_profile[1]$_SDFF_PP0_/CLK; 11 pins
   fail drop/VDD: 0.57257 % (at most 0.5), 4.01 mV at tuple_bank[5].u_bank.u_ram (142.92, 34.848)
   fail drop/VSS: 0.59629 % (at most 0.5), 4.17 mV at tuple_bank[5].u_bank.u_ram (142.92, 34.464)

Against V6: the M4 markers are gone, clock slew fell from 307.7 to 75.1 ps,
the drop from 1.05% / 0.83% to 0.57% / 0.60% (now at an SRAM's own pins),
and hold at FF from -18.4 to -8.1 ps; setup is unchanged at -34.1 ps.
DRC (sampled windows), LVS (traced), equivalence, gate simulation, mutants
and the macros pass. The run was not recorded (``--record`` was not given),
and it was not repeated with the updated rows.
