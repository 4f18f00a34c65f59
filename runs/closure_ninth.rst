Closure, ninth pass
===================

This pass started on the build folder of the eighth: the slice's R7 with its
ECO E7 and sign-off V13, the top's R11 with its partial sign-offs, and X14
(the merged grid of commit ``01636e5``) routed in a scratch folder as R12.
X14's scratch run used the configuration of the merge with
``DETAILED_ROUTE_END_ITERATION=40`` on make's command line, which is the
committed configuration of ``a54a9a3`` and later; its results (synthesis to
``6_final``) were copied into the build folder and their stamps set to the
keys of the current commit. The slice's ECO and ECO-view stamps were set to
the new keys as well: the only change to their inputs is the ECO script's
``ECO_REROUTE_NETS`` loop, which does nothing when the setting is empty, as
it is for the slice.

Workload power and IR on R12 (run W-R12)
----------------------------------------

``make workload-summary POWER_RUN=routed
POWER_TOP_ODB=build/flow/policy_mapper/results/6_final.odb
POWER_SLICE_ODB=build/flow/policy_slice/results/7_eco.odb
POWER_SLICE_VIEWS=build/flow/policy_slice/eco_views`` on R12 (top, before
its ECO) over E7 (slice), with netlists and parasitics extracted by OpenRCX,
the bench's three workloads simulated on them, and the slice's IR fed at the
merged grid's landings (about 30 minutes on one thread). Typical corner, mW;
SRAM figures are estimates::

   workload   top cells  slice cells  all cells  SRAM spec.  active
   workload      23.093      103.760    126.853      80.400   70/72
   idle           3.762        1.008      4.771       0.000    0/72
   partial        8.568       26.209     34.777      20.600   18/72

   PASS idle/full standard-cell power 3.8%, limit 15%
   PASS partial/full standard-cell power 27.4%, limit 38%
   PASS idle: 0 of 72 SRAMs selected after reset
   PASS workload: 0 of 2 mask-disabled banks selected in the window
   PASS VDD sum of the levels at 1.25 x full load 2.60%, limit 3%
   PASS VSS sum of the levels at 1.25 x full load 2.92%, limit 3%

   level          case               power mW   VDD drop          VSS drop
   policy_mapper  full load           207.252   1.55%  10.80 mV   1.77%  12.40 mV
   policy_mapper  1.25 x full load    259.066   1.93%  13.50 mV   2.22%  15.50 mV
   policy_slice   full load            23.504   0.53%   3.73 mV   0.56%   3.94 mV
   policy_slice   1.25 x full load     29.380   0.67%   4.66 mV   0.70%   4.92 mV

Against W-R8 (3.30% and 3.54%) the merged grid took the top from 2.41% and
2.72% to 1.93% and 2.22%, and the slice, fed at the new landings, from
0.89% and 0.82% to 0.67% and 0.70%. The VSS sum keeps 0.08 points of
margin. The top's worst points are now clock buffers of T2's gated
branches in the west strip (46.4, 34.3 um for VDD and 26.2, 69.7 um for
VSS), no longer the centre channel and the east edge; the slice's are a
tuple bank's clock buffer (VDD) and the client table's clock buffers
(VSS).

Slice sign-off with the merged grid's feed points (run V14)
-----------------------------------------------------------

``signoff run signoff/policy_slice.toml -j 4 --record`` on E7, with the IR
feed points that ``make ir-sources`` wrote for the merged grid (276 VDD and
270 VSS points), 15 minutes::

   PASS  ir           2 of 2 items passed
         drop/VDD 0.36643 % (at most 0.5), 2.56 mV at clkbuf_1_0_0_clk_regs (106.272, 47.79)
         drop/VSS 0.48 % (at most 0.5), 3.36 mV at clkload5 (106.272, 48.06)
   SIGNOFF PASS policy_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other figure is V13's (setup +5.2 ps at SS, hold +0.3 ps at FF); the
record changed only the power figure's rounding (17.1875 to 17.187 mW).

R12's ECO: E13 and E14
----------------------

