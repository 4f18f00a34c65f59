Closure, thirteenth pass
========================

This pass rebuilds both levels once more, on the same RTL and constraints,
for two reasons: the twelfth pass's slice abstract carried a broken supply
pin, which put the top's static drop at 10.685% and 11.797% (V21p), and the
top's timing still missed the figures listed before the twelfth pass
(setup -35.4 ps at SS against -3.9 ps on E14). Every stage below was built
by ``make`` with the thread count pinned at 8. The slice was rebuilt from
its floorplan, since the fixed trim script (``flow/scripts/slice_pdn_trim.tcl``,
commit ``385c095``) is part of that stage, and the top from synthesis on the
new slice's placed views, with its tree and routes on the slice's
global-route views (``FLOW_TOP_PLACE_VIEWS = placed``,
``FLOW_TOP_TREE_VIEWS = global``); sign-off reads the slice's ECO views at
both levels.

The slice's supply pins
-----------------------

The top's floorplan of this pass was checked against the feed points
before any later stage (``make top-bumps`` and ``scripts/ir_sources.py
--against`` on ``2_floorplan.odb``)::

   top bumps VDD: 180 in the build, 180 generated, 0 missing, 0 extra
   top bumps VSS: 165 in the build, 165 generated, 0 missing, 0 extra
   slice landings VDD: 360 in the build, 360 generated, 0 missing, 0 extra
   slice landings VSS: 353 in the build, 353 generated, 0 missing, 0 extra

The top's grid lands on every M6 strap of each slice again (19 points per
net on R17).

Slice (runs R18, E22 and V22)
-----------------------------

The slice's global route read setup +11.1 ps at SS after its repairs, as
the twelfth pass's, and the route (R18, 45 minutes beside the top's global
route and route) ended with no violation. The trim script's pin is the only
change in the slice's inputs up to its route, yet the route came out
otherwise than R16's:
the final report on the extracted wires::

   final (extracted): slow setup WNS -29.7 ps TNS -320.6 ps, fast setup WNS 148.4 ps,
   slow hold WNS 11.0 ps, fast hold WNS 2.6 ps, cells 48036 (8693.7 um2), utilization 88.4%

R16 had read -35.4 ps (TNS -388.2 ps). The ECO stage (E22) ran two rounds
and wrote the second, clean at every corner::

   state      corner   setup_wns  setup_tns  setup  hold_wns  hold  slew  clock
   6_final    slow         -29.7     -320.6     30      11.0     0     6      -
   round 1    slow          -1.2       -1.2      1      16.9     0     0      -
   round 2    slow           0.9        0.0      0      16.9     0     0      -
   round 2    fast         148.5        0.0      0      12.9     0     0      -
   round 2    typical      109.1        0.0      0      19.2     0     0      0

Round 1 put 61 clock buffers before the policer's registers for useful
skew and round 2 two more; no port register was early. Each round's route
rerouted about 30,000 other nets (detailed route 1,106 and 1,130 s).

``signoff run signoff/policy_slice.toml -j 6 --record`` on E22, beside the
top's route, 20 minutes::

   PASS  slack        36 of 36 items passed; setup/func/SS 0.000895 ns, u_client.s3_policer[0] to
                      u_policer.s4_profile[12]; hold/func/SS 0.016937 ns; hold at FF 0.012882 ns
   PASS  clocks       10 of 10 items passed; port_skew/func/SS/clk 0.044013 ns (at most 0.05555),
                      u_policer.now[26] at 0.3236, mean 0.3676; slew/func/TT 39.361 ps
   PASS  electrical   13 of 13 items passed; slew/func/SS 0 pins over, worst place3960/A 0.2806 ns
   PASS  power        total 23.52 mW on the run test=workload, mode func, corner TT
   PASS  ir           drop/VDD 0.46314 % (at most 0.5), 3.24 mV at clkbuf_1_1__f_u_client.clk_s3 (85.752, 54.81)
                      drop/VSS 0.44843 % (at most 0.5), 3.14 mV at clkbuf_1_0__f_u_client.clk_s3 (52.758, 21.6)
   PASS  drc          3 of 3 items passed; the deck ran on 36 of the die's 156 windows
   SIGNOFF PASS policy_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

LVS, routing (no violation), equivalence, bench, gate-level simulation,
coverage and mutants pass as well; the record changed ``runs/signoff.csv``
(setup 0.000895 ns, hold 0.012882 ns, power 23.52 mW). The slice's abstract
of this build carries its whole supply pins, and its sign-off is the one
that the top's ``levels`` check reads.

Top: the drop marks and the repairs on the global routes
--------------------------------------------------------

