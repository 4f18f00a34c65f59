Closure, twelfth pass
=====================

This pass mends the causes of the eleventh pass's new misses in one new run
of both levels, on the same RTL and constraints: the slice's timing, port
skew and slew misses after the M6 straps went to 5.4 um, and the top's
setup, hold, slew and skew misses on R15. Every stage below was built by
``make`` with the thread count pinned at 8. The slice was rebuilt from its
floorplan (synthesis unchanged), the top from synthesis on the new slice's
placed views, and from its clock tree on the slice's global-route views
(``FLOW_TOP_PLACE_VIEWS = placed``, ``FLOW_TOP_TREE_VIEWS = global``);
sign-off reads the slice's ECO views at both levels.

Slice grid
----------

The eleventh pass doubled the M6 straps over the whole slice for the
full-load drop. The drop is local, so this pass puts strap pairs between
the 10.8 um ones only where it is needed. Scratch run IR-E18 took E18's
routed slice, rebuilt its grid for each variant, and solved it with
OpenROAD's solver at the full-load window's instance powers (23.6 mW), fed
at the top's M7 landings on that grid's M6 straps:

.. code-block:: text

   M6 straps                                             VDD      VSS
   5.4 um everywhere (E18 as routed)                     0.39%    0.43%
   10.8 um                                               0.53%    0.56%
   10.8 um, pairs added at 8.1 and 51.3 um               0.53%    0.56%
   10.8 um, pairs added at 8.1, 29.7 and 40.5 um         0.44%    0.44%
   10.8 um, pairs added at 8.1 and 29.7 um               0.44%    0.48%
   10.8 um, pair added at 29.7 um                        0.46%    0.54%
   10.8 um, 29.7 um full length, 8.1 and 40.5 um
   from the west edge to x 105 um                        0.44%    0.44%