E13, R12's ECO with the stage of ``11ac6b4`` (one round, 8 threads), was
started at the end of the eighth pass and ended with the session during
its pin access; it wrote nothing. It was started again in this pass with
``ECO_REROUTE_NETS=net16980`` (R12's one violation, an M6 short of that net
at ``u_slice4``'s west edge). Its repairs left setup at SS unrepaired on
the drop marks (the setup repair's own table: -35.8 to -52.5 ps on 22
endpoints), and its route was at five violations in its sixth iteration
when the kernel's out-of-memory handler stopped it: E14's route (below) had
started beside it, and each takes about 22 GB of the machine's 47 GB. Only
one top route runs at a time from here on.

Cause of the drop marks' setup miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R12's extracted wires, read in an OpenROAD session with the flow's slow and
fast corners (``report_checks`` on ``6_final.odb`` with ``6_final.spef``),
gave setup -66.0 ps at SS on ``pipe[6]``'s ``t3_result[54]``, and 17
endpoints below zero, all but three of them bits 54 and 60 of T3's result
(the drop marks)::

   tm_fill[24] (in)  722.00 ps after the reference register's clock (952.5 ps, late)
   input buffer, OR2, three MAJ, AND4, OR2      191.6 ps of cells and wires
   t3_result[54] clock                          795.1 ps (early), 30 ps uncertainty, 25.8 ps setup
   slack                                        -66.0 ps

The fill level's budget is the specification's (65% of the period), and the
comparison has six levels of SLVT cells. The capture register is clocked
34 ps before the mean arrival of the clk registers (851.2 against 885.4 ps
at SS, each midway between early and late), and the 5% derates part the
reference's late arrival from the capture's early one by a further 123 ps. The setup
repair of the ECO cannot buffer on a routed database (it swaps threshold
voltages, sizes and swaps pins), and these paths had nothing left to size.
The registers' own outputs kept 145 to 270 ps of setup.

The row-gate enable of pipe 3 (``u_t1_gate``'s ENA, -29.7 ps) had a
different cause: the hold repair on the global routes had put two HB4 cells
and a buffer on ``desc_valid[3]``'s stem for ``t1_valid``'s hold, and the
enable behind the same stem paid them (301 ps at SS) while its own hold
kept 110 ps at FF.

Two steps were added to the ECO stage (``flow/scripts/eco.tcl``, settings
in the top's configuration):

- ``ECO_HOLD_TAPS``: a load that misses setup behind a chain of buffers
  that holds hold buffers moves up the chain one net at a time while its
  hold keeps the margin at every corner, and stops at the first net where
  it meets the setup margin. A port's own net is never a tap.
- ``ECO_SKEW_CELL`` and ``ECO_SKEW_LIMIT``: a register whose data misses
  setup while its outputs keep slack gets buffers right before its clock
  pin, one at a time, while its clock stays within 40 ps after the mean
  arrival at every corner (the specification holds registers on port paths
  within 5% of the period, 55.6 ps, of the mean) and its outputs keep the
  setup margin.

E14 is R12's ECO with both steps (``ECO_REROUTE_NETS=net16980``, one round, 8
threads, scratch folder). Its stage was the one of commit ``71de521`` without
that commit's slew-step changes (hold buffers kept at their size, far-load
buffers), without the hold rule of the skew step, and with a skew stage
taken back by ``odb::dbInst_destroy`` instead of the timer's network edits;
that version of the script was not committed. Its log::

   eco: pipe[3].u_ingress_stage.u_t1_gate.u_icg/ENA moved from net800 to net19093, setup -18.3 to 162.6 ps
   eco: 2 clock buffers before pipe[0].u_egress_stage.t3_result[54]$_DFF_P_/CLK, setup -20.2 to 22.4 ps
   ... (11 registers, 21 buffers; the east head's two stages came first)
   eco: 2 clock buffers before pipe[1].u_egress_stage.t3_result[54]$_DFF_P_/CLK, setup -10.3 to 32.4 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 160 hold buffers.   (repair's last row: -15.956 ps at pipe[1] t3_result[54])

The second stage on ``pipe[1]``'s ``t3_result[54]`` took setup well past
the margin and hold below what the hold repair could mend. The skew step
now takes a stage back when it takes the data's hold under the hold margin
while setup met without it.

E14's stage wrote ``7_eco.odb``, its DEF and SPEF, and then stopped at the
netlist (``[ERROR STA-0341] incomplete command at end of file`` right after
"misses remain after the last round"); the netlist was written from its
database in a session of its own. The skew step had taken back one stage
with ``odb::dbInst_destroy``, behind the timer's back; it now takes a stage
back, and moves a load, with the timer's own network edits
(``disconnect_pin``, ``connect_pin``, ``delete_instance``, ``delete_net``),
and a session that ran the steps so and then wrote the netlist ended
cleanly. Whether the database edit caused the error was not proven.

The ECO's own figures after its route and extraction (ps; endpoints and
pins)::

   state     corner  setup_wns setup_tns setup  hold_wns  hold_tns  hold  slew  cap  clock
   6_final   slow       -54.7    -460.7     17      -7.4      -7.8     2   212    0     -
   6_final   fast        90.7       0.0      0     -27.4    -359.9    36   117    0     -
   round 1   slow         0.4       0.0      0     -50.8    -115.1     6    84    0     -
   round 1   fast       117.0       0.0      0     -51.4     -91.4    11     4    0     -
   round 1   typical     75.6       0.0      0     -50.0     -68.3     6    21    0     0

and three routing violations. Its partial sign-off (S-E14: the top's
configuration naming E14's ``7_eco.odb``, ``--only
slack,clocks,electrical,routing -j 8``, 11 minutes)::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 84 pins over; worst _20350_/A 0.6696 ns (at most 0.32); TT 21, FF 4 (shift alike)
   FAIL  slack        23 of 30 items passed
         fail setup/func/SS: -0.003856 ns, tm_fill[4] to pipe[1].u_egress_stage.t3_result[60]$_DFF_P_/D; 4 of 12807 endpoints
         fail hold/func/SS: -0.046199 ns, desc_data[308] to pipe[3].u_ingress_stage.t1_desc[20]$_DFF_P_/D; 6 of 12807
         fail hold/func/TT: -0.047591 ns, the same path; 3 of 12807
         fail hold/func/FF: -0.050712 ns, the same path; 11 of 12807 (shift alike)
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.07976 ns (at most 0.05555), pipe[2].u_ingress_stage.t1_valid$_SDFF_PN0_/CLK
              at 0.967, mean 0.8873; 3 of 1277 port registers over (TT 0.0729, FF 0.0679, 3 each)
   FAIL  routing      5 of 8 items passed
         fail rules/Lef58SpacingEndOfLine/M6 and rules/Metal_Spacing/M6: inst:u_slice6 and net20250 at 48.373 247.312 um
         fail rules/Short/M6: inst:u_slice4 and net16980 at 48.406 179.664 um
   SIGNOFF FAIL tmp_e14 (not signed off): 0 passed; failed: routing, slack, clocks, electrical

Against S-E12 on R11 (-105.4 ps setup, -61.6 ps hold, 132 slew pins, 15
routing violations) E14 on R12 left setup 3.9 ps short on four endpoints
and the clock check three registers over. Read from its paths and nets:

- The hold miss is the ECO's own: its slew step sized ``hold19098`` on
  ``desc_data[308]`` from BUFx3 to BUFx12f (the hold buffer drove
  ``input261`` over the slew limit), and the route then took the net's
  detour away; the hold repair had judged the path on the old wire.
- The slew pins are T2's flops (SDFHx1, kept out of sizing) driving the row
  channels through detoured wires: ``_20350_/A`` hangs on a net of 41.8 fF
  of wire between (44, 142) and (73, 136) um. The ECO's ``repair_design``
  judges the net on its own short estimate and leaves it.
- The port register over the limit, ``pipe[2]``'s ``t1_valid``, is on the
  west strip's ungated register branch (a chain of twelve delay buffers,
  then three levels), 63 ps after its last buffer ``leaf_split_6``; its
  clock comes 80 ps after the mean at SS. No ECO step moves a register
  earlier.
- The three routing violations are M6 wires ending on the last track
  before the west edges of ``u_slice6`` and ``u_slice4``, where the
  floorplan blocks M3 and M5 but not M6.

E15: R12's ECO with the stage as committed
------------------------------------------

The stage gained, for E15 (settings in the top's configuration):

- a hold buffer keeps its size in the slew step, and a driver that keeps
  its size (a hold buffer, or a scan flop, which the flow does not size)
  gets a BUFx6f beside it for its loads more than 10 um away
  (``ECO_SLEW_BUFFER``, ``ECO_SLEW_FAR``); the pins over the limit are taken
  once over all corners;
- the skew step takes back a stage that takes the data's hold under the
  hold margin while setup met without it;
- routing blockages 0.1 um wide on M6 along the partitions' west edges
  (``ECO_EDGE_LAYERS``), unless the database has them; the floorplan script
  now places M6 there with M3 and M5, for the next run from the floorplan.

E15 is that stage on R12 (scratch folder, 8 threads, one round,
``ECO_REROUTE_NETS=net16980`` as for E14).

Its log: the east head's two stages, pipe 3's row-gate enable moved up its
hold buffers as in E14, 13 clock buffers for skew on 12 registers (E14:
21), 40 far-load buffers (of which 13 were then sized down to BUFx3 by
their own short estimate and 8 got a second buffer, since the pins over
the limit had been taken before the buffers went in: fixed in commit
``32f0f81``), 157 hold buffers (the repair's last row +6.1 ps), 229 cells
changed; route 2,523 s with 10 violations left. The stage then stopped
while writing its summary (``Error: eco.tcl, 1044 extra characters after
close-quote``) after writing the database, DEF, SPEF and netlist; the
summary file stayed empty, and the same lines run in a session of their
own with the stage's values wrote it. The cause was not found.

Its partial sign-off (S-E15, as S-E14, ``-j 6``)::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst input309/A 0.3494 ns (at most 0.32), place14630/A 0.3298 ns (shift alike)
   FAIL  slack        25 of 30 items passed
         fail setup/func/SS: -0.03417 ns, u_config_bridge.answer_select[5]$_SDFF_PP0_/QN to
              u_config_bridge.response_rdata[17]$_DFF_P_/D; 7 of 12807 endpoints miss
         fail hold/func/TT: -0.004792 ns, u_config_bridge.command_write to u_time_counter.time_now[3]; 2 of 12807
         fail hold/func/FF: -0.024867 ns, u_slice4/cfg_rsp_valid to u_config_bridge.answer_select[4]$_SDFF_PP0_/D; 20 of 12807
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.082221 ns (at most 0.05555), pipe[2].u_ingress_stage.t1_valid at 0.9691,
              mean 0.8869; 3 of 1277 port registers over (TT 0.0750, FF 0.0698)
   FAIL  routing      10 violations: net16980 shorted to u_slice4 and to pipe[4]'s t2_desc[23] on M4, M5
         and M6 at (48.4, 178.1) um; M6 spacing and shorts between the new M6 bands and wires at x = 48.26 to
         48.29 um (_00147_, _06178_, net16936, pipe[7]'s t2_desc[16])
   SIGNOFF FAIL tmp_e15 (not signed off): 0 passed; failed: routing, slack, clocks, electrical

The far-load buffers took the slew pins from 84 to 2. The M6 bands made
the routing worse: net16980 reaches ``u_slice4`` at (48.4, 178.1) um and
has to cross them, and wires on the last M6 track before a band broke its
spacing; the bands were taken out of the stage and of the floorplan again.
The bridge's new setup and hold misses (the configuration answer into
``response_rdata`` and ``answer_select``, in the north strip) were met on
the ECO's own estimates before the route (setup by the repair's margin,
hold +6.1 ps); the route, which rerouted 31,770 nets besides the 446
changed ones (the stage holds no wire, clock nets included), moved them by
20 to 40 ps. Which wires moved them was not read. E14
and E15 differ by that much on paths that neither ECO touched, which is
what one round of this stage can promise on the top.

Whole sign-off of the top on E14 (runs V15 and V16)
---------------------------------------------------

E14 was chosen over E15: it misses setup by 3.9 ps against 34.2 ps and hold
by 50.7 ps on one input path against 24.9 ps on 20 endpoints in the bridge,
with 3 routing violations against 10; E15 is better only in slew (2 pins
against 84). E14's ``7_eco`` files (the netlist written in the session of
its own, the GDS written as ``flow/flow.mk``'s ``flow_eco_gds`` writes it)
were copied into the build folder over the slice's E7; the stamp of the
top's ECO stage was not set, so ``make`` does not take E14 for the
committed stage.

V15 is ``signoff run signoff/policy_mapper.toml -j 8 --record``, 45
minutes (DRC 2,695 s, mutants 1,950 s)::

   PASS  lock, size, structure, design, parasitics, corners, placement, grid, rtl, equiv,
         coverage, bench, crossings, macros, power, gatesim, exceptions, constrained, sdc,
         lvs, ir, mutants, drc, levels, goals (25)
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 84 pins over; worst _20350_/A 0.6696 ns (at most 0.32); TT 21, FF 4 (shift alike)
   OPEN  slack        23 of 30 items passed
         fail setup/func/SS: -0.003856 ns, tm_fill[4] to pipe[1].u_egress_stage.t3_result[60]; 4 of 12807 endpoints
         fail hold/func/SS -0.046199 ns, TT -0.047591 ns, FF -0.050712 ns: desc_data[308] to
              pipe[3].u_ingress_stage.t1_desc[20]; 6, 3 and 11 of 12807 endpoints (shift alike)
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.07976 ns (at most 0.05555), pipe[2].u_ingress_stage.t1_valid at 0.967,
              mean 0.8873; 3 of 1277 port registers over (TT 0.0729, FF 0.0679)
   FAIL  routing      5 of 11 items passed
         fail rules/Lef58SpacingEndOfLine/M6, rules/Metal_Spacing/M6: u_slice6 and net20250 at 48.373 247.312 um
         fail rules/Short/M6: u_slice4 and net16980 at 48.406 179.664 um
         fail pending/rules/Metal_Spacing/M3, pending/rules/Short/M3, pending/shorts: nothing fails under
              the pending row (the rows of R11's M3 violations)
   ir    drop/VDD 1.1496 % (at most 1.9), 8.05 mV at u_slice0 (174.725, 32.361)
         drop/VSS 1.0883 % (at most 1.9), 7.62 mV at clkbuf_leaf_2_clk_register_west_clk (32.022, 133.38)
   drc   deck: 258 rules on 360 of the die's 1,800 windows, no marker outside the 18 rules that stock blocks
         break too (213,115 markers there, not judged)
   lvs   0 shorts, 0 of 32,222 nets open, 0 of 1,525 ports without their label
   SIGNOFF FAIL policy_mapper (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical

It is the first whole sign-off of the top since V8 on R3: DRC, LVS, IR,
power, equivalence and the rest pass on the merged grid and the ECO
database. The FAIL comes from the routing rows of ``signoff/pending``,
which still named R11's M3 violations, and from E14's three M6 violations,
which had no row. The pending file was then written for E14 (slack,
electrical, clocks and the three M6 rules; the workload IR row removed,
since W-R12 met 3%), and V16 ran the same command again.

V16, the same command with the rows written for E14, 50 minutes (DRC and
mutants again the longest)::

   PASS  lock, size, placement, structure, design, grid, equiv, parasitics, crossings, corners,
         macros, rtl, power, bench, coverage, exceptions, constrained, gatesim, sdc, ir, lvs,
         mutants, drc, levels, goals (25)
   OPEN  electrical   7 of 13 items passed   (the 84 slew pins, as in V15)
   OPEN  slack        23 of 30 items passed  (setup -3.9 ps at SS; hold -46.2, -47.6 and -50.7 ps)
   OPEN  clocks       13 of 16 items passed  (port register skew 79.8 ps at SS on 3 registers)
   OPEN  routing      5 of 8 items passed    (the three M6 rules)
   SIGNOFF OPEN policy_mapper (not signed off): 25 passed; open: routing, slack, clocks, electrical;
         not applicable: frozen, antenna, rebuilt, faults, record

Its figures were written to ``runs/signoff.csv`` (``--record``). The slice's
run V14 and this one are the two levels' sign-off on the build folder of
this pass; neither came from one ``make signoff`` on a clean checkout.

Own checks on E14 over E7
-------------------------

The steps of ``scripts/signoff.sh`` after the two sign-off runs, one after
another on the build folder, beside V16 and E16 (below):

``make read-hold`` (RH-N9, 62 s): the top's bench with a checker in every
slice and in the bridge; 1,941 read loads in 3 tests and 2,988 bridge loads
of slice data checked, no miss: READ HOLD CHECK PASS.

``make scan-shift`` (SC-E14, 1,248 s): E14's and E7's netlists in Icarus;
35 of 35 chains pass, 2,782 shift cycles: SCAN SHIFT PASS.

``make reset-x`` (RX-N9, 73 s): the RTL and the synthesized netlists of both
levels (``1_2_yosys.v``, unchanged since RTL freeze), 1,042 cycles each, no
unknown or failed value: RESET X PASS.

``make flat-timing FLAT_RUN=routed`` (FT-E14, 23 minutes): both netlists in
sta with E14's SPEF and E7's SPEF read once for each slice::

   mode   corner  setup WNS  hold WNS   hold failing
   func   slow       5.1     -78.5      16 of 108,521
   func   fast     173.9    -103.9     767 of 108,521
   shift  slow     664.3     -78.5      16 of 161,039
   shift  fast    2021.7    -103.9     775 of 161,039
   Flat timing: FAIL

By path at FF in func mode: top only -103.9 ps (767 endpoints), top to
slice +19.0, inside a slice +2.0, slice to top +16.0 ps. The worst path is
the one that sign-off reads at -50.7 ps (``desc_data[308]`` into pipe 3's
``t1_desc[20]``): the flat session puts the port delays at the register
nearest the mean of all clk registers, the slices' flops and SRAMs
included (``u_slice5``'s ``u_tuple.lookup[3].entry_priority[1]``, 506 ps at
FF), where sign-off, with the slices as macros, takes only the top's (about
560 ps): the cause that the record *Flat hold at the fast corner* gave for
FT-R3. The flat check stays failing; which reference the specification's
port budgets mean at the chip is an item of the integration notes.

``make cells-report`` (C-E14, 9 s): SLVT 11.1% of the slice's cells and
7.0% of the top's (limit 28%); 99.7% of the flops behind a clock gate
(49,971 of 50,129, at least 92%); channels at most 8.208 um between the
columns and 11.868 um between the rows (limit 12 um): cells: PASS.

``make power-report`` (P-E14, 25 minutes, the netlists of E14 and E7 with
OpenRCX parasitics simulated again for the three workloads), typical
corner::

   workload   window (ns)     cells mW  leakage  SRAM mW (est.)
   workload   4723.8-7001.2    126.902    0.750         222.336
   idle       1243.2-3520.6      4.789    0.874          10.216
   partial    4875.0-7152.4     34.802    0.838          63.950
   PASS idle/full standard-cell power 3.8%, limit 15%
   PASS partial/full standard-cell power 27.4%, limit 38%
   PASS idle: 0 of 72 macros selected after reset, 0 select cycles
   PASS workload: 0 of 2 disabled banks selected in the window (slice 7 banks 3 and 5)

``make workload-summary`` (W-E14, 20 minutes after P-E14's simulations):
the top's cells 23.14 mW at full load (23.09 on R12); VDD 1.93% + 0.67% = 2.60%
and VSS 2.22% + 0.70% = 2.92% at 1.25 times full load against 3%, idle
3.8% and partial 27.4% of full-load standard-cell power, no SRAM selected
in idle, neither mask-disabled bank under full load: workloads: PASS.

Hold buffers on E14, counted in its database (cells named ``hold*`` by the
flow's and the ECO's hold repairs, and the ECO's delay cells): 2,887 of the
top's 30,798 cells, 9.4%, against the 5% that the closure plan asks for.

A second ECO round on E14 (run E16)
-----------------------------------

E16 ran the stage of commit ``708261b`` (the slew step's fix included, no
M6 bands) on E14's ``7_eco`` as its input (``ECO_INPUT=7_eco
ECO_OUTPUT=7_eco2``, 6 threads, scratch folder), to see what a second round
on the extracted wires does. Its first start was stopped by the kernel's
out-of-memory handler in its route's second iteration, while V16's DRC and
mutants and P-E14's netlist simulation build ran beside it; it was started
again at 11:53 and ran to its end (route 3,365 s, round 3,480 s). Its log::

   state     corner  setup_wns setup_tns setup  hold_wns  hold_tns  hold  slew  cap  clock
   7_eco     slow         0.4       0.0      0     -50.8    -115.1     6    84    0     -
   7_eco     fast       117.0       0.0      0     -51.4     -91.4    11     4    0     -
   7_eco     typical     75.6       0.0      0     -50.0     -68.3     6    21    0     0
   eco: 1 buffers after the clock heads
   eco: 0 loads moved up their hold buffers
   eco: 0 clock buffers for useful skew
   eco: 88 cells changed (88 new, 0 resized), 172 nets changed
   round 1   slow         4.3       0.0      0      -5.0      -5.0     1     4    0     -
   round 1   fast       127.7       0.0      0       0.5       0.0     0     0    0     -
   round 1   typical     88.6       0.0      0       0.5       0.0     0     0    0     0
   eco: round 1: 88 cells changed (88 new, 0 resized), 172 nets rerouted, 32104 other nets
        rerouted by the router, 4 routing violations

and four routing violations, all M6 at the slices' west edges: the two of
E14 at ``u_slice6`` (net20250) and ``u_slice4`` (net16980, now at 183.04
um), and a far-load buffer's new net (``eco1_slew_net_2520448``) into
``u_slice2`` at (48.384, 109.056) um.

Its partial sign-off (S-E16: the top's configuration naming E16's
``7_eco2.odb``, ``--only slack,clocks,electrical,routing -j 8``)::

   FAIL  slack        29 of 30 items passed
         fail setup/func/SS: -0.00139 ns (at least 0), desc_valid[1] to
              pipe[1].u_ingress_stage.u_t1_gate.u_icg/ENA; 1 of 12807 endpoints miss
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst input309/A 0.3485 ns (at most 0.32),
              place14630/A 0.3425 ns (shift alike); none at TT or FF
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.07999 ns (at most 0.05555), pipe[2].u_ingress_stage.t1_valid
              at 0.9682, mean 0.8882; 3 of 1277 port registers over (TT 0.0734, FF 0.0685)
   FAIL  routing      5 of 8 items passed
         fail rules/Lef58SpacingEndOfLine/M6, rules/Metal_Spacing/M6: u_slice6 and net20250 at 48.373 247.312 um
         fail rules/Short/M6: eco1_slew_net_2520448 and u_slice2 at 48.438 109.072 um,
              u_slice4 and net16980 at 48.406 183.056 um
   SIGNOFF FAIL tmp_e16 (not signed off): 0 passed; failed: routing, slack, clocks, electrical
   (hold_slack_ns +0.000039, setup_slack_ns -0.00139)

Hold is met at every corner in both modes, and setup misses by 1.4 ps on
one clock gate's enable. E16 is the best top database of this pass; it was
not signed off whole, and the own checks and the hand-off were not run on
it, for lack of time in the session (a whole run takes 50 minutes and the
own checks about 90).

The second round on the extracted wires of the first took the misses that
the first round's route had made (E14's hold buffer, its slew pins) and
moved the rest by less than the first round had: its own table reads the
state after its route within 5 ps of met. The top's configuration now asks
for two rounds (``ECO_ROUNDS = 2``); a second round in the same session
has not run on the top (E16 was a session of its own), and E11 crashed on a
second route in one session (after a DRT-1231 stop, not a second round).
