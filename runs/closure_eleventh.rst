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

Top route, final and ECO stage (runs R15 and E19)
-------------------------------------------------

The top's route started on G15 at 06:33 and ended its 40 iterations at
09:18 with 0 violations (2 hours 39 minutes, 8 threads, peak 29.2 GB). Its
first iteration took 41.6 minutes beside the slice's ECO (16 threads on 15
cores) and ended with 14,407 violations, most of them on M2 and M3; by the
fourth they were 35, all on M3, and R13's whole route had taken 62
minutes. The final report on the extracted wires::

   final (extracted): slow setup WNS -142.0 ps TNS -1633.2 ps, fast setup WNS 68.3 ps,
   slow hold WNS -31.2 ps, fast hold WNS -58.2 ps, cells 173749 (46820.8 um2), utilization 96.5%

The ECO stage (E19, no round) judged R15 and wrote it as ``7_eco``::

   state      corner   setup_wns  setup_tns  setup  hold_wns   hold_tns   hold   slew    cap  clock
   6_final    slow        -142.0    -1633.2     29     -10.1      -15.5      2    273      2      -
   6_final    fast          68.3        0.0      0     -47.5     -298.2     58    173      2      -
   6_final    typical       19.1        0.0      0     -29.8      -48.0      3    176      2      5

The routed picture in the README is R15's.

Top sign-off (run V19)
----------------------

``signoff run signoff/policy_mapper.toml -j 8 --record`` on E19, beside the
workload reports, with the rows of ``signoff/pending`` that still described
E14::

   FAIL  electrical   fail slew/func/SS: 273 pins over; worst _27342_/B 1.08 ns (at most 0.32); TT 176, FF 173
                      fail capacitance/func/SS: 2 pins over; worst hold18627/Y 26.11 fF (at most 23.04)
   FAIL  slack        fail setup/func/SS: -0.14118 ns, desc_data[494] to pipe[5].u_ingress_stage.t1_desc[14];
                           29 of 12807 endpoints miss
                      fail hold/func/SS -0.010051 ns, TT -0.029793 ns, FF -0.047492 ns: u_slice7/result[52] to
                           pipe[7].u_egress_stage.t3_result[52]; 2, 3 and 46 of 12807 endpoints
                      fail output_hold/func/FF: -0.002274 ns, t3_result[18] to tm_result[82]; 8 of 570
   FAIL  clocks       fail port_skew/func/SS/clk: 0.059745 ns (at most 0.05555), u_reset_control.gate_reset at
                           0.8809, mean 0.9406; 64 of 1277 port registers over (TT 0.0642, FF 0.0649)
                      fail slew/func/TT: 91.111 ps (at most 60), u_config_bridge.command_wdata[2]; 5 of 5529 pins
   FAIL  routing      fail pending/rules/Lef58SpacingEndOfLine/M6, Metal_Spacing/M6, Short/M6: nothing fails
                           under the pending row: remove the row
   FAIL  ir           fail drop/VSS: 1.9051 % (at most 1.9), 13.3 mV at clkbuf_0_pipe[2].u_ingress_stage.t1_clk
                           (21.438, 117.72); activity is counted from 4723.78 to 7001.15 ns of the run's 7012.27
   PASS  drc          3 of 3 items passed, 4517 s; the deck ran on 360 of the die's 1800 windows;
                      216603 markers lie in 18 rules that stock blocks break too, and are not judged
   FAIL  levels       fail policy_slice: build/signoff/policy_slice/report.json says FAIL
   SIGNOFF FAIL policy_mapper (not signed off): 23 passed; failed: routing, ir, levels;
         open: slack, clocks, electrical

R15 routed clean, so the three M6 rows of E14 came out; the slack,
electrical and clock rows were rewritten for R15, and the VSS drop, 0.005
points over the share at the full-load window, is a row of its own. Levels read V18's report (FAIL); V18b is OPEN, which
leaves the top open as well, so levels has a row too. The
scan ports' multicycle matched paths in the functional mode (exceptions
pass), and no scan port path is among the misses.

Workload reports (run W-R15)
----------------------------

``make workload-summary`` on R15 (``7_eco``) over E18, beside V19::

   level          case               power mW         VDD drop         VSS drop
   policy_mapper  full load           208.235   1.63%  11.40 mV   1.71%  12.00 mV
   policy_mapper  1.25 x full load    260.293   2.04%  14.30 mV   2.13%  14.90 mV
   policy_slice   full load            23.632   0.39%   2.70 mV   0.43%   3.03 mV
   policy_slice   1.25 x full load     29.540   0.48%   3.37 mV   0.54%   3.79 mV

   PASS VDD sum of the levels at 1.25 x full load 2.52%, limit 3%
   PASS VSS sum of the levels at 1.25 x full load 2.67%, limit 3%
   PASS idle/full standard-cell power 3.8%, limit 15%
   PASS partial/full standard-cell power 27.5%, limit 38%

The project's solver reads the top's VSS drop at 1.71%, where sign-off's
reads 1.905%; both are estimates with the SRAMs at their specified power.
The sum at 1.25 times full load keeps 0.33 points (VSS) of the 3%, where
W-E14 kept 0.08. Scan shift, flat timing and the cells report were not run
on R15 over E18, and the hand-off was not built.
