Closure, eighth pass
====================

This pass started on the build folder of the seventh: the slice's R7 with
its ECO E7 and sign-off V13 (SIGNOFF PASS), R8 kept aside with its partial
sign-offs, and X11's results up to its global route. Scratch runs ran in
folders of their own, each with the commit it ran.

The end of R9, and R10
----------------------

R9, X11's detailed route, did not finish: it was stopped with the session
in its 53rd of 64 iterations, after about three hours, with four violations
left. Its report after 50 iterations named them::

   Metal Spacing  M4  net _06137_ and u_slice6         (48.323, 233.568) to (48.384, 233.592)
   Short          M3  net _06005_ and VSS              (46.152, 211.663) to (46.170, 211.697)
   Short          M3  net _05587_ and VSS              (46.260, 214.363) to (46.278, 214.397)
   Short          M3  net _00069_ and VSS              (46.548, 214.363) to (46.566, 214.397)

The three shorts lie in the M3 pads of the rail-to-M7 via stacks under the
west strip's M7 strap at x = 46.1 to 46.6 um, 1.8 um west of the west
column. R10 routed X11 again from its global route (``make top-final``, 8
threads); it was stopped in its third iteration when X12 (below) had
reached its global route with better figures.

Cause of the violations at the slices' west edges
-------------------------------------------------

R8's one violation (``net478`` at ``u_slice4``) was read from its DEF: the
net runs from an input buffer to pipe 5's T1 register, both in the west
strip, on M5 at x = 48.300 um, the last M5 track before the slice's edge
at 48.384 um, and drops to M4 at (48.300, 156.732). The M4 pad of that
via ends at 48.323 um, 61 nm from the slice's M4 obstruction. The slices'
west pins are M4 stubs (184 on M4, 119 on M5 along the north edge), so
the M5 and M3 tracks along a west edge are not needed to reach them. The
floorplan script now puts a routing blockage 0.1 um wide on M3 and M5
along each slice's west edge (16 blockages).

Cause of the T2 descriptor bits' miss into the east column
----------------------------------------------------------

S-E8's path into ``u_slice5/pipe_desc[18]`` (-125.1 ps) went from pipe 5's
T2 register (SDFHx1, 393 ps of slew at its output) through one INVx3 and
one BUFx4 driving 62 fF across the west slice and the centre channel, and
arrived at the slice's pin with 0.76 ns of slew and 252 ps of wire. The
slice's timing views carry no ``max_transition``, and the kit's libraries
set 320 ps only on their own pins, so neither the flow's repairs nor
sign-off's slew check saw the slices' inputs. Read on R8 with placement
estimates (``ana`` session, OpenROAD), no slice pin was over a limit; with
``set_max_transition 320 [current_design]`` 282 were, the worst
``u_slice7/pipe_desc[55]`` at 0.80 ns. The constraint is now in the top's
common constraints, so the flow, the ECO and sign-off all hold the slices'
inputs to 320 ps.

X12: floorplan to global route
------------------------------

X12 (commit ``4f83bfc``, 8 threads) rebuilt the top from synthesis with
both changes. Figures at SS unless marked::

   placement repair:  444 slew nets, 827 buffers          (X11: 425, 711)
   cts (placement):   setup WNS -91.7 ps TNS -662.8 ps, hold -56.8 ps, FF hold -40.4 ps,
                      2,227 hold cells                    (X11: -95.3 ps, 1,995 hold cells)
   clock_heads:       east head +2 stages (927.3 -> 967.3 ps against 974.0),
                      slices +5 stages (867.4 -> 979.1 ps against 974.2)
   global routes:     no overflow; 809 pins over a limit before the repair, 227 after three rounds;
                      repair_timing: setup -160.2 -> -105.0 ps (14 buffers, 80 resized),
                      543 hold cells
   global_route:      setup WNS -121.9 ps TNS -2,080.8 ps, FF hold -0.3 ps,
                      201 pins over the slew limit, 0 over capacitance, 30,684 cells
                                                          (X11: -304.9 ps, TNS -3,730.2 ps)

The worst path on the global routes is now the drop marks into pipe 1's
``t3_result[54]``. Hold cells are 2,770 of 30,684 cells (9.0%), against
X11's 8.3% and the specification's 5%; the class stays open.

