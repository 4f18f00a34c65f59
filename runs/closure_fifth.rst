Closure, fifth pass
===================

This pass started on the build folder of the fourth pass (slice R7 with its
ECO E7 and sign-off V13; top T19 to its tree). The slice was not changed.
Scratch runs (X1 to X4) ran the top's committed scripts of the moment from
T19's databases in folders of their own, at 4 or 8 threads; figures at the
tree stage are on placement estimates (clock wires as M5, signal wires as
M2), from the flow's stage summary or from a session with the same
estimates where a path is quoted.

Global route of T16 and T18 read again
--------------------------------------

The fourth pass left open why T16 (R6's views) read hold -251.5 ps at FF on
the global routes and T18 (R7's views) -78.7 ps. A session that read each
run's ``5_1_grt.odb`` and ``route.guide`` and timed it read setup -93.7 and
-94.4 ps and hold -78.6 and -70.2 ps at FF for the two; but the router
answers ``GRT-0008: The read_guides command does not allow parasitics
estimation from the guides file``, so those figures rest on placement
estimates and say nothing of the routes. Timing on global routes can only be
read in the session that routed them. The question stays open; T20 below
answers for the current flow.

Register regions, each with its own clock head (run X1)
-------------------------------------------------------

T19's register tree put pipe 7's T3 clock gate, in the east strip at x 560
um, on a leaf buffer at x 174 um, through 380 um of wire buffers
(``max_length15151``, ``wire15149``, ``wire15148``). Wire delay does not
scale with the corner as cell delay does, so that branch was 17 ps earlier
than the port budgets' reference register at SS and 57 ps later at FF
(nominal arrivals), and the drop marks missed setup and hold on one path.
The tree builder had built one tree over the die for about 300 sinks, 280 of
them in the west strip and 16 in the east strip.

``top_pre_cts.tcl`` now gives the register branch a head buffer for each
region (west strip, east strip, and the rest; a sink within 20 um of a strip
joins it), placed at the centroid of its sinks, and the tree builder builds
each region's subtree and balances the heads. X1 reran the tree on T19's
placement::

   Register branch: 284 sinks under clk_register_west at (39.2, 166.4) um
   Register branch: 17 sinks under clk_register_east at (574.0, 147.8) um
   cts (placement): slow setup WNS -156.4 ps TNS -830.5 ps, fast setup WNS 32.4 ps,
      slow hold WNS -2.3 ps, fast hold WNS -14.3 ps, cells 29087 (4713.1 um2)

The project's clock report, T19 against X1 (ps)::

                                     slow: min   mean    max  spread   fast: min   mean    max  spread
   T19 clk registers                     694.4  772.6  932.9  238.5        459.9  514.2  623.7  163.8
   X1  clk registers                     787.6  820.5  884.9   97.3        521.9  544.0  599.5   77.6
   T19 T1 (descriptor port) registers    711.7  767.0  858.3  146.6        470.6  510.1  573.7  103.1
   X1  T1 (descriptor port) registers    793.3  826.8  859.8   66.6        526.6  547.9  570.3   43.7
   T19 T3 (result port) registers        790.3  802.2  826.1   35.7        515.1  526.8  582.6   67.5
   X1  T3 (result port) registers        819.7  833.3  843.6   23.9        540.5  549.1  556.1   15.6

Hold at FF after the tree went from -76.1 to -14.3 ps. The tree is about
50 ps deeper (the heads add a level and the route to them), and the slices'
branch took two delay stages to match. The worst setup endpoints left were
the drop marks (-151.0 ps, pipe 7), the root gates' enables (-74.1 ps,
pipe 1) and the bridge's collection of read data (-40.6 ps).

The root gates' enables (runs X1, X3, X4)
-----------------------------------------

The root gates stand at the head of the slices' branch, about 520 ps ahead
of the top's registers at SS, so the paths into their enables have about
480 ps less the gate's setup (72 to 81 ps). In X1 pipe 1's enable register
stood in the west strip with the wake logic that feeds it (the fence's
neighbour rule took it there), at (45.5, 147.2) um, and reached its gate at
(454.5, 65.1) um through three placement buffers (-74.1 ps)::

   u_root_gate_control.gate[1].enable$_DFF_P_/QN   128.05  1039.63
   place14339/Y, place14338/Y, place14337/Y        279.70  1319.33
   _34031_/Y (NAND2x2), place11924/Y               149.73  1469.06   slack -74.11

The enable register's own inputs are full-cycle paths between registers of
one tree, which can take the distance; the path from the enable register to
its gate cannot. X3 held each enable register and its gate in a fence of
12 by 11 um beside the slice's clock pin. With ten fences of one or two
cells the global placer stopped after its first iteration (overflow 0.175
at iteration 1, against about 180 iterations otherwise), the resizer then
inserted 25,756 buffers in 5,949 nets, and setup read -3,193.5 ps: fences of
a few cells are not usable with this placer. X4 instead held the 16 cells
in place (FIRM) through global placement, so that the gates between them
were placed beside them, and released them before the resizer; it also held
the core reset register in the middle of the array. The enables' paths were
then short, but the resizer's buffer chain on the reset net grew, and the
paths from the reset register to the root gates (-219.9 ps) and to the
slices' reset inputs (-133.4 ps) were worse than in X1. The reset register
is therefore left free; the enable registers and gates stay held.

The drop marks: gates between a slice and the east strip (runs X2, X4)
----------------------------------------------------------------------

In T19 the gate that merges pipe 7's drop mark into ``t3_result[54]``
(``_33978_``, OR2x6) stood at (571.5, 292.4) um, 70 um north of its register
at (590.1, 223.6) um, and its input from the compare took two wire buffers.
The fence's neighbour rule had left it free, since it also connects to a
slice's result pin. A gate between a slice and the east strip now joins the
strip (the wire from the slice is long wherever the gate stands): 1,121
cells in the east strip against 1,097. The same rule for the west strip
(X2's first try) took 1,263 more cells into the west strip, and one could not
be legalized there (``DPL-0036``); it is not kept.

X4 (both placement changes and the regional heads) read after the tree::

   cts (placement): slow setup WNS -222.5 ps TNS -3084.1 ps, fast setup WNS 100.6 ps,
      slow hold WNS 6.5 ps, fast hold WNS 1.7 ps, cells 29045 (4733.6 um2)

with the drop marks at -71.0 ps (pipe 1) and -56.4 ps (pipe 7), about 80 ps
better than X1, hold met at both corners on the stage's estimate, and 1,713
hold cells (5.9%). Its worst setup came from the reset register held in the
middle (above).

Repair of slew and capacitance on the global routes
---------------------------------------------------

T13-R's repair of slew and capacitance on the global routes took 8,230 s
for 30,774 nets and changed 299 of them. The wrapper in
``top_pre_global_route.tcl`` lists the pins over a slew or capacitance limit
on the global routes (``report_check_types -violators``), holds every other
signal net (dont_touch) while ``repair_design`` runs with 20% margins, and
releases them after it; a violation line that names no single net stops the
stage. On X1's tree database with placement estimates it found one net and
took 6 s.

Committed flow (run T20)
------------------------

The flow with the regional heads, the east-strip rule, the held root gates
and enable registers and the repair wrapper (commit ``91708ef``) was run
from placement in the build folder (``make top-grt``, 8 threads). Its
detailed placement failed on one resizer buffer::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire14641
   [ERROR DPL-0036] Detailed placement failed.

X2's first try had failed the same way, and X2 with the east-strip rule
alone failed at the tree instead: pipe 4's root gate was placed at
(49.6, 210.6) um, 150 um from its slice's clock pin, the tree builder put a
buffer between the gate and the pin, and the trunk script, which finds the
root gates by a slice pin on their output net, found seven (``Expected 8
root gates, found 7``). The cause of the legalization failure was not found
in this pass. The two placement changes (east-strip rule, held root gates
and enable registers) are therefore taken out of the committed flow again,
which places as T19 did; the regional clock heads (X1, run on T19's
placement) and the repair wrapper stay. The placement changes are recorded
above for the next pass, with their figures.

State at the end of this pass
-----------------------------

- Slice: unchanged, SIGNOFF PASS (V13, fourth pass).
- Top: not routed in this pass. The committed flow places as T19 and builds
  the tree as X1; X1's tree-stage figures are the committed flow's latest,
  and X4's show what the placement changes, now taken out, gave; the remaining setup misses after the tree are the drop marks
  (-56 to -71 ps in X4), the core reset register's paths to the root gates
  and the slices' reset inputs (-23.6 ps in X1, where the register is free),
  and the bridge's collection of read data (-40 to -45 ps, where the select
  path from ``answer_select`` reaches the AND-OR of the slices' read data
  across the die and back). Hold after the tree is met or within 15 ps on
  the stage's estimate, with 1,713 to 2,020 hold cells (5.9 to 6.9%).
- The global route of the new flow, the repair wrapper on global-route
  parasitics, detailed routing, the top's ECO and sign-off, and
  ``make signoff`` from a clean checkout remain to be run.