With M6 at 10.8 um the drop passed 0.5% in the middle rows at the west end
(x 5 um, y 29 um, the client table's clock buffers), at the tuple banks'
clock buffers (x 43 and 92 um, y 7 to 10 um) and near y 40 um. With all
three added pairs ending at x 105 um the drop read 0.46% and 0.48%, worst
at the result registers at the east end (y 27 um), which the pair at
29.7 um serves at full length. The last row is the committed grid
(``flow/scripts/slice_pdn.tcl``; ``slice_pdn_trim.tcl`` cuts the two
short pairs, their M5 to M6 vias and their pin shapes after pdngen). It has
9 M6 pairs where the 5.4 um grid had 11, two of them 105 um long.
``scripts/ir_sources.py`` models the added pairs, so both levels' feed
points follow them.

A global route of R14's tree database with this grid (scratch, 3 threads)
had no overflow with M3 to M6 derated by a fifth, as R7 was routed, so M5
lost the tenth that the eleventh pass gave it.

Slice route (run R16)
---------------------

The tree read setup +10.5 ps at SS on placement estimates, and the global
route +11.1 ps after its repairs (R14: -17.5 ps), with no overflow. The
route (R16) took 49 minutes, beside the top's clock tree, global route and
route, to 0 violations. The final report on the extracted wires::

   final (extracted): slow setup WNS -35.4 ps TNS -388.2 ps, fast setup WNS 148.7 ps,
   slow hold WNS 11.3 ps, fast hold WNS 2.0 ps, cells 48036 (8693.7 um2), utilization 88.4%

R14 had read -58.9 ps (TNS -1,329.8 ps) and R7 -33.8 ps.

ECO stage
---------

Five changes to ``flow/scripts/eco.tcl`` serve both levels:

- The stage reads the project's SDC after the extracted wires, where it
  read the flow's written SDC. That SDC keeps the port budgets' reference
  register of the tree stage, whose clock the route moves: on R14's routed
  slice the stage read hold at SS +15.7 ps (E18), where sign-off, which
  takes the register nearest the mean of the routed tree, read -46.3 ps on
  ``scan_en`` in the shift mode (V18). With the project's SDC the stage
  reads -49.4 ps at SS, -19.1 ps at FF and -29.2 ps at TT on that database
  (scratch run, no round), so a round repairs them.
- Each state, the routed database included, is scored by its worst
  negative setup and hold slack at each corner in ps, one for each pin
  over a slew, capacitance or clock slew limit, and a thousand for each
  routing violation; the stage writes the best state. E18's third round
  had lost the second's gain (-9.1 to -26.0 ps, 41 slew pins at FF).
- With ``ECO_PORT_SKEW`` (the slice: 45 ps), a round gives each register
  on a port path that comes more than that many ps before the mean
  arrival at a corner a clock buffer of its own. On R14's routed slice it
  finds exactly V18's nine ``u_policer.now`` registers, 58.3 to 58.9 ps
  before the mean.
- The stage destroys the database's stored access points before the
  router's pin access (below).
- With ``ECO_ROUTE_REPAIR``, the nets that the route stage's own report
  names lose their wires and are routed again, every other net held,
  before any round. It is off at both levels (see the top's ECO stage).

The router's stop on the top
----------------------------

The top's ECO rounds on R13 stopped the session in the router's
write-back of access points (E17a, E17c), and the eleventh pass took the
decap cells for the cause. Probe PA-R15, on a copy of R15's routed
database with 2 threads, found otherwise:

.. code-block:: text

   run                                                  result
   pin_access                                           Signal 11 in odb::dbITerm::setAccessPoint,
                                                        at u_slice0/cfg_rsp_rdata[30]
   300 BUFx2 sized to BUFx4, stored access points
   destroyed, pin_access                                ran through, 11 min
   the same, only the slices' 1,147 points destroyed   ran through, 12 min
   resize, the 600 changed nets routed with 31,284
   nets held, points destroyed, one iteration          ran through, 2 violations, 2.5 min
   the same with the stored points kept                 "double free or corruption", Signal 6

``remove_fillers`` had already taken out every decap and filler cell
(203,460 instances down to 39,250) in the first run. The router loads the
database's stored access points into its pins and, for the slices' pins,
writes them back through freed memory at the end of its first pass.
Without them it finds its own. A full ECO round of the top was not run in
this pass.

Slice ECO (runs E20, E20b and E20c)
-----------------------------------

E20 ran the stage's three rounds on R16 and kept round 2, by its own timing
on the extracted wires (ps; the last columns count endpoints and pins)::

   state      corner   setup_wns  setup_tns  setup  hold_wns  hold  slew  clock
   6_final    slow         -35.4     -388.2     30      11.3     0     0      -
   round 1    slow          -9.4      -17.3      2      11.3     0     0      -
   round 2    slow          -2.9      -11.9      5      11.1     0     0      -
   round 3    slow         -11.3      -42.4      4      11.1     0     0      -
   round 3    fast         136.2        0.0      0       2.0     0     0      -
   round 3    typical       85.2        0.0      0       9.0     0     0      0

Each round's route rerouted about 30,000 nets beside the 37 to 176 that its
edits changed, and the third lost the second's gain again, which the stage
now survives by keeping round 2. Round 2 missed setup on five of the
policer's age registers (``u_policer.age_low`` and ``age_high`` [45:47],
-1.3 to -2.6 ps on a short sta script with the project's SDC), whose own
outputs keep 560 to 615 ps of setup and whose data keeps 51 to 61 ps of
hold. The slice's ECO now also delays the clock of a register that misses
setup, as the top's does (``ECO_SKEW_CELL``, at most 40 ps after the mean,
only while the register's outputs keep the setup margin and its data the
hold margin). E20b, the same stage with that setting::

   state      corner   setup_wns  setup_tns  setup  hold_wns  hold  slew  clock
   6_final    slow         -35.4     -388.2     30      11.3     0     0      -
   round 1    slow          -2.5       -2.5      1      16.9     0     0      -
   round 2    slow           1.0        0.0      0      16.9     0     0      -
   round 2    fast         149.0        0.0      0      13.1     0     0      -
   round 2    typical      109.6        0.0      0      19.2     0     0      0

Round 1 put 62 clock buffers before the policer's profile and age
registers (``u_policer.s4_profile[9]``: two buffers, -6.5 to +34.5 ps) and
no port register was early. E20b's outputs were lost: a ``make top-eco``,
started after a later change to ``flow/scripts/eco.tcl`` (whose text keys
the slice's ECO too), began the slice's stage again and deleted them, and
the slice's sign-off that had started on them was stopped. E20c is
``make slice-eco slice-eco-views`` run again on the same inputs.
Its table and its summary lines equal E20b's, round by round (round 2 at
+1.0 ps at SS, 30,477 other nets rerouted), so the stage repeats exactly
at 8 threads; E20c is the slice that the sign-off below and the top read.

Slice sign-off (run V20)
------------------------

``signoff run signoff/policy_slice.toml -j 8 --record`` on E20c, beside the
top's checks, 14 minutes::

   PASS  electrical   13 of 13 items passed; slew/func/SS 0 pins over, worst _37977_/C 0.2791 ns
   PASS  slack        36 of 36 items passed; setup/func/SS 0.000986 ns, u_client.s3_policer[0] to
                      u_policer.s4_profile[57]; hold/func/FF 0.013105 ns; hold/shift/SS 0.01694 ns
   PASS  clocks       10 of 10 items passed; port_skew/func/SS/clk 0.043913 ns (at most 0.05555),
                      u_policer.now[26] at 0.3231, mean 0.3671; slew/func/TT 39.395 ps
   PASS  power        total 23.52 mW on the run test=workload, mode func, corner TT
   PASS  ir           drop/VDD 0.46429 % (at most 0.5), 3.25 mV at clkbuf_1_1__f_u_client.clk_s3 (85.752, 54.81)
                      drop/VSS 0.44829 % (at most 0.5), 3.14 mV at clkbuf_1_0__f_u_client.clk_s3 (52.758, 21.6)
   PASS  drc          3 of 3 items passed; the deck ran on 36 of the die's 156 windows
   SIGNOFF PASS policy_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

LVS, routing (no violation), equivalence, bench, gate-level simulation,
coverage and mutants (97% and 95%) pass as well. The slice's three rows
came out of ``signoff/pending``, and the record changed ``runs/signoff.csv``
(setup 0.000986 ns, hold 0.013105 ns, power 23.52 mW). The drop is 0.04
points under the share at VDD, at the client's s3 clock buffers, where
IR-E18's solver had read 0.44% on E18's placement.

.. code-block:: text

   item                          E7 (V14)       E18 (V18)         E20c (V20)
   setup at SS                   +5.2 ps        -26.0 ps          +1.0 ps
   shift hold at SS              met            -46.3 ps          +16.9 ps
   port register skew            met            58.8 ps           43.9 ps
   slew pins over, SS/TT/FF      0              1/13/41           0/0/0
   drop VDD/VSS, full load       0.53/0.56%     0.392/0.438%      0.464/0.448%
                                 (W-E14)

Top: the bridge's command clock
-------------------------------

G15 clocked the bridge's 53 command registers about 400 ps after the mean
of the ``clk`` registers. Their clock gate stands in the west strip, and
most of them beside it, at the strip's north end, but five stand in the
north strip up to x 304 um, beside the slices' configuration pins, and the
tree builder balanced the gate's one subtree to its farthest leaf. The
tree hook (``flow/scripts/top_pre_cts.tcl``) now gives a clock gate a copy,
with the gate's own enables, at the centre of each other region's
registers (four or more), before the regional heads are formed, so that
each region's head clocks its registers through a short subtree. On this
pass's placement it made one copy, for those five registers, at
(293.4, 287.9) um under the centre head. On R15's placement, the tree's
estimates put the 53 command registers between 912 and 968 ps against a
mean of 954 ps with the copy (scratch run T25), and between 909 and
996 ps against 949 ps on R15's own tree.

Top: repairs on the global routes
---------------------------------

G15's slew repair ended with 185 pins over a limit after its three
rounds: repair_design may not size the kit's delay cells or the scan flops,
and most of those nets were hold buffers beside the descriptor ports
driving input buffers 25 um away (``hold18211`` on ``desc_data[494]``,
0.63 ns of slew, 313 ps of delay on R15's worst setup path) and buffers that
legalization had moved out of the crowded west strip into the mouths of the
row channels, 20 to 30 um from their loads. Its hold repair left 437
endpoints, pipe 7's ``t3_result[52]`` at -86.4 ps at FF. The global-route
hook (``flow/scripts/top_pre_global_route.tcl``) now follows the repair
rounds with two steps that the ECO stage already had, each routed at once:

- a BUFx6f beside the driver of each net still over a limit, for its loads
  more than 10 um away;
- up to three HB4xp67 delay cells before each register pin still under the
  hold margin, one for each 34 ps missing, where the pin keeps 40 ps of
  setup after 100 ps a cell.

Scratch run G15b routed R15's placement globally with the clock gate copy
and both steps (4 threads, the eleventh pass's slice views):

.. code-block:: text

   run    setup WNS   setup TNS   hold WNS SS   hold WNS FF   slew pins   cap pins
   G15      -225.7     -2493.5        -69.0         -85.1         173          2
   G15b      -89.0     -1046.1        -41.2         -73.6          21          0

The far-load step buffered 33 drivers and took the pins over a limit from
130 to 39; the hold step found one endpoint that kept the setup it needs.

Top flow (runs G17 and R17)
---------------------------

The top was synthesized (21,272 cells) and placed on the new slice's
placed views, and built from its tree on the slice's global-route views.
The floorplan check on the global placement passed every item, the scan
ports among them (35 of 35 scan inputs reach one scan flop's SI or one
slice's scan input only). The tree hook made one copy of the bridge's
command gate, for its five registers in the north strip, and the tree
(5 minutes) read setup -67.4 ps at SS on placement estimates. The global
route (G17, 16 minutes) ended with no overflow::

   Round 1: repairing 77 nets with 417 pins over a slew or capacitance limit on the global routes
   After round 3: 95 pins over a limit
   Far loads: 25 drivers' far loads buffered
   After the far loads: 42 pins over a limit
   Hold: 0 delay cells before 0 endpoints that the hold repair left
   global_route (global_routing): slow setup WNS -73.7 ps TNS -782.5 ps, fast setup WNS 71.3 ps,
   slow hold WNS 11.0 ps, fast hold WNS 6.0 ps, cells 29764 (4856.8 um2), utilization 72.3%

G15 had read -225.7 ps of setup, -69.0 and -85.1 ps of hold, 173 slew and 2
capacitance pins. The stock hold repair met hold with 205 buffers, so the
delay-cell step found nothing to do. The worst setup endpoints after the
repair are T3's result registers behind the traffic manager's fill inputs
(pipe 0's ``t3_result[60]``, -72.8 ps); the slices' views at global route
put the slices' flops about 50 ps earlier than the eleventh pass's routed
views did, and the tree about 120 ps shorter (the ``clk`` registers'
mean at 767 ps on the tree's estimates, against 891 ps on R15's tree).

The route (R17) took 2 hours 28 minutes at 8 threads beside the slice's
ECO, with 14,075 violations after its first iteration and 30 after its
tenth; its 40 iterations ended with one, an M6 short between
``net15310`` and ``u_slice3``'s outline at (558.5, 94.1) um. The final
report on the extracted wires::

   final (extracted): slow setup WNS -45.2 ps TNS -369.6 ps, fast setup WNS 88.9 ps,
   slow hold WNS 0.1 ps, fast hold WNS -13.8 ps, cells 173208 (46823.8 um2), utilization 96.5%

R15 had read -142.0 ps, -31.2 ps and -58.2 ps there. The routed picture in
the README is R17's.

Top ECO stage (run E21)
-----------------------

``make top-eco`` judged R17 on the ECO'd slice's views, with no round, and
wrote it as ``7_eco`` (3 minutes)::

   state      corner   setup_wns  setup_tns  setup  hold_wns   hold_tns   hold   slew    cap  clock
   6_final    slow         -35.4     -224.5     13      -9.0      -14.4      2     44      0      -
   6_final    fast          96.5        0.0      0     -13.8     -147.8     38     33      0      -
   6_final    typical       50.4        0.0      0      -3.6       -3.6      1     33      0      0

Against V19 on R15 (setup -141.2 ps on 29 endpoints, hold -47.5 ps at FF on
46, 273 slew pins, 2 capacitance pins, 5 clock slew pins), setup, hold and
slew are all nearer closing, and no capacitance or clock slew pin is left.
Setup still misses the -3.9 ps that E14 had reached with two ECO rounds.

Top sign-off checks (run V21p) and the slice's supply pins
-----------------------------------------------------------

``signoff run signoff/policy_mapper.toml --only
slack,clocks,electrical,ir,routing,lvs,power -j 6`` on E21, beside V20,
with the rows of ``signoff/pending`` that described R15::

   OPEN  slack        setup/func/SS -0.035392 ns, tm_fill[16] to pipe[4].u_egress_stage.t3_result[54];
                      13 of 12808 endpoints; hold/func/SS -0.008983 ns (s_axi_araddr[16]);
                      hold/func/FF -0.013829 ns, u_axi_slave.read_address[17] to
                      u_config_bridge.command_address[17], 38 endpoints (the same in the shift mode)
   OPEN  electrical   slew/func/SS 44 pins over, worst place14717/A 0.401 ns; TT and FF 33
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   FAIL  clocks       16 of 17 items passed; the pending row of R15's port skew has nothing under it
   FAIL  ir           drop/VDD 10.685 % (at most 1.9), 74.8 mV at u_slice0 (104.415, 10.761)
                      drop/VSS 11.797 % (at most 1.9), 82.6 mV at u_slice0 (104.415, 10.377)

Port register skew and clock slew pass at every corner. The drop is new,
and its cause lies in the slice: the project's check of the feed points
against the top's floorplan database (``scripts/ir_sources.py --against``)
found 19 M6 to M7 vias per net in ``u_slice0`` where the grid gives 360.
pdngen puts every M6 strap of a net in one pin, and the trim script,
which had to shorten two of its boxes, destroyed that pin and wrote a new
one for each short strap, so this build's slice abstract carries one
105 um strap per net as its supply pin, and the top's grid, built on that
abstract from its floorplan on, lands only there. The slice itself is
intact: its grid is whole, and its own sign-off feeds the M6 straps at the
landings that the grid gives. The script now writes the pin again with all
its boxes (on the slice's tapcell database: one pin of 9 boxes per net,
two of them ending at x 105 um). R16, E20c, R17 and E21 were built before
that fix, so both levels need a rebuild from the slice's floorplan, and
the top's drop is measured again then. The routing check found the
short that R17's route had left::

   FAIL  routing      fail rules/Short/M6: 1, inst:u_slice3 and net15310 at 558.547 94.096 um
   SIGNOFF FAIL policy_mapper (not signed off): 2 passed; failed: routing, ir, clocks;
         open: slack, electrical

Routing, IR and clocks failed against rows of ``signoff/pending`` that
still described R15; the rows now give R17's routing short and drop, and
the clock row is out.

Not run in this pass
--------------------

- The top's full sign-off run on R17 (DRC, bench, mutants, gate-level
  simulation, equivalence and the rest beside V21p's checks); it takes
  about an hour and a quarter. The top's rows of ``signoff/pending`` give
  V21p's figures, and the top's last full sign-off, V19, was on R15.
- An ECO round on the top. The stage destroys the stored access points
  now, which let pin_access and a one-iteration route through on a copy
  of R15, but no full round has run.
- The route repair (``ECO_ROUTE_REPAIR``) as a stage: a scratch run of it
  on R17 (E21r, 6 threads beside the slice's ECO) was stopped after 57
  minutes at 80% of its first iteration over the whole die, with 2
  violations; it is off in the top's configuration.
- The workload reports on R17 over E20c, the scan shift, flat timing,
  the cells report and the hand-off.