X12 was routed as R11 with the router's iterations bounded at 40
(``DETAILED_ROUTE_END_ITERATION``): R9 had needed 46 iterations (about 130
minutes) to come down to ten violations and then spent 8 to 17 minutes an
iteration on about one thread, and the ECO stage's route takes what is
left.

Workload power and IR on R8 (run W-R8)
--------------------------------------

The workload runs had last been run on R3 over R1 (W-R3). W-R8 ran the
same targets on R8's ``6_final`` over the slice's ECO database (E7), with
netlists and parasitics extracted by OpenRCX and simulated again
(``make -j 2 workload-summary POWER_RUN=routed POWER_TOP_ODB=...
POWER_SLICE_ODB=build/flow/policy_slice/results/7_eco.odb``, about 35 minutes beside two flow runs).
Typical corner, mW; SRAM figures are estimates::

   workload   top cells  slice cells  all cells  SRAM spec.  active
   workload      22.524      103.768    126.291      80.400   70/72
   idle           3.750        1.008      4.758       0.000    0/72
   partial        8.521       26.211     34.732      20.600   18/72

   PASS idle/full standard-cell power 3.8%, limit 15%
   PASS partial/full standard-cell power 27.5%, limit 38%
   PASS idle: 0 of 72 SRAMs selected after reset
   PASS workload: 0 of 2 mask-disabled banks selected in the window

   supply     top   slice     sum  limit  (1.25 x full load)
   VDD      2.41%   0.89%   3.30%   3.0%
   VSS      2.72%   0.82%   3.54%   3.0%
   FAIL VDD sum of the levels at 1.25 x full load 3.30%, limit 3%
   FAIL VSS sum of the levels at 1.25 x full load 3.54%, limit 3%

Against W-R3 (4.93% and 6.17%) the grids of the later passes took the sum
down by 1.6 and 2.6 points; it is still over 3%. The top's worst points at
1.25 times full load are a buffer in the centre channel beside the east
column at (306.3, 30.5) um for VDD (16.8 mV) and the east strip at the die's
edge (592.8, 143.6) um for VSS (19.1 mV); per 50 um square the edge strips
read 14 to 19 mV against 6 to 12 mV over the slices' rows.

Grid trials on R8's placement (runs IR-V0 to IR-V4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To judge a grid change without a new top run, R8's supply wires were
removed and the grid built again by ``pdngen`` from a variant of the top's
grid script; the workload IR script then solved the top at 1.25 times full
load with W-R8's instance powers (one OpenROAD thread, about 7 minutes a
trial). The routed signal wires were left as they were, so these trials
judge the drop only, not routability::

   trial  grid                                                   VDD      VSS
   IR-V0  as committed (check of the method; W-R8 gave the same) 2.41%    2.72%
   IR-V1  M7 pairs every 5.4 um instead of 10.8                  2.07%    1.99%
   IR-V2  as V0, plus 5 pairs in the edge strips and one at
          the east core edge                                     2.40%    2.08%
   IR-V3  as V1, plus the pair at the east core edge             2.07%    1.99%
   IR-V4  as V1 with straps of 0.288 um instead of 0.544         1.86%    2.15%

