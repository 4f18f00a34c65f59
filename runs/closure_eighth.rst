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
POWER_SLICE_ODB=build/flow/policy_slice/results/7_eco.odb``, 38 minutes).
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
   IR-V4  as V1 with straps of 0.272 um instead of 0.544         (below)

With IR-V1's top and W-R8's slice the sums would be 2.07 + 0.89 = 2.96%
(VDD) and 1.99 + 0.82 = 2.81% (VSS), within 3% but with little margin.
