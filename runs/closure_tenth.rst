Closure, tenth pass
===================

This pass starts from an empty build folder: the folder of the ninth pass
(slice R7 with its ECO E7, top R12 with E14, sign-offs V14 and V16) was set
aside, and every stage below was built by ``make`` from the committed files,
with the thread count pinned at 8 (``flow/flow.mk``). Two causes read on the
ninth pass's databases were fixed first, in commit ``db1b7c6``, before the
top's flow started.

Port register skew: the ungated register subtrees
-------------------------------------------------

V15, V16 and S-E16 read pipe 2's ``t1_valid`` 80 ps after the mean arrival
of the ``clk`` registers at SS, against the specification's 55.6 ps. Read on
E16's extracted wires (``report_checks`` and the arrival of every register
below ``clk_register_west``, midway between early and late, SS):

- The tree builder builds a region's ungated registers apart from its clock
  gates (``CTS-0011``: ``clk_register_west_clk_regs``, 83 registers, beside
  153 gates) and delays that subtree with a chain of its own buffers
  (``delaybuf_46`` to ``delaybuf_56``, about 25 ps each) to the gates'
  latency.
- On E16 the west strip's 83 ungated registers came 44 ps after its 4,775
  gated ones (931.1 against 887.0 ps), on R12 38 ps (926.3 against
  888.2 ps), and on the tree's placement estimates of R12 only 22 ps (876.2
  against 853.7 ps). The east strip's 8 ungated registers: 20 ps routed,
  7 ps on estimates. The subtree's registers are spread along the 290 um
  strip, so its levels are long wires (``clkbuf_3_2_0`` at y = 139 um
  drives split buffers at y = 69 and 86 um), which the routes make slower
  than the estimates; the gated subtrees are short.
