Closure, fourteenth pass
========================

The top's full sign-off on R19 (V23) failed, and four of its figures were
past those listed before the thirteenth pass: hold (-66.3 ps at SS against
-50.7 ps), port register skew (91.3 ps against 79.8 ps), the VSS drop
(1.929% against 1.905%) and flat timing (setup -15.7 ps, hold -130.9 ps at
SS). This pass finds the causes on the global routes and mends them in one
new run of the top, with no RTL or constraint change. Every stage was built
by ``make`` with the thread count pinned at 8, in a build folder that held
only both levels' synthesis and the slice's placement, whose content keys
equal this pass's; every later stage was built again.

Why the tree came later
-----------------------

The first global route of this pass (G21a, stopped after its route had
started) repeated G19's figures: the heads' balance read the ``clk``
registers at 834.8 ps at SS and gave the east head two stages (827.0 ps),
and the same nets were left over a limit. Its database, read with its
global routes written and read back as SPEF, gave the ``clk`` registers a
mean of 902.8 ps at SS, 64 ps later than at the heads' balance, and the
port registers up to 124.5 ps before it
(``u_reset_control.core_reset_n``; T3's ``tm_result_valid`` -94.0 ps,
``t3_result`` about -82 ps). The clock path of pipe 0's ``t1_desc[37]``,
under the west head, named the cause::

   clk_register_west           BUFx12f_ASAP7_75t_R
   grt_far_2619424             BUFx6f_ASAP7_75t_R    far-load buffer of the global-route hook
   wire16576                   BUFx16f_ASAP7_75t_SL
   max_length16577             BUFx16f_ASAP7_75t_SL
   clkbuf_1_0_2_clk_register_root_clk  BUFx24_ASAP7_75t_L

The global-route hook balanced the heads before its slew repairs. Its
far-load step, which gives a driver whose net stays over a limit a BUFx6f
for its loads more than 10 um away, took the trunk wire into the west head
as such a net and put a BUFx6f at its driver, ahead of 4,853 of the 5,404
``clk`` registers. Since the thirteenth pass the repairs judge slew at
272 ps, so that this trunk came into their rounds. The west registers, and
with them the mean, came about 64 ps later, and T3, the reset control and
the root gates' registers, which the balance had set against the earlier
mean, came before it.