(0.272 um, first asked for, is not a width of the kit's M7.) Doubling the
pitch at the same width (IR-V1) takes twice the M7 tracks, and M7 is the
only layer over the slices; IR-V4 keeps the metal of the committed grid and
takes about a fifth more tracks, and it was chosen. Its worst points at 1.25
times full load are the centre channel's clock buffers beside the east
column for VDD (13.0 mV, ``clkbuf_1_1_2_clk_register_root_clk``) and pipe
2's clock root buffer in the west strip for VSS (15.0 mV).

The slice's IR run is fed at the landings of the top's M7 straps on its M6
straps (``make ir-sources`` writes them from the grid scripts), so the new
grid doubles them, 138 to 276 a supply. A partial sign-off of E7 with the
new feed points (run S-IR13, ``--only power,ir``) read::

   PASS  ir  drop/VDD 0.37457 % (at most 0.5), 2.62 mV at clkbuf_1_0_0_clk_regs (106.272, 47.79)
             drop/VSS 0.48129 % (at most 0.5), 3.37 mV at clkload5 (106.272, 48.06)

against V13's 0.384% and 0.489%: the slice's drop lies in its own grid, not
between the landings. With IR-V4's top and W-R8's slice the levels would add
up to 1.86 + 0.89 = 2.75% (VDD) and 2.15 + 0.82 = 2.97% (VSS) at 1.25 times
full load, within 3% with little margin on VSS; the figures come from R8's
placement and not from a run of the new grid.

The new grid built from the floorplan (X13, X14)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid of IR-V4 was built in a worktree of its own on branch
``grid-m7`` (the top's grid script, the floorplan's M7 pitch for the
columns' alignment, and the slice's feed points written again by ``make
ir-sources``), from X12's synthesis, in a scratch folder (8 threads).

X13 (pairs at offset 1.0, commit ``c1bbcc5``) ended its global route with
three overflows (M5 1, M6 2); the one the router listed lay in the gcell of
``u_slice2``'s west pins, (47.88, 113.43) to (48.45, 114.00) um. There a
pair of the new grid stood 1.1 um west of the column, inside the rows, with
via stacks to the rails at every row, where the committed grid's pair at the
same place stood outside the rows and took none. The pairs were moved to
offset 4.74 um, which keeps every pair 2.4 um clear of both columns' west
edges (the columns stand 48 pitches apart, so one offset serves both);
IR-V5 read the top at 2.00% (VDD) and 2.15% (VSS), and the slice fed at the
new landings (partial sign-off S-IR14 of E7, ``--only ir``, 276 VDD and
270 VSS points) read::

   PASS  ir  drop/VDD 0.36643 % (at most 0.5), 2.56 mV at clkbuf_1_0_0_clk_regs (106.272, 47.79)
             drop/VSS 0.48 % (at most 0.5), 3.36 mV at clkload5 (106.272, 48.06)

X14 (offset 4.74, commit ``02bff7c``)::

   cts (placement):   setup WNS -112.2 ps TNS -1,011.4 ps, hold -14.0 ps, FF hold -13.5 ps,
                      2,419 hold cells
   global routes:     no overflow (605 s); 308 hold cells
   global_route:      setup WNS -58.3 ps TNS -844.0 ps, FF hold -5.9 ps,
                      97 pins over the slew limit, 0 over capacitance, 30,592 cells

against X12's -121.9 ps, -2,080.8 ps and 201 slew pins on the same
synthesis. Hold cells are 2,727 of 30,592 (8.9%). X14's detailed route
(8 threads, 40 rounds, at low priority for its second half) was started
beside E11's ECO and took 77 minutes: violations after rounds 0, 5, 10 and
on every fifth round were 14,345, 56, 10, 2, 1, 1, 1, 1. The one left is an
M6 short between ``net16980`` and ``u_slice4`` at its west edge, (48.384,
193.856) to (48.427, 193.888) um: M6 is not in the edge blockage. R11 on
the committed grid took 120 minutes and kept five violations (below).
X14's final stage (run R12, its report on the extracted wires; its GDS was
merged again with the slice's GDS from the main build folder, since the
worktree's build folder holds no slice)::

   final (extracted): slow setup WNS -54.7 ps TNS -460.7 ps, fast setup WNS 90.7 ps,
                      slow hold WNS -7.4 ps, fast hold WNS -27.4 ps, cells 173683 (46820.4 um2)

against R11's -147.1 ps, -2,368.3 ps and -86.5 ps at FF. R12 has not been
through its ECO or a sign-off run; it is the next pass's first database.

Detailed route of X12 (run R11)
-------------------------------

X12's detailed route (commit ``a54a9a3``'s settings, 40 rounds, 8 threads,
beside X13 and X14 for most of its time) took 119.7 minutes. Violations
after round 0 and every fifth round: 14,524, 305, 79, 37, 41, 26, 20, 8, 5.
None is at a slice's edge. The five left are M3 shorts and spacing
violations with VSS and VDD in the rail-to-M7 via stacks of the west
strip's last pair of straps, x = 46.1 to 47.9 um, where the row channels
meet the west strip (y = 142, 160, 212 and 213 um); with 0.544 um straps
the via stacks' M3 pads are 0.52 um wide (``VIA34_1_7_80_80``), with the
0.288 um straps of the new grid 0.28 um (``VIA34_1_4_80_80``), and X14's
route left none there.