On R17 (E21, V21p) the setup misses were all on T3's drop marks,
``t3_result[54]`` and ``[60]`` of each pipe, behind the traffic manager's
fill inputs: the fill level's compare is six gates behind the input
buffer (about 235 ps at SS), the port budget leaves it 389 ps, and the registers' clock came 37 ps
before the mean arrival. The hold misses were the AXI slave's address and
data into the bridge's command registers (``axi_clk`` into ``clk``, up to
-13.8 ps at FF), and the slew misses a few nets that the repairs on the
global routes had left (42 pins there, 44 at SS after the route).

Scratch run SK-R17 ran the ECO stage's useful-skew procedure on R17's
routed database with its extracted wires (no route): 18 BUFx2 before the
drop marks' clock pins took setup at SS from -35.5 to +0.05 ps, and hold
at SS from -9.0 to -17.4 ps. The procedure now lives in
``flow/scripts/useful_skew.tcl``, which the ECO stage and the top's
global-route hook both source, and the top's repair on the global routes
runs it before the timing repair (``TOP_SKEW_CELL``, ``TOP_SKEW_LIMIT`` =
40 ps after the mean). Three scratch global routes of R17's tree database
(the twelfth pass's slice ECO views, 4 threads) judged the other changes:

.. code-block:: text

   run    change                                   result
   GS1    hold margin 20 ps on every endpoint      3,395 hold buffers; setup -566.0 ps, 257 slew pins
   GS2    rounds after the far loads, at 320 ps    65 pins over 320 ps after the repairs
   GS3    the same at 272 ps; cross-clock cells    59 pins over 320 ps; 11 delay cells;
                                                   setup -21.1 ps, hold -12.4 ps, no capacitance pin

The committed hook judges slew at 272 ps (``TOP_GRT_SLEW_LIMIT``, 85% of
320 ps) in its repair rounds, runs two more rounds after the far loads'
buffers (which can be over the limit themselves: R17 had one BUFx6f with
33 loads at 0.37 ns), lists the nets left over, and gives each endpoint
that ``axi_clk`` launches into ``clk`` a delay cell where its hold is under
26 ps (``TOP_GRT_CROSS_HOLD_MARGIN``). GS3 also showed the skew procedure
picking three slices' clock pins (the hook shows the slices to the router
as core cells): the slices' masters are passed to it now, and their clock
keeps its trunk.

Top flow (runs G19 and R19)
---------------------------

Synthesis, placement and the tree repeat the twelfth pass's (21,272 cells
in Yosys's count, 21,264 in sign-off's;
one copy of the bridge's command gate; the tree at -67.4 ps of setup at SS
on placement estimates, as G17's tree). The global route (G19) ended with
no overflow::

   Slew limit of the repairs on the global routes: 272 ps; 493 pins over a limit
   After round 3: 93 pins over a limit
   Far loads: 28 drivers' far loads buffered
   After the far loads: 40 pins over a limit
   After round 5: 33 pins over a limit
   At the design's slew limit of 320 ps: 25 pins over a limit
   Useful skew: 137 clock buffers on the global routes
   Hold: 2 delay cells before 2 endpoints under 6 ps (grt_hold)
   Hold: 13 delay cells before 13 endpoints under 26 ps (grt_cross_hold)
   global_route (global_routing): slow setup WNS -48.4 ps TNS -456.8 ps, fast setup WNS 85.0 ps,
   slow hold WNS -36.7 ps, fast hold WNS -1.2 ps, cells 30639 (4944.3 um2), utilization 72.3%

G17 had read -73.7 ps of setup, +11.0 and +6.0 ps of hold, and 42 pins over
a limit after its repairs. The four nets left over a limit are two far
loads' buffers (one with 29 loads) and two hold buffers, which the
rounds did not mend. The useful skew put four or five BUFx2 before each drop
mark's clock pin (70 in all; five came to 148 ps at SS), which took pipe
0's ``t3_result[54]`` from -155.6 to -49.8 ps before the timing repair,
65 before 17 registers of the root gate control and 2 before the reset
control's ``gate_reset``. The drop marks carry both misses of G19: setup -48.4 ps
(``tm_fill[28]`` into pipe 7's ``t3_result[54]``) and hold -36.7 ps at SS
(``tm_fill[3]`` into pipe 0's ``t3_result[54]``). Their fill inputs' port
budgets bound them from both sides: the later clock that setup needs is
taken from the same input's hold, and with the 5% derates on a clock of
about 900 ps at SS the two slacks add to about -85 ps on the global
routes. The procedure keeps a stage that takes hold under its margin while
setup still misses, which suits an internal register, whose hold the
repair mends with buffers, but not a port register, whose hold it could
not mend here.

The route (R19) took 2 hours 17 minutes at 8 threads, beside the slice's
route, ECO and sign-off, with 14,371 violations after its first iteration,
5 after its ninth and 1 from its seventeenth on: the same M6 short as
R17's, between ``net15310`` and ``u_slice3``'s outline at (558.5, 94.1) um.
The net has R17's name and the short R17's place; on R17 two of its
loads stood beside the slice's east edge (R19's cells were not read), and
the router ends an M6 wire 59 nm inside the slice's outline (x 558.517 to 558.576 um, the outline ending at
558.576 um). The final report on the extracted wires::

   final (extracted): slow setup WNS 3.9 ps TNS 0.0 ps, fast setup WNS 117.0 ps,
   slow hold WNS -54.0 ps, fast hold WNS -14.3 ps, cells 173852 (46820.9 um2), utilization 96.5%