The hook now balances the heads after the slew repairs, and the far-load
step leaves a net on the clock network alone. G21, the global route that the
route R21 started from, read the heads as G21a did (the repairs had not
changed the trunks' timing up to the balance), left 2 pins over the
design's limit against 25, and its database gave the ``clk`` registers a
mean of 837.1 ps at SS and the port registers at most 72.2 ps before it
(``u_reset_control.gate_reset``; ``core_reset_n`` -65.1 ps, T3 -41.6 ps at
most).

The drop marks' window
----------------------

The drop marks (``t3_result[54]`` and ``[60]`` of each pipe) take the fill
input through a compare; their input budget and the port register skew both
count from the mean, so their clock is bound to the mean from both sides. On
G21a the global routes read their setup up to -155.6 ps before any repair
(pipe 0's ``t3_result[54]``), where R19's extracted wires read them met with
the clock up to 70 ps after the mean. The useful skew on the global routes
now takes a register on a port path at most ``TOP_SKEW_PORT_LIMIT`` = 0 ps
after the mean (the others keep 40 ps), and the routed ECO stage sets the
drop marks' clocks on the extracted wires (below). G21 put 26 skew buffers
in (G19: 137).

Threshold-voltage swaps in the ECO stage
----------------------------------------

A round of the top's ECO stage reroutes the whole die (about an hour), so
the stage gained a step that needs no route (``ECO_SWAP``,
``flow/scripts/eco_swap.tcl``). The kit's ``_R``, ``_L`` and ``_SL`` cells of
one function share their footprint and pins (their LEF macros differ only
in the implant layers), so a swap between them leaves every wire, and the
extracted parasitics, as they are. The step swaps, in turn, the cells of the
worst paths and the local clock cells of endpoints that miss setup or hold
(raising the worse of the two), the clock cells above port registers more
than 45 ps from their clock's mean, the endpoints again, the drivers of nets
over a slew limit, and the endpoints once more. Each swap is timed at SS, FF
and TT and kept only if each corner's worst setup and hold slack stay at 2 ps
or at their value before it, whichever is lower, and (outside the port skew
pass) their totals do not grow.

Scratch runs tried it before the routed database existed. On the slice's
tree database, with its estimated wires written and read back as SPEF, a
swap of a clock buffer and its undo left every slack and the clock's mean
as they were. On the top's global routes, written and read back as SPEF
(SW-G21a and SW-G21, 2 threads), the step ran through; on G21::

   port registers at most 72.2 ps from the mean before, 41.8 ps after
   99 endpoints missing setup or hold bettered, 14 left
   4 pins over a slew limit before, 1 after; 202 swaps, 392 s
   SS setup -49.5 to -46.5 ps, hold -10.0 to -3.0 ps; FF hold -6.0 to 0.0 ps

The port skew pass slowed the centre region's delay chain (``delaybuf_*``,
``_L`` to ``_R``) above the reset control's registers.

M8 pairs every 12.5 um
----------------------

The top routes no signal above M7, so its M8 carries only the grid. The M8
pairs now stand every 12.5 um, those under the bump rows and one more
midway, which halves the width of metal that carries a strip's current
across to the M9 straps of the fed bump columns: the west strip stands up to
38 um west of the first VSS bump column, where R19's worst VSS drop stood.
The feed points (``make ir-sources``) gained 24 points: the M9 straps, which
pdngen trims to the outer M8 straps of their net, now reach the pads of the
top bump row.

Flat timing's port budgets
--------------------------

The flat session read the top's constraints, whose port budgets count from
the register nearest the mean arrival of all ``clk`` registers, and with
both levels flat that mean took in the slices' flops; sign-off, which times
the slices by their views, takes the top's registers only. The flat session
now leaves the pins inside the slices out of the budgets' register
latencies, each time the constraints source the sign-off's helper, and
stops if it left none out (planted fault: ``make flat-faults
FLAT_RUN=routed``).

Slice (runs R20, E24 and V24)
-----------------------------

The slice was built again from its placement with the settings of R18:
its global route read setup +11.1 ps at SS, and the route (R20, 45 minutes)
ended with no violation. The final report equals R18's::

   final (extracted): slow setup WNS -29.7 ps TNS -320.6 ps, fast setup WNS 148.4 ps,
   slow hold WNS 11.0 ps, fast hold WNS 2.6 ps, cells 48036 (8693.7 um2), utilization 88.4%

The ECO stage (E24) gave E22's table round by round (round 1: 374 cells,
-1.2 ps; round 2: 2 clock buffers, +0.9 ps at SS, clean). Sign-off V24
(``signoff run signoff/policy_slice.toml -j 6 --record``, 20 minutes beside
the top's route) gives **SIGNOFF PASS** with 28 checks, and every figure it
records equals V22's::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed   port_skew/func/SS/clk 0.044013 ns (at most 0.05555)
   PASS  ir           2 of 2 items passed     drop/VDD 0.46314 %, drop/VSS 0.44843 % (at most 0.5)
   PASS  drc          3 of 3 items passed     the deck ran on 36 of the die's 156 windows
   SIGNOFF PASS policy_slice: 28 passed
   setup_slack_ns=0.000895 hold_slack_ns=0.012882 power_mw=23.522

Top flow (runs G21, R21 and E25)
--------------------------------

Synthesis, placement and the tree repeat G19's (the tree at -67.4 ps of
setup at SS on placement estimates); the floorplan differs only in the M8
pairs, and the feed points equal the build's (``make top-bumps
ir-sources-build-check``: 204 VDD and 165 VSS bump points, 360 and 353
slice landings, none missing). The global route (G21) ended with no
overflow::

   Slew limit of the repairs on the global routes: 272 ps; 493 pins over a limit
   Far loads: 27 drivers' far loads buffered
   After the far loads: 12 pins over a limit
   Clock heads: 5 buffers after the heads on the global routes
   At the design's slew limit of 320 ps: 2 pins over a limit
   Useful skew: 26 clock buffers on the global routes
   Hold: 23 delay cells before 23 endpoints under 26 ps (grt_cross_hold)
   global_route (global_routing): slow setup WNS -73.6 ps TNS -765.9 ps, fast setup WNS 66.9 ps,
   slow hold WNS 11.0 ps, fast hold WNS 6.0 ps, cells 29904 (4872.5 um2), utilization 72.3%