X12's results were copied into the build folder with their stamps set in
order (``make -n top-eco`` then named only the ECO). The final stage's
report on the extracted wires (``6_report``)::

   final (extracted): slow setup WNS -147.1 ps TNS -2368.3 ps, fast setup WNS 6.7 ps,
                      slow hold WNS -1.2 ps, fast hold WNS -86.5 ps, cells 173806 (46815.4 um2)

The worst setup path is ``tm_fill[4]`` into pipe 1's ``t3_result[54]``
(the drop marks), the worst hold at FF the AXI write data into the
bridge's ``command_wdata`` (-81.1 ps).

The ECO of R11 (run E11)
------------------------

``make top-eco`` (8 threads) ran one round::

   eco: 6_final    slow        -147.1    -2370.4     41      -1.2       -1.2      1    236      0      -
   eco: 6_final    fast           6.7        0.0      0     -86.5   -18521.4    588    119      0      -
   eco: 6_final    typical      -48.7     -216.2     12     -35.6    -4158.3    290    135      0     16
   clock_heads: clk_register_east, 496 registers of clk at 908.9 ps, clk registers at 984.3 ps (slow), 0 stages
   clock_heads: clk_register_east, 496 registers of clk at 989.2 ps, clk registers at 991.7 ps (slow), 4 stages
   clock_heads: clk_slice_root, 8 registers of clk at 951.8 ps, clk registers at 991.7 ps (slow), 0 stages
   clock_heads: clk_slice_root, 8 registers of clk at 991.9 ps, clk registers at 991.7 ps (slow), 2 stages
   [INFO RSZ-0034] Found 70 slew violations.   [INFO RSZ-0038] Inserted 5 buffers in 70 nets.
   [INFO RSZ-0046] Found 411 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 617 hold buffers.
   eco: 855 cells changed (819 new, 36 resized), 1673 nets changed

(columns: stage, corner, setup WNS and TNS, endpoints, hold WNS and TNS,
endpoints, slew pins, capacitance pins, clock slew pins at TT). Its first
route stopped at once on a pin without access point (DRT-1231,
``u_ssid_table.row[2].u_ssid_copy.entry[17].profile[6]`` SE, net
``net16330``); the stage took that net's wires off and routed again in the
same session, and that route ran its ten rounds (50 minutes, 2,524
violations after the first, 26 before the last) and then stopped with a
segmentation fault in ``drt::io::Writer::updateDbAccessPoints``
(``odb::dbITerm::setAccessPoint``) while writing its result back. Nothing
was written. The ECO script now takes a list of nets whose wires come off
before the first route (``ECO_REROUTE_NETS``), so that such a net is routed
in the first attempt; the stage ran again with ``net16330`` named, in the
scratch folder (run E12).

Sign-off of R11 (run S-R11, partial)
------------------------------------

With E11 lost, ``signoff run`` judged R11's ``6_final`` (a copy of the
top's configuration naming ``6_final.odb`` and ``6_final.gds``), the layout
and timing groups only (``--only layout,timing -j 7``, 9 minutes). The
tool's lines::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  macros       7 of 7 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 236 pins over; worst _28544_/A1 0.7625 ns (at most 0.32), _28543_/A 0.7625 ns (at most 0.32)
         fail slew/func/TT: 135 pins over;  fail slew/func/FF: 119 pins over (the same in shift)
   FAIL  slack        20 of 30 items passed
         fail setup/func/SS: -0.14074 ns (at least 0), u_reset_control.core_reset_n$_DFF_P_/QN to
              u_root_gate_control.gate[5].drain[4]$_SDFFE_PP1P_/D; 44 of 12807 endpoints miss, by 2.197 ns in all
         fail setup/func/TT: -0.035434 ns, tm_fill[4] to pipe[1].u_egress_stage.t3_result[54]$_DFF_P_/D; 5 of 12807
         fail hold/func/TT: -0.00984 ns, u_axi_slave.write_data[20]$_DFF_P_/QN to u_config_bridge.command_wdata[20]$_DFF_P_/D; 3 of 12807
         fail output_hold/func/TT: -0.02358 ns, pipe[7].u_egress_stage.t3_result[32]$_DFF_P_/QN to tm_result[480]; 166 of 570
         fail hold/func/FF: -0.086469 ns, u_axi_slave.write_data[20]$_DFF_P_/QN to u_config_bridge.command_wdata[20]$_DFF_P_/D; 225 of 12807
         fail output_hold/func/FF: -0.043312 ns, pipe[7].u_egress_stage.t3_result[32]$_DFF_P_/QN to tm_result[480]; 493 of 570
         (shift: the same hold and output hold misses)
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.92914 % (at most 1.9), 6.5 mV at clkbuf_0_clk_register_east_clk_regs (591.57, 143.37)
         drop/VSS 1.0359 % (at most 1.9), 7.25 mV at clkbuf_0_clk_register_east_clk_regs (591.57, 143.64)
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       11 of 16 items passed
         fail port_skew/func/SS/clk: 0.12564 ns (at most 0.05555), u_reset_control.core_reset_n$_DFF_P_/CLK at 0.8592,
              mean 0.9849; 379 of 1277 port registers over
         fail slew/func/TT: 89.131 ps (at most 60), u_config_bridge.answer_select[1]$_SDFF_PP0_/CLK; 16 of 5529 pins over
   PASS  sdc          21 of 21 items passed
   FAIL  routing      4 of 7 items passed
         fail rules/Metal_Spacing/M3: 2: VSS and net16328 at 46.617 142.003 um, VSS and net16332 at 46.413 160.404 um
         fail rules/Short/M3: 3: VDD and _05726_ at 47.601 213.030 um, VDD and _05726_ at 47.601 213.570 um,
              VSS and _00147_ at 46.341 212.760 um
         fail shorts: 2 shorts: VSS to _00147_ on M3 at 46.341 212.760 um, VDD to _05726_ on M3 at 47.601 213.030 um
   SIGNOFF FAIL tmp_r11 (not signed off): 10 passed; failed: routing, slack, clocks, electrical; not applicable: antenna