- Within the subtree, the three registers of ``leaf_split_6`` (pipe 2's
  ``t1_valid`` and ``t2_valid``, the SSID table's row 1 copy) came 37 ps
  after the subtree's mean.

The post-tree hook (``flow/scripts/top_post_cts.tcl``) now removes the tree
builder's delay buffers ahead of each ungated subtree, one at a time, while
that brings the subtree's mean nearer to 20 ps before the region's gated
registers (``TOP_REGS_LEAD``), on placement estimates, with the timer's own
network edits. Scratch run T24 (R12's placement, the committed hook, 4
threads) removed two buffers in the west (+20.6 ps to -27.3 ps) and one in
the east (+7.0 ps to -16.8 ps), and inserted 2,417 hold buffers (R12: 2,419).
On T24's global routes (``do-5_1_grt``, 6 threads) the flow read setup
-71.1 ps and hold -4.5 ps at SS (R12's: -58.3 ps and -10.8 ps). Both global
routes timed on placement estimates in one script (``report_worst_slack``
and the arrival of every ``clk`` register, midway, SS), relative to the mean
of the ``clk`` registers:

.. code-block:: text

   group          R12 (min, max)    T24 (min, max)
   t1_valid         +22.0  +58.9      -26.6  +10.6
   t2_valid         +20.2  +58.9      -28.5  +10.5
   t1_desc           -4.4  +20.9       -5.5  +19.8
   t3_result        +17.0  +30.7      +36.6  +50.3

T3's result registers moved 20 ps later: on T24's global routes the head
balance put two stages after the east head where R12 had one, because the
mean of the ``clk`` registers read 943 ps on T24's routes against 914 ps on
R12's while the east head's registers read 900 ps on both. Which wires made
the 29 ps was not read.

M7 vias at the slices' west edges
---------------------------------

The routing violations of R12 (one), E14 (three) and E16 (four) were read
from E16's database (``dbWirePathItr`` on each net named in the route's
report): every one is a via from M7 to M6 on one of the three M7 tracks
that straddle a slice's west edge (x = 48.384 um): at 48.400 um (net16980
into ``u_slice4``, its M6 pad 43 nm inside the slice's M6 obstruction), at
48.464 um (the ECO's ``eco1_slew_net_2520448`` into ``u_slice2``, wholly
inside) and at 48.336 um (net20250, its pad ending 21 nm before
``u_slice6``'s edge: end-of-line spacing). M7 is the first layer above the
slices' obstructions, so nets running north-south on M7 come down to M6
there. The floorplan already kept M3 and M5 out of a 0.1 um band west of
each edge; the M6 band of the ninth pass (E15) stood west of the edge and
did not touch these vias. The floorplan script now blocks M7 from 0.08 um
west to 0.12 um east of each west edge, which removes those three tracks;
no supply strap of M5 to M7 lies within a micron of the edges (read on
R12). Its effect can only be read after a detailed route.

The clean build
---------------

The stages below ran on the empty folder from the commits named, each
``make`` target in a plain shell; ``make`` rebuilds a stage when the content
of its inputs changes, so later targets reused the stages that earlier ones
had built.

Slice (runs R7' and E7', ``make slice-eco-views``, commit ``9af9ffc``'s
slice files, which no commit of this pass changed; 13:41 to 14:56): every
stage's database matched R7's bit for bit by the flow's own checksums
(floorplan ``d58acf91``, global placement ``abdf65a8``, tree ``8d336c4e``,
global route ``75afa1ea``, route ``7cedaf4f``), and the ECO (two rounds)
printed E7's figures line for line (round 2: setup +5.2 ps at SS, hold
+0.3 ps at FF, no routing violation). Its views (LEF and the three
Liberty files) and its netlist are byte for byte E7's; its GDS differs only
in the header's date. The slice of this build is therefore E7.

Slice sign-off (run V17, ``signoff run signoff/policy_slice.toml -j 4
--record``, beside the top's flow, 15 minutes)::

   PASS  lock, placement, grid, size, structure, design, crossings, lvs, equiv,
         electrical, parasitics, slack, corners, power, exceptions, ... coverage,
         bench, ir, gatesim, drc, mutants, goals
   ir    drop/VDD 0.36643 % (at most 0.5), 2.56 mV at clkbuf_1_0_0_clk_regs (106.272, 47.79)
         drop/VSS 0.48 % (at most 0.5), 3.36 mV at clkload5 (106.272, 48.06)
   SIGNOFF PASS policy_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its record left ``runs/signoff.csv`` unchanged: every figure is V14's.

Top to global route (``make top-grt``, 14:32 to 15:29): synthesis, floorplan
and placement from commit ``db1b7c6``. Synthesis kept R12's key (its inputs
are unchanged); the floorplan, with the M7 blockages, and everything after
it were built anew. The tree (4_1_cts) removed the same chain buffers as
T24 (west +20.6 to -27.3 ps in two, east +7.0 to -16.8 ps in one) and
inserted 2,417 hold buffers.

Three global routes were needed:

- G13a (commit ``db1b7c6``): no overflow, but setup -400.2 ps (TNS
  -4,709.3 ps) at SS. The worst path's clock (the route stage's report)
  showed the cause: the net from ``wire16373`` to ``clk_register_west``,
  the 140 um trunk into the west region's head, ran on M4 (its guides:
  141 um of M4), with 149.1 ps of wire and a 448.6 ps slew at the head,
  where T24 had it on M6 (140 um of M6). The west region's 4,858
  registers came about 100 ps later (the mean of the ``clk`` registers on
  the global routes 1,014.3 ps against T24's 943.2 ps), and the head
  balance then put six stages after the east head and seven after the
  slice root. The platform routes clock nets on M4 to M7, so which
  horizontal layer a long clock net takes is left to the router's
  congestion.
- G13b (commit ``ec6f560``, ``MIN_CLK_ROUTING_LAYER = M5`` in the top's
  configuration): the same database as G13a, figure for figure. The
  platform applies the routing layers at the floorplan and the database
  keeps them, so the setting did not reach the global route.
- G13c (commit ``a974277``: the top's global-route hook sets the clock
  layers to M5 to M7, ``TOP_MIN_CLOCK_LAYER``): no overflow, setup -63.6 ps
  (TNS -680.9 ps) at SS, hold -7.9 ps at SS and -0.2 ps at FF after the
  repairs, 149 pins over the slew limit, 0 over the capacitance limit,
  30,459 cells. R12's global route read -58.3 ps (TNS -844.0 ps), -10.8 ps
  and -5.9 ps. The ``clk`` registers' mean read 874.6 ps on the global
  routes, and the head balance put one stage after the east head (+20.4
  ps) and then one after the register root, which moved the registers by
  61.7 ps where they had been 11.2 ps before the slices' flops: they ended
  50.5 ps after them. The balance adds a first stage to measure it and
  does not take back a stage that overshoots; the ECO stage's head balance
  on the extracted wires adds stages after the slice root where the
  slices' flops come early.

The route started on G13c (``make top-eco``, 15:29: route, final and the
ECO's two rounds).

Route and final (run R13, 15:29 to 16:38): the route ended its 40
iterations in 62 minutes (8 threads, peak 27.9 GB) with one violation, an M3
spacing between VSS and net16319 (a slew buffer's net of 53 loads) at
(43.056, 60.497) um in the west strip; it had been at 3 to 6 violations, all
M3 against VSS there, from its eleventh iteration. None is at a slice's west
edge: R12 ended with one M6 short there after its 40 iterations.

Partial sign-off of R13 before its ECO (run S-R13: the top's configuration
naming R13's ``6_final``, ``--only slack,clocks,electrical,routing -j 6``,
11 minutes, beside the ECO)::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 269 pins over; worst place14560/A 0.6092 ns (at most 0.32); TT 196, FF 208
   FAIL  slack        23 of 30 items passed
         fail setup/func/SS: -0.040527 ns, tm_fill[24] to pipe[6].u_egress_stage.t3_result[54]; 14 of 12807 endpoints
         fail hold/func/SS -0.02063 ns, TT -0.014636 ns, FF -0.016636 ns: s_axi_wdata[21] to
              u_axi_slave.write_data[21]; 3, 3 and 9 of 12807 endpoints (shift alike)
   FAIL  clocks       14 of 16 items passed
         pass port_skew/func/SS/clk: 0.025683 ns (at most 0.05555), pipe[1].u_ingress_stage.t1_desc[37]
              at 0.8658, mean 0.8401; 0 of 1277 port registers over (TT 0.0265, FF 0.0296)
         fail slew/func/TT: 133.53 ps (at most 60), pipe[5].u_ingress_stage.t2_valid; 12 of 5529 pins over
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M3: VSS and net16319 at 43.065 60.504 um
   SIGNOFF FAIL tmp_r13 (not signed off): 0 passed; failed: routing, slack, clocks, electrical

The port register skew, 79.8 ps on E14 and 80.0 ps on E16, is 25.7 ps at SS
on R13 before any ECO: the ungated subtrees' shorter chains closed it at
its cause. The twelve clock pins over 60 ps of slew are the ungated west
subtree's ``clknet_3_1_0`` leaf, which the ECO's clock slew step buffers
first. The M7 blockages left no violation at the slices' edges.

ECO of R13 in the build folder (run E17a, ``make top-eco``, 16:38 to 17:33)
--------------------------------------------------------------------------

The stage's own table on R13 (ps; endpoints and pins)::

   state     corner  setup_wns setup_tns setup  hold_wns  hold_tns  hold  slew  cap  clock
   6_final   slow       -41.1    -236.8     14     -11.5     -23.8     3   269    0      -
   6_final   fast       103.9       0.0      0     -12.2     -39.5     7   208    0      -
   6_final   typical     52.3       0.0      0      -8.4     -12.2     2   196    0     12

Round 1 put 3 buffers after the clock heads, buffered the 12 clock pins of
the ungated west subtree's ``clknet_3_1_0``, moved one T1 input up its hold
buffers, gave seven of T3's drop marks a clock buffer for useful skew, and
buffered or sized the slew pins' drivers: 205 cells changed (193 new, 12
resized), 408 nets. Its detailed route (no wire held, as configured) came
down to one violation in its fourth iteration and ended its iterations
after 36 minutes; the router then stopped the session while writing the
pins' access points back to the database::

   [INFO DRT-0267] cpu time = 04:16:55, elapsed time = 00:36:05, memory = 20021.59 (MB), peak = 22820.72 (MB)
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
    4# drt::io::Writer::updateDb(...)
    5# drt::TritonRoute::endFR()

``make`` stopped with error 139 and wrote no ``7_eco``. The same frame
stopped E11's second route in one session (ninth pass and earlier); E14 and
E15, the stage's first rounds on R12, ended with Tcl errors after their
routes whose cause was not found, and E16 ended cleanly. What in R13's
round makes the router's write-back fail was not found in this pass.

The decap cells and pin access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E17b ran the same stage on a copy of R13's ``6_final`` in a scratch folder
with ``ECO_HOLD_WIRES=1`` (8 threads), where the stage calls ``pin_access``
itself before the route: it stopped in the same frame, under
``drt::TritonRoute::pinAccess``, 15 minutes in, after the same round-1
edits. That made a short test: a session that loads a database and runs
``pin_access`` alone (4 threads, about 3 minutes each):

.. code-block:: text

   database                         taken out first                 result
   R13 6_final                      nothing                         Signal 11
   R12 6_final (ninth pass)         nothing                         Signal 11
   R13 5_route                      nothing                         Signal 11
   R13 6_final                      its 8 M7 blockages              Signal 11
   R13 6_final                      164,032 FILLER and DECAP cells  ran through
   R13 6_final                      20,887 FILLER cells             Signal 11
   R13 6_final                      143,145 DECAP cells             ran through

The stage takes the fillers out before each round (``remove_fillers``), but
that leaves the decap cells in. It now takes them out too where the level
asks (``ECO_DECAPS_OUT = 1`` in the top's configuration, commit
``c68e2ac``); the round's fill puts both back. The slice's ECO keeps its
behaviour, since its key changed with the script and it had to run again.
Why the router's write-back fails on the decap cells, and why E14 and E16
on R12 got through, was not read.

The stage in the build folder (E17, ``make top-eco``) was started again at
18:11 on commit ``c68e2ac``: the slice's ECO first (its key includes the
ECO script), then the top's two rounds. The slice's ECO ran again (18:11 to
18:37) and wrote E7 again: its views, netlist and DEF are byte for byte the
earlier ones, so V17 stands for it. The top's ECO started at 18:38, and was
running when this record was written; its figures, the whole sign-off of the top, the own checks and
the hand-off belong to the next pass.

Noticed and left
----------------

- The head balance on the global routes adds one stage to measure it and
  never takes one back: on G13c it added 61.7 ps after the register root to
  close an 11.2 ps gap, which left the registers 50.5 ps after the slices'
  flops (the specification holds the slice boundary within 10 ps). The ECO
  stage's head balance on the extracted wires adds stages after the slice
  root in that case.
- Hold buffers on R13: 2,645 of 30,459 cells (8.7%) against the 5% the
  closure plan asks for. Traced to their source (the first driver above
  each chain of hold buffers): 1,623 on the descriptor inputs, whose
  constraints set a minimum input delay of 0 ps, 484 after slice outputs,
  403 after scan flops and 135 elsewhere.
- ``make`` keys the slice's ECO on the whole ECO script, so any change to
  the top's ECO steps runs the slice's ECO again (25 minutes).