The timing repair on the global routes ended with 16 setup endpoints
missing, its worst pipe 0's drop mark (G21a read the drop marks from -80.2
to -20.8 ps, and a few of the bridge's configuration outputs into slices 1
and 3); the two nets left over 320 ps are hold buffers' (G19 left 25 pins,
the trunk's far-load buffer among them).

The route (R21, 1 hour 32 minutes at 8 threads, beside the slice's ECO and
sign-off and CI) went from 14,425 violations after its first iteration to 6
after its ninth and 1 from its twenty-second on, the M6 short that R17 and
R19 left between ``net15310`` and ``u_slice3``'s outline at (558.5, 94.1)
um. The final report, on the slice's global-route views::

   final (extracted): slow setup WNS -53.8 ps TNS -503.8 ps, fast setup WNS 76.9 ps,
   slow hold WNS 0.1 ps, fast hold WNS -5.8 ps, cells 173331 (46823.3 um2), utilization 96.5%

With the drop marks' clocks at the mean, their setup misses on the extracted
wires as well, and the hold misses of R19 are gone.

The ECO stage's swaps alone (E25, ``make top-eco`` with ``ECO_ROUNDS`` = 0,
on E24's views, 8 minutes)::

   state      corner   setup_wns  setup_tns  setup  hold_wns   hold_tns   hold   slew    cap  clock
   6_final    slow         -42.7     -329.8     15     -10.3      -20.5      3      3      0      -
   6_final    fast          87.1        0.0      0     -13.9      -85.4     27      0      0      -
   6_final    typical       41.2        0.0      0      -4.4       -4.4      1      1      0      0
   swap       slow         -25.1      -92.0      8      -6.6       -8.3      2      1      0      -
   swap       fast          96.6        0.0      0      -5.4      -11.4      5      0      0      -
   swap       typical       53.5        0.0      0      -0.4       -0.4      1      0      0      0

   threshold-voltage swaps: 22 cells faster, 68 slower; 44 endpoints missing setup or hold,
   44 of them bettered; port registers at most 71.6 ps from the mean before, 42.1 ps after;
   then 18 and 5 endpoints; 3 pins over a slew limit before, 1 after; then 14 and 0 endpoints; 330 s

The port skew pass slowed T3's clock cells (``clkbuf_0_clk_register_east_clk``
and the pipes' T3 gate trees, ``_L`` to ``_R``) and the centre region's
delay chain above the reset control. The drop marks' setup stayed at up to
-25.1 ps: their setup and hold at SS leave a window near zero, and the
later clock that setup needs calls for buffers.

Sign-off's IR check alone on E25 (IR-E25: ``signoff run`` with a copy of
the top's configuration whose ``[files]`` name E25's database and GDS,
``--only ir``, 10 minutes), with the M8 pairs every 12.5 um::

   PASS  drop/VDD  0.99871 % (at most 1.9), 6.99 mV at clkbuf_0_pipe[5].u_ingress_stage.t2_clk (43.47, 164.97)
   PASS  drop/VSS  1.4056 % (at most 1.9), 9.84 mV at clkbuf_4_13__f_pipe[3].u_ingress_stage.t2_clk (46.44, 131.22)

R19 had read 1.739% and 1.929% with pairs every 25 um.

An ECO round (run E26, stopped)
-------------------------------