These are R11's figures before any ECO (S-R8 on R8 before its ECO: setup
-289.3 ps, hold -44.1 ps at FF on 160 endpoints, 173 slew pins without the
slices' inputs, port skew 113.9 ps). The setup misses moved from the scan
input and the T2 bits into the east column (both gone) to the core reset
register, which clocks 126 ps before the ``clk`` registers' mean and feeds
the root gates' drain registers; the result ports' output hold and the port
skew come from the same early reset register and from T3, which the ECO's
east head would have moved (E11: four stages, 908.9 to 989.2 ps against a
mean of 991.7 ps).

The ECO of R11 again (run E12)
------------------------------

E12 ran the ECO script of commit ``8fc4c20`` on R11's ``6_final`` in its
scratch folder (8 threads), with ``ECO_REROUTE_NETS=net16330``. Its repairs
were E11's (the same 855 changed cells); its route ran once, ten rounds in
2,730 s, and wrote ``7_eco``. The stage's summary (``7_eco.txt``)::

   state      corner   setup_wns  setup_tns  setup  hold_wns   hold_tns   hold   slew    cap  clock
   6_final    slow        -147.1    -2370.4     41      -1.2       -1.2      1    236      0      -
   6_final    fast           6.7        0.0      0     -86.5   -18521.4    588    119      0      -
   6_final    typical      -48.7     -216.2     12     -35.6    -4158.3    290    135      0     16
   round 1    slow        -105.4    -2173.5     57     -26.9     -158.7     12    132      0      -
   round 1    fast          54.3        0.0      0     -54.3     -554.3     17     25      0      -
   round 1    typical       12.0        0.0      0     -30.5     -198.9     12     47      0      0

   round 1: 855 cells changed (819 new, 36 resized), 1673 nets rerouted, 1 more for DRT-1231,
            31231 other nets rerouted by the router, 15 routing violations, 0 antenna violations

