Closure, seventh pass
=====================

This pass started on the build folder of the sixth pass: slice R7 with its
ECO E7 and sign-off V13, and the routed top R8 (commit ``d9589e6``) with its
partial sign-off S-R8. Scratch runs ran the scripts of the moment in
folders of their own; their thread counts are given with each.

The top's ECO stage on R8 (run E8)
----------------------------------

The top's ECO stage (``flow/scripts/eco.tcl`` with the top's settings) had
never run. E8 ran it on R8's ``6_final`` in a scratch folder (8 threads).
Its first attempt stopped in the hold repair, at the repair's buffer budget
(1% of the cells)::

   eco: 6_final    slow        -130.1    -1881.2     22       8.8        0.0      0    173      0      -
   eco: 6_final    fast          31.4        0.0      0     -44.1    -4976.3    413     58      0      -
   eco: 6_final    typical      -27.0     -159.9     13     -20.5    -1224.3    104     42      0     36
   [ERROR RSZ-0060] Max buffer count reached.

The stage now takes that error as the end of the hold repair, keeps what it
inserted, and goes on; the top's budget is 2%.

Regional clock heads (E8)
~~~~~~~~~~~~~~~~~~~~~~~~~

A clock report of R8's extracted wires (the project's clock report run on
``6_final`` with its SPEF instead of the tree's estimates) showed that the
routes had parted the regions of the tree (ps, slow corner, midway between
early and late)::

                                  tree (X9, estimates)   routed (R8)
   clk registers (5,404)                822.3              885.9
   T1 (descriptor port)                 812.3              886.3
   T3 (result port)                     841.2              782.1
   slices' flops (pin + insertion)  819 to 834          832 to 851
   axi_clk registers (fast corner)      480.1              470.2 (clk 605.8)

T3 hangs from the east region's head (``clk_register_east``). At 103 ps
before the ``clk`` registers' mean, it made S-R8's port register skew
(114 ps, 499 of 1,277 port registers over 55.6 ps), took about 100 ps from
the drop marks' setup and gave the result ports their output hold miss.
The long trunk wires to the west and east heads differ from their estimates
in opposite directions: the last wire to ``clk_register_west`` was routed
288 um long for a 143 um span (M7, M6, M5 and M4), while the east trunk ran
partly on M6 and M7, faster than the estimate's M5.

``flow/scripts/clock_heads.tcl`` now brings a head's registers to a
reference: where their mean arrival is more than 10 ps before the
reference's, copies of the head go in right after it, at its location, one
first to measure a stage and then as many as fit short of the target. E8
ran it in its round on the extracted wires::

   clock_heads: clk_register_east, 496 registers of clk at 782.9 ps, clk registers at 885.3 ps (slow), 0 stages
   clock_heads: clk_register_east, 496 registers of clk at 891.0 ps, clk registers at 895.2 ps (slow), 3 stages