With ``ECO_ROUNDS`` = 1 (``make top-eco`` at commit ``26096ca``,
since taken back), the round after the swaps gave eight drop marks one or
two clock buffers (setup from -25.1 to between +4.1 and +21.4 ps on
placement estimates), buffered one far load and took 207 new cells in
all. Its detailed route, with every net free (``ECO_HOLD_WIRES`` = 0),
stopped after its first iteration on a pin that no edit had touched::

   [ERROR DRT-1231] Pin pipe\[4\].u_ingress_stage.t2_desc\[53\]$_DFF_P_/SE does not have access point

The stage took that net's wires off (``net16483``) and routed again: 1,517
violations after the first iteration, then 611, 595, 595 and 586 after the
seventh, with ten allowed. It was stopped there, since a round that ends
with routing violations is never kept, and the top's ECO stage runs no
round again (commit ``2e815df``); ``7_eco`` is E25's state, copied back
from the files E25 wrote, under a configuration equal to the one E25 ran
with. A round on the top needs a route that converges from the ECO's state
within its iterations, or held nets (``ECO_HOLD_WIRES`` = 1), with which
the router stopped on the slices' access points in earlier passes.

Own checks (C-E25, SC-E25, FT-E25)
----------------------------------

``make cells-report`` with ``POWER_RUN=routed`` on E25 over E24 (the
slices' ECO views)::

   PASS policy_slice SLVT share 11.1% (3339 of 30008 cells), limit 28%
   PASS policy_mapper SLVT share 6.8% (2020 of 29904 cells), limit 28%
   PASS flops behind clock gates, both levels 99.7% (49971 of 50129), at least 92%
   PASS 4 channels between columns (widest 8.208 um) and 6 between rows (widest 11.868 um), limit 12 um

``make scan-shift`` (SC-E25, E25's and E24's netlists in Icarus, 1,320 s):
35 of 35 chains pass, 2,782 shift cycles: SCAN SHIFT PASS. The floorplan
check on R21's global placement (``make top-check``) passed its 11 items,
the scan ports among them.

``make flat-timing FLAT_RUN=routed`` (FT-E25, four sessions of 4 to 5
minutes at 3 threads), with the port budgets from the top's registers::

   setup top_only      endpoints 11259  failing 9    wns_ps -27.1   (SS)
   setup top_to_slice  endpoints 5290   failing 29   wns_ps -4.8    (SS)
   setup inside_slice  endpoints 91430  failing 0    wns_ps 1.0     (SS)
   hold  top_only      endpoints 11279  failing 2    wns_ps -6.6    (SS); 5 failing at FF, wns_ps -5.0
   hold  top_to_slice  endpoints 1584   failing 0    wns_ps 44.4    (SS)
   hold  inside_slice  endpoints 95136  failing 0    wns_ps 16.9    (SS)
   Flat timing: FAIL

The top's own figures now equal sign-off's (V25: setup -27.1 ps at SS on
9 endpoints, hold -6.6 ps at SS and -5.0 ps at FF); FT-E23 had read hold
-130.9 ps and -93.6 ps there. The worst of the 29 setup misses into the
slices starts at ``u_reset_control.core_reset_n`` and ends at slice 7's
``u_policer.age_low[84]`` (-4.8 ps); the other 28 were not read one by
one. The swaps' port skew pass slowed the centre region's delay chain
above that register, which brought the reset control's registers from
about 72 ps before the mean to within 42.1 ps of it, and the slice's
timing view reads the path into the slice's reset at least 20 ps better
than the flat session: the swaps found no slice input under their 20 ps
setup margin.

``make flat-faults FLAT_RUN=routed`` (FF-E25): the five planted faults are
caught, among them the new one, a session whose slice pin pattern matches
nothing::

   Flat timing: FAIL, the budgets' register latencies left out 0 slice pins and kept 2 clocks
   Flat timing faults: all five caught

Workload reports (W-E25)
------------------------

``make workload-summary`` with ``POWER_RUN=routed`` on E25 over E24 (the
slices' ECO views)::

   PASS idle/full standard-cell power 3.5%, limit 15%
   PASS partial/full standard-cell power 27.3%, limit 38%
   PASS idle: 0 of 72 SRAMs selected after reset
   PASS workload: 0 of 2 mask-disabled banks selected in the window (u_slice7 tuple_bank[3], u_slice7 tuple_bank[5])

   supply     top   slice     sum  limit  (1.25 x full load)
   VDD      1.16%   0.58%   1.74%   3.0%
   VSS      1.62%   0.55%   2.17%   3.0%
   policy_mapper at full load: VDD 0.93%, VSS 1.29% against its share of 1.90%

W-E23 had read the top at 1.98% and 2.17% at 1.25 times full load, and the
sums at 2.56% and 2.72%. These figures are estimates: each SRAM counts the
specification's power.

Top sign-off (run V25)
----------------------

``signoff run signoff/policy_mapper.toml -j 10 --record`` on E25, beside
the project's own checks, with the top's rows of ``signoff/pending``
written from E25's table before it started (42 minutes)::

   OPEN  slack        setup/func/SS -0.027112 ns, tm_fill[0] to pipe[0].u_egress_stage.t3_result[60]; 9 of 12808 endpoints;
                      hold/func/SS -0.00665 ns, s_axi_araddr[16] to u_axi_slave.read_address[16]; 2 endpoints;
                      hold/func/FF -0.004984 ns, desc_data[594] to pipe[6].u_ingress_stage.t1_desc[18]; 5 endpoints
                      (the same in the shift mode); setup met at TT and FF, hold met at TT
   OPEN  electrical   slew/func/SS 1 pins over; worst input311/A 0.3382 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed; port_skew/func/SS/clk 0.04029 ns (at most 0.05555),
                      TT 0.041719 ns, FF 0.043513 ns; 0 of 1277 port registers over
   PASS  ir           drop/VDD 0.99871 %, drop/VSS 1.4056 % (at most 1.9)
   OPEN  routing      rules/Short/M6: 1, inst:u_slice3 and net15310 at 558.547 94.096 um
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed; the deck ran on 360 of the die's 1800 windows
   PASS  mutants      all 93.333 % (28 of 30), control 100 % (20 of 20)
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN policy_mapper (not signed off): 26 passed; open: routing, slack, electrical

Bench, coverage, gate-level simulation, equivalence, crossings, power,
size and the constraint checks pass; the power at the full-load window is
210.68 mW.

Against the figures listed before
---------------------------------

.. code-block:: text

   item (top)                   listed before the 13th pass   R19 (E23, V23)      R21 (E25, V25)
   setup at SS                  -3.9 ps (E14)                 +18.3 ps            -27.1 ps (9 endpoints)
   worst hold                   -50.7 ps (FF)                 -66.3 ps (SS)       -6.7 ps (SS), -5.0 ps (FF)
   output hold                  met                           met                 met
   slew pins at SS, TT, FF      84                            83, 9, 7            1, 0, 0
   capacitance pins             0                             0                   0
   port register skew at SS     79.8 ps                       91.3 ps             40.3 ps (met)
   drop VDD / VSS, full load    - / 1.905%                    1.739 / 1.929%      0.999 / 1.406% (met)
   flat timing, hold at SS      -78.5 ps                      -130.9 ps           -6.6 ps
   flat timing, setup at SS     met                           -15.7 ps            -27.1 ps (top), -4.8 ps (into the slices)
   routing violations           3                             1                   1

Hold, port register skew, the drop, slew and flat hold are better than
the listed figures and than R19's, and the skew and the drop now pass.
Setup is worse: R19 met it, R21 misses it at SS on the drop marks, since
the useful skew on the global routes now holds them at the mean and the
round that would have given them their clock buffers on the extracted
wires did not converge. The figure that the top's setup needs (two clock
buffers before each drop mark, or a clock about 30 ps later) is known; a
round whose route converges would give it; a limit for port registers
on the global routes between 0 and 40 ps might, but was not tried.

Not run in this pass
--------------------

- ``make signoff`` in one piece from a clean checkout; the stages were
  built by ``make`` target by target, as listed above.
- The hand-off (``make handoff``) of this layout.
- An ECO round on the top that converges (E26 was stopped).
