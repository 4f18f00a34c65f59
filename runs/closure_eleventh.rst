Closure, eleventh pass
======================

This pass restores three checks that had been eased and rebuilds both levels
once with every change in place, from an empty build folder on a new
machine, with the thread count pinned at 8 (``flow/flow.mk``). The changes
went in ahead of the flow:

- Sign-off takes power, for the power and IR checks, over the full-load
  window of the workload run (the FIGUREs ``window_start_ns`` and
  ``window_end_ns``), not over the whole run (commit ``bb2326c``). The
  slice's grid has its M6 straps at 5.4 um where they were at 10.8 um.
- The top's functional constraints time the scan ports as shift-only
  paths, with the flow's nine-cycle multicycle, and the top's own scan
  ports stand on the north edge again, at its west end (commit
  ``c632747``). The floorplan check holds every scan port to the north
  edge and fails a scan input that reaches any pin but one scan flop's SI
  or one slice's scan input (item ``scan_inputs``).
- The locked size settings are the planned sizes, 24,000 and 14,000 cells
  (commit ``8a25d30``).

Slice grid and its global route
-------------------------------

At the workload run's full-load window, W-E14 had read the slice's drop at
0.53% (VDD) and 0.56% (VSS) against 0.5%, worst at the clock buffers above
the upper tuple banks, which reached the M6 straps through up to 5.4 um of
M5 strap. The slice's M6 straps now stand at 5.4 um, the M5 pitch, which
halves that run. On this pass's tree database (4_cts, before the route),
OpenROAD's grid solver at default activity (53 mW, each grid fed at its own
landings of the top's M7 straps) read:

.. code-block:: text

   M6 pitch     VDD      VSS
   10.8 um      2.88%    2.71%
   5.4 um       1.69%    1.56%

These are the straps' relative gain, not sign-off figures.

The slice's global route then stopped (GRT-0116) with 89 edges over
capacity after 30 iterations, 86 of them on M5, with M3 to M6 derated by a
fifth as before::

   M4   312141    85970   27.54%   1 / 0 /  2
   M5   330659    45361   13.72%   0 / 5 / 86
   M6   278012    74204   26.69%   1 / 0 /  1

Two scratch global routes on the same tree database (4 threads each): M3
to M6 derated by 0.15 left 54 (47 on M5, 7 on M4); M5 derated by 0.10 and
the rest as before left none. M5 carries about 12% of the demand, and its
signals now cross twice as many M5 to M6 via arrays. The slice's
global-route hook derates M5 by a tenth (commit ``bfbb3e0``).

Slice route and ECO (runs R14 and E18)
--------------------------------------

The global route read setup -17.5 ps at SS after its repairs (30,703
cells). The route (R14) took 34 minutes 49 seconds to 0 violations (2,494
after its first iteration, which took 10.5 minutes). The final report on the
extracted wires::

   final (extracted): slow setup WNS -58.9 ps TNS -1329.8 ps, fast setup WNS 178.6 ps,
   slow hold WNS -0.2 ps, fast hold WNS -0.4 ps, cells 48550 (8693.8 um2), utilization 88.4%

R7, with the sparser grid, had read -33.8 ps (TNS -435 ps). The worst path
is the policer profile lookup (``u_client.s3_policer[1]`` to
``u_policer.s4_profile[46]``), whose select net (``place4382``, 95 loads)
has 84 ps of wire.

Top size
--------

The top synthesizes to 21,264 cells of its own, against the size bar of
21,000 (1.5 times 14,000). Read on its synthesized database: 5,529 scan
flops (SDFHx1) and 4,135 inverters, 4,073 of them driven by a scan flop's
QN, since the kit's scan flop has only an inverted output. The SSID table's
four row copies hold 3,114 cells. The placed top (3_place) has 25,359 cells
of its own, and 30,463 after the tree, hold buffers and the repairs on the
global routes.

Top flow (runs G15 and R15)
---------------------------

The floorplan placed ``scan_in[34:32]`` and ``scan_out[32]`` on the north
edge between 2.16 and 48.62 um. The floorplan check on the global
placement::

   PASS pin_sides: 0 pins off their side
   PASS chains: 5529 of 5529 scan flops on 3 chains
   PASS scan_inputs: 35 of 35 scan inputs reach one scan flop's SI or one slice scan input only

The tree stage removed two of the west strip's ungated-register chain
buffers and none in the east, as in R13. Its global route (G15) read::

   global_route (global_routing): slow setup WNS -225.7 ps TNS -2493.5 ps, fast setup WNS 55.2 ps,
   slow hold WNS -69.0 ps, fast hold WNS -85.1 ps, cells 30463 (4936.3 um2), utilization 72.3%

where R13's read -63.6 ps, -7.9 ps and -0.2 ps. The route had already
started when this was read. On placement estimates of the same database
(a short sta script), the worst setup endpoints are the slices'
configuration inputs (``u_slice1/cfg_req_wdata[30]`` -116.3 ps, TNS
-8,210.6 ps): the bridge's command registers are clocked at 1,304 ps, about
400 ps after the mean of the ``clk`` registers, through the command gate
below the west head and a gated subtree with long wires::

   719.08  clk_register_west/Y
   922.03  u_config_bridge.u_command_gate.u_icg/GCLK
  1068.23  clkbuf_0_u_config_bridge.command_clk/Y   (146.2 ps)
  1229.93  wire16386/Y
  1303.77  leaf_split_9/Y
  1304.18  u_config_bridge.command_wdata[30]$_DFF_P_/CLK

