Closure, sixth pass
===================

This pass started on the build folder of the fifth pass (slice R7 with its
ECO E7 and sign-off V13, unchanged; top T21, the committed flow of the fifth
pass, to its tree). Scratch runs (X5 to X8) ran the top's scripts of the
moment in folders of their own at 4 threads (8 for global routing); figures
at the tree stage are on placement estimates (clock wires as M5, signal
wires as M2), from the flow's stage summary or from a session with the same
estimates where a path is quoted.

Global route of T21
-------------------

``make top-grt`` on T21's tree routed with no overflow in 949 s (15 min 48 s
of the router; 809,875 um of wire, M2 at 30.8% of its resources and no
layer above 16.3%). The repair on the global routes then found 391 nets
over a slew or capacitance limit and began to repair them. A stack sample
of the process showed it in the router's maze search, called from the
resizer's parasitics update for each buffer it inserts (the global router
reroutes each new net and rips up and reroutes the nets near any gcell
over capacity). It had repaired 50 of the 391 nets in about 8 minutes when
it was stopped, since its tree was already superseded (below).

Detailed placement failure of T20
---------------------------------

T20's failed database (``3_5_place_dp-failed.odb``) was read again. The one
cell the legalizer refused, ``wire14641`` (BUFx16f), stood at
(332.4, 19.1) um, 25 um inside ``u_slice1``; the legalizer searches 500
sites and 100 rows (27 um) around a cell, and the channels in that reach
were full. The resizer places the buffers of a long net along its line,
which may cross a slice: T21's resized database had 1,840 cells over a
slice, most of them within the legalizer's reach. A hook before detailed
placement (``top_pre_detail_place.tcl``) now moves each cell over a slice
(and its halo) to the nearest point outside it in the core; on T20's failed
database the legalizer then placed every cell, with 5.1 um of largest
displacement. With that hook, the east-strip rule and the held root gates
of the fifth pass (X4, T20) come back into the flow.

East-strip rule and held root gates again (run X5)
--------------------------------------------------

X5 ran T20's scripts and the new hook from T21's floorplan::

   Moved 1814 cells from over a slice to its edge, the farthest by 45.62 um
   cts (placement): slow setup WNS -104.8 ps TNS -1448.8 ps, fast setup WNS 125.6 ps,
      slow hold WNS -42.4 ps, fast hold WNS -34.5 ps, cells 29142 (4730.2 um2)

The drop marks met setup (pipe 5's ``t3_result[60]`` at +45.1 ps, against
-151.0 ps in X1), but missed hold at FF by 12 to 40 ps. The worst setup was
now the root gates' enables (-104.8 ps at gate 1), all from the core reset
register::

   u_reset_control.core_reset_n$_DFF_P_/CLK                        912.34
   ... _21303_ (INVx11), 5 placement and wire buffers
   _34031_/Y (NAND2x2)                                             1477.69
   u_root_gate_control.gate[1].u_root_gate.u_icg/CLK (required)    1372.88   slack -104.81

The root gates stand about 550 ps ahead of the top's registers in the tree,
and the reset register, free, stood in the west strip with most of its
loads.

A reset register for the root gates (runs X6, X7)
-------------------------------------------------

The RTL now gives the root gates' reset term a register of its own,
``gate_reset`` in ``reset_control``, loaded from ``rst_n`` at the same edge
as ``core_reset_n`` (so the gates still open in the first cycle of a core
reset), and held at the active-high level so that synthesis does not merge
it with ``core_reset_n``. The flow holds it at the centre of the eight
gates, in the channel between the columns. The top's bench passes 15 of 15
items, coverage 3 of 3, and 28 of 30 mutants and 20 of 20 control mutants
are caught, the same two survivors as before (``signoff run --only
lock,design,bench`` and ``--only lock,design,coverage,mutants``).

X6 (synthesis to the tree) met the gates' enables, but the path from the
slice's ``busy`` output to gate 7's enable register missed by 182.8 ps: the
drain counter and wake logic stood in the west strip with the T1 and T2
valid registers, so the path crossed the die and back, the last wire
unbuffered (963 ps of slew on the estimate). X7 holds each gate's five
drain registers beside the gate as well (57 cells held in all)::

   Moved 1876 cells from over a slice to its edge, the farthest by 53.64 um
   cts (placement): slow setup WNS -92.6 ps TNS -562.3 ps, fast setup WNS 87.5 ps,
      slow hold WNS -4.2 ps, fast hold WNS -8.9 ps, cells 29187 (4780.9 um2)