(A first trial also moved the ``axi_clk`` head to ``clk``'s mean at the fast
corner; it needed nine stages and would have put the ``axi_clk`` registers
about 150 ps after ``clk``'s at the slow corner, so it was taken out: the
chain's cells scale more across corners than the tree's wires, and the
crossing's hold is left to the hold repair.)

E8's round then repaired 140 slew and 2 capacitance violations, setup on
45 endpoints (13 cells resized; the worst, ``u_slice5/pipe_desc[18]``, a
T2 descriptor bit to the east column, stayed) and hold on 198 endpoints
(179 hold buffers), and routed the 777 changed nets. The route took 44
minutes (its first iteration walks the whole die) and ended with two
spacing violations at the slices' west edges, the M4 one that R8 had at
``u_slice4`` and a new M2 one between ``u_slice2`` and
``pipe[2].u_ingress_stage.t2_desc[24]``. The stage stopped there, since it
treated any violation left as an error; the top's configuration now lets it
go on and report them (``ECO_ROUTE_VIOLATIONS_FAIL = 0``), for the
sign-off's routing check to judge.

Sign-off of E8's routed database (run S-E8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run`` with the top's configuration pointed at E8's routed
database (``7_eco_failed.odb``: routed, before fillers and extraction),
``--only slack,clocks,electrical`` (a partial run, no sign-off; the GDS
entries of that configuration were not read by these checks)::

   FAIL  electrical   slew/func/SS: 105 pins over; worst wire18283/A 0.5341 ns
   FAIL  slack        setup/func/SS: -0.30284 ns, scan_in[33] to pipe[1].u_ingress_stage.t2_desc[69]$_DFF_P_/SI;
                         41 of 12807 endpoints miss
                      hold/func/FF: -0.059158 ns, u_slice2/cfg_rsp_valid to u_config_bridge.answer_select[2]$_SDFF_PP0_/D;
                         20 of 12807 endpoints miss
   FAIL  clocks       port_skew/func/SS/clk: 0.074837 ns, pipe[0].u_ingress_stage.t1_valid$_SDFF_PN0_/CLK
                         at 0.9697, mean 0.8948; 9 of 1277 port registers over

Against S-R8: port registers over the skew limit 499 -> 9, register clock
pins over 60 ps at TT 36 -> 0, hold endpoints at FF 160 -> 20 (-44.1 ->
-59.2 ps), slew pins at SS 173 -> 105, and the drop marks' setup -119.0 ->
-30.5 ps. The setup misses at SS by class: the two scan inputs (-302.8 and
-120.6 ps), ``u_slice5/pipe_desc`` (-125.1), the root gates' drain
registers (-53.9, 16 endpoints), the bridge's collection of read data
(-45.9, 6), three slices' ``rst_n`` (-43.3), the drop marks (-30.5, 9),
``u_slice1/cfg_req_valid`` (-25.5) and ``u_slice7/time_now`` (-23.9).

The top from its floorplan again (run X11)
------------------------------------------

X11 ran the top's scripts from the floorplan on X6's synthesis (unchanged)
in a scratch folder, 6 threads, with two changes:

- The ends of the top's own scan chains (``scan_in[32]``, ``scan_in[33]``,
  ``scan_in[34]`` and ``scan_out[32]``) stand on the west edge within 10 um
  of its middle, where the chains start (the stitching's serpentine begins
  in the west strip, which holds most of the top's flops). On R8 they stood
  at the north-east corner, 550 um from their first flops (``scan_in[33]``
  reached ``pipe[1].u_ingress_stage.t2_desc[69]`` at (26.2, 62.4) um through
  nine wire buffers: S-R8's worst setup, -289.3 ps).
- On the global routes, before the repairs, the east head, then the slices
  and the registers are brought to each other (``TOP_CLOCK_HEADS``).

::

   Top pins: descriptors west, traffic manager east, 193 north, 4 scan west
   Moved 665 array cells to the edge strip of their pins and 1613 cells from over a slice to its edge,
      the farthest by 50.50 um
   cts (placement): slow setup WNS -95.3 ps TNS -572.9 ps, fast setup WNS 101.8 ps,
      slow hold WNS -24.1 ps, fast hold WNS -21.8 ps, cells 28987 (4749.4 um2)

After the tree, 1,995 hold cells; the worst setup endpoints were the
bridge's collection of read data (``answer_select`` to ``response_rdata``,
-97.8 ps), the drop marks (-60.8 ps) and three slices' ``rst_n`` (-54.9
ps). The global route had no overflow (10 min 12 s, 756,265 um, M2 at
30.1% of its resources, no other layer above 15.2%). On the global routes
the ``clk`` registers came 100 ps later than on the tree's estimates
(947.5 against 844.3 ps) and the slices' flops 16 ps later::

   clock_heads: clk_register_east, 496 registers of clk at 896.9 ps, clk registers at 943.8 ps (slow), 0 stages
   clock_heads: clk_register_east, 496 registers of clk at 936.7 ps, clk registers at 947.5 ps (slow), 2 stages
   clock_heads: clk_slice_root, 8 registers of clk at 875.0 ps, clk registers at 947.5 ps (slow), 0 stages
   clock_heads: clk_slice_root, 8 registers of clk at 946.5 ps, clk registers at 947.6 ps (slow), 3 stages
   clock_heads: clk_register_root, 5404 registers of clk at 948.1 ps, slices registers at 946.5 ps (slow), 0 stages
   Round 1: repairing 179 nets with 703 pins over a slew or capacitance limit on the global routes
   After round 3: 136 pins over a limit
   repair_timing: 8 buffers, 98 resized, 124 hold buffers
   global_route (global_routing): slow setup WNS -304.9 ps TNS -3730.2 ps, fast setup WNS 63.0 ps,
      slow hold WNS -3.7 ps, fast hold WNS -1.8 ps, cells 29557 (4816.3 um2)
   Global routes: 149 pins over the max_slew limit
   Global routes: 5 pins over the max_capacitance limit