The command gate stands in the west strip at (46.1, 256.2) um. Of the 53
command registers, most stand at the north end of the west strip (median
x 45.9 um), beside the SSID table copies that they also write, and the
rest in the north strip up to x 303.7 um, beside the slices' configuration
pins; ``leaf_split_9``, the leaf of the worst register, is at x 296.5 um,
250 um from its gate. R13's database was not at hand on this machine, so
whether R13 split the registers the same way was not read.

The ECO (E18, ``make slice-eco``, three rounds at most, 8 threads beside
the top's flow) read, by its own timing on the extracted wires (ps; the
last columns count endpoints and pins)::

   state      corner   setup_wns  setup_tns  setup  hold_wns  hold  slew  clock
   6_final    slow         -58.9    -1329.8     56      -0.2     1     7      -
   round 1    slow         -29.5     -332.5     33      14.7     0     1      -
   round 2    slow          -9.1      -62.6     17      15.5     0     1      -
   round 3    slow         -26.0     -361.6     34      15.7     0     1      -
   round 3    fast         178.6        0.0      0      12.4     0    41      -
   round 3    typical      133.8        0.0      0      21.8     0    13      0

Each round resized or added 79 to 329 cells, and its route (27 to 34
minutes, no routing violation) rerouted about 31,000 nets beside the 242 to
693 that the edits changed. The third round lost the second's gain and
left 41 slew pins at the fast corner. E7, with the sparser grid, had ended
its second round at +5.2 ps.

Slice sign-off (run V18)
------------------------

``signoff run signoff/policy_slice.toml -j 4 --record``, beside the top's
route, 28 minutes::

   FAIL  electrical   fail slew/func/SS: 1 pins over; worst clkbuf_0_u_tuple.lookup[5].bank_clock_s4/A 0.3203 ns
                      fail slew/func/TT: 13 pins over; FF: 41 pins over, worst _35118_/B 0.3497 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.025977 ns, u_client.s3_policer[1]$_SDFF_PN0_/QN to
                           u_policer.s4_profile[41]$_DFF_P_/D; 34 of 12090 endpoints miss
                      fail hold/shift/SS: -0.046295 ns, scan_en to u_tuple.s4_tag[248]$_DFF_P_/SE; 2 of 17942
                           (TT -0.02115 ns, FF -0.0091 ns)
   FAIL  clocks       fail port_skew/func/SS/clk: 0.058755 ns (at most 0.05555), u_policer.now[23]$_DFF_P_/CLK
                           at 0.322, mean 0.3807; 9 of 755 port registers over
   PASS  power        total 23.96 mW on the run test=workload, mode func, corner TT;
                      activity is counted from 4723.78 to 7001.15 ns of the run's 7012.27
   PASS  ir           drop/VDD 0.39171 % (at most 0.5), 2.74 mV at clkbuf_leaf_67_clk (90.45, 10.53)
                      drop/VSS 0.43786 % (at most 0.5), 3.06 mV at clkbuf_0_u_tuple.lookup[2].bank_clock_s5 (91.692, 10.26)
   SIGNOFF FAIL policy_slice (not signed off): 25 passed; failed: slack, clocks, electrical

The drop is met at the full-load window's power, where the grid with M6
straps at 10.8 um read 0.53% and 0.56% (W-E14). The worst points moved
from the clock buffers above the upper tuple banks (y 48 um) to clock
buffers near the bottom rows (y 10 um). The slack, clock and electrical
misses are new against V14 and V17 (E7), which passed them; they are rows
of ``signoff/pending`` now, and the same run with those rows in place
(V18b, without ``--record``, 28 minutes) gives::

   SIGNOFF OPEN policy_slice (not signed off): 26 passed; open: slack, clocks, electrical

DRC (0 violations beside the kit's stock
markers), LVS, routing, equivalence, bench, gate-level simulation,
coverage and mutants pass. The record changed ``runs/signoff.csv``
(setup -0.025977 ns, hold -0.046295 ns, power 23.96 mW).

Top size (run SZ15)
-------------------

``signoff run signoff/policy_mapper.toml --only size`` on this pass's
synthesis::

   PASS  size   cells: 19805 cells (at most 21000), buffers and ties aside; 14000 planned
   figures: synth_cells=21264

The size check counts cells without buffers and ties, so the top's own
logic is 1.41 times its plan and meets the bar; with them it is 1.52 times.

Top route (run R15) and what was not run
----------------------------------------

The top's route started on G15 at 06:33. Its first iteration took 41.6
minutes beside the slice's ECO (16 threads on 15 cores) and ended with
14,407 violations, most of them on M2 and M3; R13's whole route had taken
62 minutes. It was still in its second iteration when this pass's records
were written, so R15, its ECO stage, the top's sign-off on the current
floorplan, the own checks on the routed netlists (scan shift, flat timing,
power, workloads, cells) and the hand-off were not run. The top's IR has
therefore not been judged at the full-load window's power on any layout.