The gates' enables now read -11.1 ps at worst; 2,093 hold cells (7.2%).
The worst setup endpoints are the drop marks again (-99.5 ps at pipe 0),
the bridge's collection of read data (-47.6 ps) and three slices' reset
inputs (-42.1 ps at ``u_slice1/rst_n``).

The drop marks (runs X7, X8)
----------------------------

In X7 pipe 0's drop-mark cone stood within 40 um of its register, so the
miss is not placement: from the input buffer of ``tm_fill[0]`` the path is
an OR2, three majority gates of the compare's ripple and an AND4, about
200 ps of logic against the 215 ps that the port budget leaves (65% of the
period outside, 5% derates and the register's setup)::

   tm_fill[0]                          1642.3
   input921/A   (585.5, 109.1) BUFx2   1692.8
   _33158_      (573.7,  98.0) OR2x2   1754.2
   _33159_ to _33161_         MAJx2    1858.2
   _33162_      (560.6,  74.8) AND4x1  1909.6
   place11949   (555.2,  71.3) BUFx2   1949.5
   t3_result[60]/D                     1957.4   required 1857.85, slack -99.5

X8 tried a select in place of the compare (the outcome for each of the 16
fill levels from the threshold register and the slice's color, selected by
``tm_fill``). It added about 2,000 cells (31,176 after the tree), and the
whole top came out worse (setup -256.8 ps, hold -66.4 ps at FF, 2,613 hold
cells); it was taken back, and the compare stays as it was.

T22: X7's tree in the build folder, global route without repair
----------------------------------------------------------------

X6's synthesis and floorplan and X7's placement and tree (the scripts of
commit ``6ff5f10``, run at 4 threads) were copied into the build folder and
its stage stamps set, instead of rerunning those stages at 8 threads; runs
of these stages have repeated exactly across thread counts (X1 and T21).
The global route's repair was switched off for T22 (commit ``6b05118``),
since at about six nets a minute it would have taken most of an hour. The
project's clock report on the tree::

   clk registers          5404  slow  805.9  855.9  907.2 101.2  fast  537.1  570.2  603.6  66.6
   axi_clk registers       125  slow  836.5  860.4  885.5  49.0  fast  479.4  497.2  522.5  43.1
   T1 (descriptor port)    776  slow  821.1  856.2  894.2  73.1  fast  549.0  571.7  602.1  53.1
   T3 (result port)        488  slow  866.6  873.5  879.8  13.2  fast  569.0  572.5  577.0   8.0

``make top-grt`` routed with no overflow (1,028 s) and read::

   global_route (global_routing): slow setup WNS -655.4 ps TNS -43814.5 ps, fast setup WNS -110.9 ps,
      slow hold WNS -3.9 ps, fast hold WNS -105.7 ps, cells 29187 (4780.9 um2)
   Global routes: 1441 pins over the max_slew limit
   Global routes: 58 pins over the max_capacitance limit

against 2 pins over the slew limit on the tree stage's placement estimates.
The worst path ran from ``desc_data[330]`` through a hold delay cell into a
net of 43.5 fF (1,046 ps of slew) to the port's input buffer.

T23: repairs on the global routes on placement estimates
--------------------------------------------------------

The repairs on the global routes now begin an incremental route, switch the
resizer's parasitics to placement estimates for the nets they change (every
other net keeps its global route's parasitics, as in the routed ECO stage),
legalize, and route the changed nets once at the end. T23 (``make
top-grt`` on T22's tree)::

   Repairing 397 nets over a slew or capacitance limit on the global routes, 28991 nets held
   After the repair: 831 pins over a limit
   repair_timing: 217 resized, 82 buffers, 382 hold buffers (945 hold endpoints), 35 s
   global_route (global_routing): slow setup WNS -512.1 ps TNS -9605.3 ps, fast setup WNS -158.1 ps,
      slow hold WNS 22.9 ps, fast hold WNS 0.8 ps, cells 30498 (4928.2 um2)
   Global routes: 753 pins over the max_slew limit
   Global routes: 0 pins over the max_capacitance limit

Both repairs took about a minute, against 8,230 s and 1,922 s in T13-R.
Hold is met on the global routes, but the changed nets, routed again, again
missed slew. The worst path, from ``desc_data[548]``, ran through a hold
buffer at (34.2, 153.4) um into a net whose global route was 524 um long
to the port's input buffer at (68.2, 144.5) um, in the row channel below
``u_slice4``. A count over T23's global routes found 390 nets routed over
three times their pins' span and over 150 um: 280 of them joined a
west-strip cell to one in a row channel, 99 lay in the west strip, 11
joined a row channel and a slice. The row channels' mouths at the west
strip are full, so such nets detour over the slices on M7.

A test on the platform's ``gcd`` showed that a timing repair that removes a
buffer after such an incremental route stops with ``GRT-0013`` (a net
missing from the router's structures); the stage's timing repair now runs
with ``-skip_buffer_removal``. Detailed routing was not started on T22 or
T23 (setup -512 ps on the global routes).

Array cells whose pins lie in an edge strip (run X9)
----------------------------------------------------

The hook before legalization now also moves each cell in the array (over a
slice or in a channel) whose pins lie, on average, in an edge strip to that
strip's edge at its own height. On T23's resized database it moved 670
cells to a strip and 1,594 from over a slice to its edge, and the
legalizer placed them all (largest displacement 5.1 um).

X9 ran the scripts of commit ``d9589e6`` from T22's global placement
through its global route (8 threads)::

   Moved 670 array cells to the edge strip of their pins and 1594 cells from over a slice
      to its edge, the farthest by 55.14 um
   cts (placement): slow setup WNS -54.1 ps TNS -425.9 ps, fast setup WNS 113.3 ps,
      slow hold WNS -5.7 ps, fast hold WNS -13.7 ps, cells 28900 (4742.3 um2)
   Repairing 162 nets over a slew or capacitance limit on the global routes, 28954 nets held
   After the repair: 144 pins over a limit
   repair_timing: setup -110.7 ps left at pipe 6's drop mark; 838 hold buffers; 15 s
   global_route (global_routing): slow setup WNS -193.4 ps TNS -1805.6 ps, fast setup WNS 51.5 ps,
      slow hold WNS 10.5 ps, fast hold WNS 6.0 ps, cells 29864 (4844.2 um2)
   Global routes: 130 pins over the max_slew limit
   Global routes: 0 pins over the max_capacitance limit

The global route had no overflow and took 721 s. Against T23 the setup
TNS fell from -9,605 to -1,806 ps and the pins over the slew limit from 753
to 130. After the tree the worst endpoints were the bridge's collection of
read data (-54.6 ps), the drop marks (-35.3 ps) and three slices' reset
inputs (-34.8 ps); on the global routes the worst path was pipe 5's T2
descriptor bit 18 to ``u_slice5`` (east column), whose register output
drove 34 fF at 443 ps of slew. The clock report of the tree (ps)::

   clk registers          5404  slow  772.2  822.3  882.3 110.1  fast  517.3  549.1  602.2  84.9
   axi_clk registers       125  slow  803.5  827.4  852.6  49.1  fast  462.3  480.1  505.4  43.1
   T1 (descriptor port)    776  slow  772.2  812.3  868.3  96.1  fast  519.2  544.2  586.4  67.3
   T3 (result port)        488  slow  833.8  841.2  856.6  22.8  fast  546.5  553.3  562.2  15.7

Hold cells: 1,866 after the tree and 838 more on the global routes, about
2,700 in all (9% of the cells), against the closure target of 5%.

The drop marks cannot meet setup and hold at once with this tree: pipe 0's
``t3_result[54]`` read -35.3 ps of setup at SS and -17.6 ps of hold at FF
on the same input path after the tree, so no delay on the path closes both.
The T3 registers sit 19 ps after the clk registers' mean at SS and 4 ps
after it at FF. A faster compare, or a T3 clock that comes earlier at FF
only, is still needed (fifth pass); X8's select was not it.

Rounds of slew repair on the global routes (run X10)
----------------------------------------------------

A changed net is routed again after the repair, and a new piece that takes
a long way round is over the limit again. X10 reran X9's global route with
the repair repeated on the new routes while the count of pins over a limit
fell, at most three times::

   Round 1: repairing 162 nets with 488 pins over a slew or capacitance limit
   Round 2: repairing 51 nets with 144 pins ...     After round 2: 118 pins over a limit
   Round 3: repairing 42 nets with 118 pins ...     After round 3: 116 pins over a limit
   global_route (global_routing): slow setup WNS -158.6 ps TNS -1672.4 ps, fast setup WNS 51.5 ps,
      slow hold WNS 10.5 ps, fast hold WNS 6.0 ps, cells 29865 (4844.3 um2)
   Global routes: 117 pins over the max_slew limit

The rounds gained 35 ps of setup and 13 slew pins on X9; about 116 pins
stay over the limit, which the repair, timing its new pieces on placement
estimates, does not see.

Routed top R8 (X9 in the build folder)
--------------------------------------

X9's databases from ``3_4_place_resized`` to ``5_1_grt`` (commit
``d9589e6``, the slew repair in one round) were copied into the build folder
and its stamps set; ``make top-final`` (8 threads) then routed and finished
the top. Detailed routing took 5,738 s (96 minutes, 31 GB at its peak) and
ended after 64 rounds with one violation (M4 spacing between ``u_slice4``
and ``net478`` at the slice's west edge, (48.35, 156.73) um). The flow's
final report on the extracted wires::

   final (extracted): slow setup WNS -130.1 ps TNS -1881.2 ps, fast setup WNS 31.4 ps,
      slow hold WNS 8.8 ps, fast hold WNS -44.1 ps

The top's ECO stage was not run on R8 in this pass (its input keys changed
with commit ``e6c904e``, and there was no time for the routes again).

Sign-off on R8 before its ECO (run S-R8)
----------------------------------------

``signoff run`` with the top's configuration pointed at ``6_final`` instead
of ``7_eco``, ``--only routing,antenna,power,ir,slack,clocks,electrical``
(a partial run, no sign-off; DRC, LVS and the function checks were not
run)::

   N/A   antenna      the kit has no antenna rules
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 173 pins over; worst wire18301/A 0.6553 ns (at most 0.32), input481/A 0.6466 ns
   FAIL  slack        21 of 30 items passed
         fail setup/func/SS: -0.28928 ns, scan_in[33] to pipe[1].u_ingress_stage.t2_desc[69]$_DFF_P_/SI;
              24 of 12807 endpoints miss, by 2.091 ns in all
         fail hold/func/FF: -0.044118 ns, u_axi_slave.write_data[1]$_DFF_P_/QN to
              u_config_bridge.command_wdata[1]$_DFF_P_/D; 160 of 12807 endpoints miss, by 1.14 ns in all
         fail output_hold/func/FF: -0.027864 ns, pipe[1].u_egress_stage.t3_result[29]$_DFF_P_/QN to
              tm_result[93]; 124 of 570 endpoints miss
   PASS  power        4 of 4 items passed (147.71 mW, SRAMs at their specified figure)
   FAIL  clocks       11 of 16 items passed
         fail port_skew/func/SS/clk: 0.11388 ns (at most 0.05555), pipe[6].u_egress_stage.t3_result[55]$_DFF_P_/CLK
              at 0.772, mean 0.8859; 499 of 1277 port registers over
         fail slew/func/TT: 113.3 ps (at most 60), u_config_bridge.command_wdata[2]$_DFF_P_/CLK; 36 of 5529 pins over
   PASS  ir           2 of 2 items passed
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 1, inst:u_slice4 and net478 at 48.353 156.732 um

The static drop at full load (SRAMs at their specified power, an estimate)
is 1.55% (10.9 mV) on VDD and 1.34% (9.4 mV) on VSS, both within the
top's 1.9%. With the slice's 0.489% (V13), the two levels add up to
(1.55 + 0.489) x 1.25 = 2.55% at 1.25 times full load, within the 3% of the
specification (V7 on R3: 2.09% on VSS and 3.22% for the sum).

Against V7 (R3): setup -955.1 -> -289.3 ps, with 24 endpoints missing (the
worst a scan input into a T2 register's scan input, then the drop marks
and the T2 descriptor bits into the east column's slices, -110 to -119 ps);
hold -300.1 (SS) and -244.7 (FF) -> met at SS and -44.1 ps at FF; slew pins
2,299 -> 173; capacitance pins 63 -> 0; port register skew 177 -> 114 ps;
routing violations 4 -> 1. The shift mode meets setup at every corner.

State at the end of this pass
-----------------------------

- Slice: unchanged, SIGNOFF PASS (V13).
- Top: routed (R8) on commit ``d9589e6``; partial sign-off S-R8 above; the
  top's ECO and a full sign-off run remain. The flow now repeats the slew
  repair on the global routes (X10, commit ``e6c904e``), which R8 predates.
- Open for the top, from S-R8: the scan inputs' paths to the T1 and T2
  registers (scan_in[32], [33]), the drop marks (setup and hold on one
  path), the T2 descriptor bits into the east column's slices, the slices'
  reset inputs, hold at FF into the bridge (160 endpoints) and at the
  tm_result ports, 173 slew pins, port register skew (114 ps against
  55.6 ps), 36 register clock pins over 60 ps at TT, one M4 spacing at
  ``u_slice4``'s west edge, and hold cells at about 9% of the cells.