Fourteen of the fifteen violations are M3 shorts and spacing with VSS and
VDD in the west strip's via stacks (x = 46.2 to 47.9 um, y = 160 to
218 um); one is an M3 spacing violation with ``u_slice6`` at (48.420,
217.715) um. The router rerouted nearly every net of the design, as in E8
(its first round walks the whole die).
Its partial sign-off (S-E12: a copy of the top's configuration naming
E12's ``7_eco.odb``, ``--only slack,clocks,electrical,routing -j 8``,
10 minutes)::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 132 pins over; worst _28544_/A1 0.7074 ns (at most 0.32)
         fail slew/func/TT: 47 pins over;  fail slew/func/FF: 25 pins over (the same in shift)
   FAIL  slack        23 of 30 items passed
         fail setup/func/SS: -0.10536 ns (at least 0), u_reset_control.core_reset_n$_DFF_P_/QN to u_slice7/rst_n;
              55 of 12807 endpoints miss, by 2.121 ns in all
         fail hold/func/SS: -0.031452 ns, tm_fill[22] to pipe[5].u_egress_stage.t3_result[60]$_DFF_P_/D; 14 of 12807
         fail hold/func/TT: -0.030492 ns, pipe[4].u_ingress_stage.t2_valid$_SDFF_PN0_/QN to
              u_config_bridge.cfg_req_valid[4]$_SDFF_PP0_/SI; 14 of 12807
         fail hold/func/FF: -0.061553 ns, desc_valid[5] to pipe[5].u_ingress_stage.t1_valid$_SDFF_PN0_/D; 25 of 12807
         (shift: the same hold misses)
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.15631 ns (at most 0.05555), pipe[5].u_ingress_stage.t1_valid$_SDFF_PN0_/CLK at 1.142,
              mean 0.9857; 4 of 1277 port registers over
         fail port_skew/func/TT/clk: 0.13879 ns, 65 of 1277 over;  fail port_skew/func/FF/clk: 0.12631 ns, 64 of 1277 over
   FAIL  routing      4 of 7 items passed
         fail rules/Metal_Spacing/M3: 2: VSS and net16332 at 46.413 160.404 um, inst:u_slice6 and net15411 at 48.429 217.721 um
         fail rules/Short/M3: 13 (VDD and VSS in the west strip's via stacks)
         fail shorts: 8 shorts, VSS and VDD to signal nets on M3 at x = 46.2 to 47.6 um
   SIGNOFF FAIL tmp_e12 (not signed off): 0 passed; failed: routing, slack, clocks, electrical

Against S-R11 the ECO took setup at SS from -140.7 to -105.4 ps (the worst
now the core reset into ``u_slice7``'s ``rst_n``), hold at FF from -86.5 ps
on 225 endpoints to -61.6 ps on 25, the result ports' output hold from 493
misses to none, slew pins at SS from 236 to 132, register clock pins over
60 ps at TT from 16 to none, and port registers over the skew limit at SS
from 379 to 4 (the worst ``pipe[5]`` ``t1_valid``, 156 ps after the mean;
its clock path was not read); the routing
violations rose from 5 to 15, all but one in the west strip's via stacks.

State at the end of this pass
-----------------------------

- Slice: SIGNOFF PASS (V13) on E7. Its IR run is now fed at the landings of
  the merged grid (276 and 270 points); S-IR14 read 0.366% and 0.480% there.
- Top on the committed grid of ``a54a9a3``: R11 routed with five M3
  violations; S-R11 (partial) as above; E11 crashed, and E12 was its
  rerun (S-E12, partial).
- Top on the merged grid (``01636e5``): X14 routed globally without
  overflow and in detail with one violation (R12: setup -54.7 ps at SS,
  hold -27.4 ps at FF on the extracted wires); no ECO and no sign-off yet.
  Its results are in a scratch folder; the next pass copies them into the
  build folder with their stamps or builds them again (``make top-final``,
  about 2.5 hours). Its ECO (run E13, the stage of commit ``11ac6b4`` in the
  scratch folder, 8 threads) was started at 08:09 and left running when
  this record was written; its figures are the next pass's to read.
- Open for the top: setup (the core reset into the root gates' drain
  registers, the drop marks), hold at FF (AXI write data into the bridge),
  output hold at the result ports, port register skew (the core reset
  register 126 ps early), slew pins, hold cells at about 9% of the cells
  against 5%, the last routing violation (an M6 short at ``u_slice4``'s
  west edge on R12: M6 is not in the edge blockage), workload IR of both
  levels added (3.30% and 3.54% on W-R8; with the merged grid's top
  figures of IR-V5, 2.00 + 0.89 = 2.89% and 2.15 + 0.82 = 2.97%, estimates
  not yet measured on a build of it), a whole sign-off run, ``make
  signoff`` from a clean checkout and release 1.0.
- Noticed: the detailed router crashes when run a second time in one
  session after a DRT-1231 stop (E11); signoff's IR at its own workload
  power reads the top at 1.04% where the bench's full-load activity reads
  2.18% (R11 and R8, so not the same layout): sign-off's own workload gave
  10.5 mW of the top's cells against 22.5 mW in W-R8; why its activity is
  lower was not examined.