The worst path on the global routes ran from ``desc_data[486]`` through two
hold delay cells, the second (HB4xp67) driving 34.6 fF at 835 ps of slew,
to pipe 5's ``t1_desc[6]``: a hold cell of the tree stage whose net's global
route went the long way round, which the slew repair, timing the nets it
changes on placement estimates, does not see (as in X10). A hook that sized
up the drivers of the pins still over the slew limit on their global routes
(``rsz::resize_to_target_slew`` outside an incremental route) stopped the
stage with a segmentation fault in the parasitics estimator
(``est::EstimateParasitics::ensureWireParasitic``), twice 13 minutes into
the stage; it was taken out, and the routed ECO stage, which sizes such
drivers on the extracted wires, takes them. X11 was routed with its first
global route as it stood (-304.9 ps on the global routes, against X9's
-193.4 ps), since the scan ports and the clock balance could only be judged
routed and no other global route could be had in this session's time.

The slice's ECO again
---------------------

The ECO script's changes (the hold repair's budget, the clock heads, the
routing violations setting) change the slice's ECO key, so ``make
slice-eco-views`` ran the slice's ECO and its views again (8 threads, the
flow's count). Its netlist and DEF came out byte for byte as E7's, its SPEF
differs only in the date line, and its LEF and three Liberty views are
identical, so V13 stands for the slice.

Detailed route of X11 (run R9)
------------------------------

X11's results from its floorplan to its global route were copied into the
build folder and its stamps set in order (synthesis unchanged); ``make
top-final`` (8 threads) started the detailed route at 23:22. The route ran
slower than R8's: after 46 of its 64 iterations (about 130 minutes) ten
violations were left, with each iteration then taking about three
minutes::

   Completing 100% with 10636 violations.     (iteration 0)
   ... 3603 3055 619 396 266 182 173 148 132 124 93 50 46 ... 41 37 31 ... 15 12 10

At 02:12 it was in its 53rd iteration with four violations left, each of
the last iterations (the router's "stubborn tiles") taking 8 to 17 minutes
on about one thread. The route had not finished when this record was
written and was left running in the build folder, to go on to the final
stage; R9's final figures, its ECO (``make top-eco``) and its sign-off are
the next pass's first runs. The route's tail is slow because a few
violations at the slices' west edges stay for many iterations, as in R8
(one left after 64).

State at the end of this pass
-----------------------------

- Slice: unchanged, SIGNOFF PASS (V13); its ECO rerun gave the same
  database.
- Top: R8 and its partial sign-off S-R8 stand as the last routed figures;
  E8/S-E8 show the ECO stage and the east head's balance on R8. R9 (X11
  routed: scan ends on the west edge, clock heads balanced on the global
  routes) was still in its detailed route (iteration 53 of 64, four
  violations), left running.
- Open for the top: the T2 descriptor bits into the east column
  (-125.1 ps after E8), pins over the slew limit that only the global
  routes show (136 left by X11's repair, a hold delay cell on a detoured
  net the worst), the root gates' drain registers (-53.9 ps), the bridge's
  collection of read data (-45.9 ps), the slices' ``rst_n`` (-43.3 ps), hold
  at FF (20 endpoints after E8), hold cells at 8.3% of the cells (X11)
  against 5%, the spacing violations at the slices' west edges, and a whole
  sign-off run.
- Noticed: ``rsz::resize_to_target_slew`` crashes outside an incremental
  route on the global routes' parasitics (X11); on the global routes the
  ``clk`` registers come 100 ps later than on the tree's estimates and the
  slices 16 ps later (X11), after extraction 64 ps and 13 to 17 ps (R8); the
  ECO's route walks the whole die in its first iteration (44 minutes for
  777 changed nets on the top).