R17 had read -45.2 ps of setup and +0.1 and -13.8 ps of hold there. The
routed picture in the README is R19's.

Top ECO stage (run E23)
-----------------------

``make top-eco`` judged R19 on E22's views, with no round, and wrote it as
``7_eco`` (3 minutes)::

   state      corner   setup_wns  setup_tns  setup  hold_wns   hold_tns   hold   slew    cap  clock
   6_final    slow          18.3        0.0      0     -66.3     -747.7     20     83      0      -
   6_final    fast         127.9        0.0      0     -23.1     -247.6     37      7      0      -
   6_final    typical       90.4        0.0      0     -37.0     -358.2     18      9      0      0

Setup is met at every corner for the first time on the top (E21: -35.4 ps
at SS; E14 -3.9 ps after two rounds), and hold is not: the useful skew of
the global routes moved the drop marks' miss from setup to hold. On R17's
extracted wires the drop marks' setup and hold at SS added to about +4 ps
(pipe 4's ``t3_result[54]``: setup -35.4 ps, hold +39.7 ps, V21p), so a
clock about 37 ps later would have met both; on G19's global routes they
added to about -85 ps, and the procedure, which keeps a stage while setup
misses, took the clock to its 40 ps limit after the mean there. On the
extracted wires the drop marks came 34 to 70 ps after the mean at SS
(V23), and -8 to +10 ps from it at FF.

Top sign-off (runs V23 and V23c)
--------------------------------

``signoff run signoff/policy_mapper.toml -j 10 --record`` on E23, beside the
project's own checks, with the top's rows of ``signoff/pending`` written
from E23's table before it started (59 minutes)::

   OPEN  slack        hold/func/SS -0.066313 ns, tm_fill[3] to pipe[0].u_egress_stage.t3_result[54];
                      20 of 12808 endpoints; hold/func/TT -0.037012 ns, 18; hold/func/FF -0.023337 ns, 37
                      (the same in the shift mode); setup met at every corner
   OPEN  electrical   slew/func/SS 83 pins over, worst place13442/A 0.3553 ns; TT 9, FF 7
   FAIL  clocks       13 of 16 items passed; port_skew/func/SS/clk 0.091297 ns (at most 0.05555),
                      u_reset_control.core_reset_n at 0.7557, mean 0.847; 428 of 1277 port registers over;
                      TT 0.07975 ns, FF 0.072256 ns
   OPEN  ir           drop/VSS 1.9293 % (at most 1.9), 13.5 mV at clkbuf_4_8_0_pipe[2].u_ingress_stage.t2_clk
                      (14.688, 115.02); drop/VDD 1.7386 % (at most 1.9), 12.2 mV at clkbuf_4_13_0_pipe[0].u_ingress_stage.t2_clk
   OPEN  routing      rules/Short/M6: 1, inst:u_slice3 and net15310 at 558.547 94.096 um
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      all 93% (28 of 30), control 100% (20 of 20)
   PASS  drc          3 of 3 items passed; the deck ran on 360 of the die's 1800 windows
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL policy_mapper (not signed off): 24 passed; failed: clocks;
         open: routing, ir, slack, electrical

Bench, coverage, gate-level simulation, equivalence, crossings, size and
the constraint checks pass. The IR row guessed the VSS drop from V19
(1.905% on R15) and stood right; no row stood for the port skew, which
E23's table does not show, so the clock check failed. With its row,
``signoff run signoff/policy_mapper.toml --only clocks -j 2`` (V23c, 21
minutes) gives the clock check OPEN, the three port-skew items under the
row and the tree and clock slew items passing.

On the clock tree: every region of the ``clk`` registers came about 64 ps
later at SS than on R17 (the SSID table 0.859 ns against 0.791 ns, the pipes
0.832 against 0.773 ns, mean 0.847 against 0.783 ns), while T3's other
registers stayed at about 0.78 ns and the root gate and reset control
registers gained 31 and 45 ps. The global routes of G19 read the ``clk``
registers at 834.8 ps at the slow corner before any repair, where GS3, on
R17's tree database with the twelfth pass's slice ECO views, read 751.8 ps; the tree stage of this pass printed the
same figures as R17's. Why the tree came later was not found in this pass.

Against the figures listed before the twelfth pass
--------------------------------------------------

.. code-block:: text

   item (top)                   E14 (V15, V16)    R17 (E21, V21p)    R19 (E23, V23)
   setup at SS                  -3.9 ps           -35.4 ps           +18.3 ps
   worst hold                   -50.7 ps (FF)     -13.8 ps (FF)      -66.3 ps (SS)
   output hold                  met               met                met
   slew pins at SS              84                44                 83
   capacitance pins             0                 0                  0
   port register skew at SS     79.8 ps           met                91.3 ps
   drop VDD / VSS, full load    -                 10.685 / 11.797%   1.739 / 1.929%
   routing violations           3                 1                  1

Setup, output hold, capacitance and the drop are at or better than the
listed figures; slew is one pin better than E14's. Hold and port register
skew are worse than E14's and R17's: both follow from the drop marks'
useful skew on the global routes and from the later tree, and both stay
rows of ``signoff/pending``. The way to both, not run in this pass: the
drop marks' skew in the ECO stage on the extracted wires, keeping the
stage that makes the worse of a register's setup and hold best, and the
tree's lateness found before the next route.

Own checks and workload reports (W-E23, C-E23, SC-E23, FT-E23)
--------------------------------------------------------------

``make workload-summary``, ``cells-report``, ``scan-shift`` and
``flat-timing FLAT_RUN=routed`` on E23 over E22 (routed databases, the
slices' ECO views), beside V23::

   PASS idle/full standard-cell power 3.6%, limit 15%
   PASS partial/full standard-cell power 27.3%, limit 38%
   PASS idle: 0 of 72 SRAMs selected after reset
   PASS workload: 0 of 2 mask-disabled banks selected in the window (u_slice7 tuple_bank[3], u_slice7 tuple_bank[5])
   PASS VDD sum of the levels at 1.25 x full load 2.56%, limit 3%
   PASS VSS sum of the levels at 1.25 x full load 2.72%, limit 3%

   supply     top   slice     sum  limit  (1.25 x full load)
   VDD      1.98%   0.58%   2.56%   3.0%
   VSS      2.17%   0.55%   2.72%   3.0%

   PASS policy_slice SLVT share 11.1% (3339 of 30008 cells), limit 28%
   PASS policy_mapper SLVT share 6.7% (2041 of 30639 cells), limit 28%
   PASS flops behind clock gates, both levels 99.7% (49971 of 50129), at least 92%
   PASS 4 channels between columns (widest 8.208 um) and 6 between rows (widest 11.868 um), limit 12 um

``make scan-shift`` (SC-E23, 1,694 s): E23's and E22's netlists in Icarus;
35 of 35 chains pass, 2,782 shift cycles: SCAN SHIFT PASS.

``make flat-timing FLAT_RUN=routed`` (FT-E23, 25 minutes): both netlists
in one sta session a mode and corner, with the extracted wires of both
levels::

   setup top_to_slice  endpoints 5259   failing 2    wns_ps -15.7   (SS)
   setup inside_slice  endpoints 91461  failing 0    wns_ps 1.0     (SS)
   hold  top_only      endpoints 11277  failing 47   wns_ps -130.9  (SS)
   hold  top_only      801 failing at FF, wns_ps -93.6
   hold  inside_slice  endpoints 95136  failing 0    wns_ps 16.9    (SS)
   Flat timing: FAIL

The two setup misses are the bridge's write data into slice 1's
configuration request (``command_wdata[21]`` to
``u_config.request_data[21]``), which sign-off, timing the slice by its
view, reads as met. The hold misses lie on the top's own paths, as on
FT-E14: the flat session takes the port budgets from the mean of all
flops, the slices' included.

The floorplan check on R19's global placement (``make top-check``) passed
its 11 items, the scan ports among them.

Not run in this pass
--------------------

- An ECO round on the top: it would have had to start after V23, and a
  round's route takes about an hour on the top.
- The route repair (``ECO_ROUTE_REPAIR``) for the M6 short.
- The hand-off (``make handoff``) of this layout.
- ``make signoff`` in one piece from a clean checkout; the stages were run
  by ``make`` target by target, as listed above.
