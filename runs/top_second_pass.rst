Top second pass
===============

This pass rebuilt the top from synthesis with the fixes that the first
sign-off runs (V2, V3) asked for, and signed both levels off again. The
slice's layout (R1) is unchanged; its abstract and its sign-off views are
new.

Slice abstract and IR feed
--------------------------

V3 read 17.4% of static drop at the top, all of it inside the slices. The
IR solver takes a block's current in at the middle of each supply shape, and
the slice's LEF gave each M6 strap whole, so each slice's 43 mW entered at
six points (``ir/VDD.current.csv`` of V3 has 14 mA going into the node at
x = 433.44 um on each strap of ``u_slice1``). The abstract now gives each
strap as 5.4 um pieces, half the top's M7 pitch. On the V3 layout, with the
slice master's pins cut the same way in a scratch copy and the same power
(358 mW), the drop read 3.18% instead of 17.4%.

The same abstract now obstructs the whole outline on every layer. The
routed view's obstructions had started 31 nm above the slice's south edge,
and the placed view's 2.1 um above it, which is where V3's LVS short (a via
stack of ``net11734`` 0.5 um inside ``u_slice2``) and its M4 spacing marker
beside ``u_slice6`` came from. The top now runs on the routed views from
synthesis on, so every stage and sign-off read one LEF.

SRAM power (run V6)
-------------------

Sign-off adds the specification's SRAM figures (``power.macro_mw`` of the
limits) to what the SRAM Liberty views state, 2.42 mW for a 128x64 and
4.71 mW for a 1R1W 128x64 at the workload's activity, so each SRAM counted
2.4 to 3.4 times its figure and the slice read 43.4 mW. ``make sram-views``
writes the kit's three views without their power groups, and the slice's
sign-off reads those. V6 (the slice's full run, R1 layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - V2
     - V6
   * - Slice power
     - 43.39 mW
     - 17.06 mW
   * - IR drop VDD
     - 2.04% at ``tuple_bank[3]``
     - 1.05% at ``clkbuf_3_4__f_clk``
   * - IR drop VSS
     - 2.04%
     - 0.83%

The slice still misses its 0.5%. The worst point is now a clock buffer in
the row beside the east side of the third tuple bank column, whose rails
reach the grid at an M5 strap 4.5 um away. Everything else of V6 equals V2:
setup -32.8 ps, hold -18.4 ps, 3 slew pins, 7 clock pins, 3 M4 spacing
markers. The power moved, so V6 was run with ``--record``, and
``runs/signoff.csv`` holds its figures.

Edge-strip fences (run T4)
--------------------------

In V3 the placer had strung the T1 flops of pipe 3, an east-column pipe,
from x = 16 to 302 um, with their clock gate in the centre channel at
x = 290 um. That gate's subtree ended 340 ps after the mean register
arrival (``pipe[3].u_ingress_stage.t1_desc[2]`` at 1.05 ns against a mean
of 0.82 ns), which alone made most of V3's hold misses on the descriptor
inputs and its port skew of 227 ps.

T4 fences T1, T2 and the SSID table into the west strip and T3 into the east
strip for global placement, as the floorplan plans them, together with every
gate that connects only to one strip. 15,051 cells went west and 1,097 east.
The fences are removed before repair: with them in place, the detailed
placer refused 1,093 repair buffers and north-strip flops that lay inside a
strip. Placed, pipe 3's T1 flops span 24 to 43 um in x and 87 to 150 um in
y, and every T1 clock gate stands in the west strip. The price is the path
from the configuration bridge in the north strip to the SSID table and back,
which now crosses the die twice: T4's worst setup slack after detailed
placement is -174.0 ps, against +28.0 ps for T3.

Clock tree (runs K6, K7)
------------------------

.. list-table::
   :header-rows: 1

   * - Insertion at SS (ps)
     - V3 (K5)
     - K6
   * - clk registers, spread
     - 220
     - 252 (598.7 to 850.7)
   * - T1 registers, spread
     - 
     - 118.9
   * - T3 registers, spread
     - 
     - 27.8
   * - slice clock pins
     - 380 to 470
     - 313.6 to 391.3

K6 still clocked the ungated flops (the T1 and T2 valid flops, the root
gates' enables and drains) about 100 ps before the gated ones. The tree
builder's ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and
changed nothing. K7 adds a delay chain ahead of each leaf net's early loads,
up to the mean: 39 leaf nets took 51 buffers and the earliest register moved
from 598.7 to 674.1 ps. Hold repair then found 2,523 endpoints (K6: 2,412),
so the early flops were not what made them. At the fast corner after K6's
repair, 724 of the 2,083 endpoints left were T1 data inputs (worst
-41.5 ps), 305 T2 data inputs and most of the rest scan inputs. K7 lets hold
repair add 12% of the cells instead of 5%: it inserted 3,710 buffers and
still stopped at the budget (RSZ-0060).

.. code-block:: text

   K7 cts (placement): slow setup WNS -257.3 ps TNS -6623.1 ps, fast setup WNS 45.5 ps,
      slow hold WNS -182.5 ps, fast hold WNS -174.6 ps, cells 25838 (3595.8 um2)

The worst setup endpoints are the configuration bridge's read data
(``u_config_bridge.response_rdata``, -257 ps), the round trip through the
SSID table described above.

Global route (run G3)
---------------------

With 30 congestion rounds, global routing ended with 31 overflows on M4, M6
and M7, all within 2 um of the slices' west edges, where the T2 outputs of
the west strip enter the slices. With 60 rounds it converged with none, in
17 minutes. Timing on the global routes was far worse than the placement
estimate:

.. code-block:: text

   global_route (global_routing): slow setup WNS -846.6 ps TNS -100016.1 ps, fast setup WNS -362.6 ps,
      slow hold WNS -324.3 ps, fast hold WNS -259.1 ps, cells 25838 (3595.8 um2)

The worst paths are the SSID table's row-gate enables and its read into T2
and into the bridge. The decoded row selects drive the row gates along the
290 um of the west strip, and on the global routes their AND3x1 drivers see
50 to 60 fF and 600 to 800 ps of slew (``_17353_``, ``_28929_``,
``_28940_``). The top skips repair after global routing, and a second
``repair_design`` after hold repair, tried at the tree stage with placement
estimates, found only 9 slew violations. So these nets are seen only once
routed: repair on the global routes is the next step. This run went on to
detailed routing nevertheless, so that the pass could be signed off whole.

Detailed route and final stage (run R3)
---------------------------------------

Detailed routing took 85 minutes (R2: 42) and ended after 64 rounds with 4
violations: an M3 spacing between ``VSS`` and a signal in the west strip,
two M4 spacings at ``u_slice6``'s west edge and one M6 wire 0.3 um inside
that edge (reported as a short with the slice). The first round left
12,498 violations and the second 2,677 (R2: 13,753 and 2,192).

.. code-block:: text

   final (extracted): slow setup WNS -955.1 ps TNS -100965.7 ps, fast setup WNS -260.6 ps,
      slow hold WNS -300.1 ps, fast hold WNS -244.7 ps, cells 172376 (47050.8 um2)

So the pass traded the clock structure, the IR feed, the LEF and the grid's
vias for much worse setup slack, which comes from the SSID table's row
selects and read paths along the west strip, unrepaired after global
routing. The next pass must repair on the global routes (or restructure the
table's select fan-out) before detailed routing.

Own checks on R3 over R1 (runs P-R3, SC-R3, FT-R3)
--------------------------------------------------

The project's checks ran on the routed netlists of both levels, with the
commands that ``make signoff`` runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Idle and partial standard-cell power (``make power-report``, typical
       corner, OpenRCX parasitics)
     - pass: idle 3.4% (4.23 of 123.1 mW), partial 27.1% (33.4 of 123.1 mW)
   * - SRAM selects
     - pass: none of 72 in idle, neither masked bank under full load
   * - SLVT share, gated flops, channels (``make cells-report``)
     - pass: slice 11.1%, top 4.7%; 99.7% of flops gated; channels 11.904
       and 11.868 um
   * - Scan shift (``make scan-shift``)
     - pass: 35 of 35 chains, 1,651 shift cycles, in 785 s
   * - Reset in four states (``make reset-x``)
     - pass, on the RTL and the synthesized netlists
   * - Flat timing (``make flat-timing FLAT_RUN=routed``, flow SPEFs)
     - fail: setup -955.1 ps at SS, hold -300.1 ps at SS and -255.9 ps at
       FF (2,194 endpoints), in 18 minutes

Flat hold at FF is 11 ps worse than the top's own sign-off figure
(-244.7 ps). Run FH-R3 (*Flat hold at the fast corner*) traces the gap to
the register that the port budgets are measured from.

Sign-off (runs V7, V8)
----------------------

V7 ran every check in both modes at every corner (42 minutes, DRC 2,503 s
on the deck's 360 sampled windows) and ended SIGNOFF FAIL, each failure
from a pending row that no longer matched: the slice LEF, the LVS short,
the VDD drop and the V6 spacing markers all pass now, and the routing
violations of R3 had no rows yet. Compared with the first pass:

.. list-table::
   :header-rows: 1

   * - Item
     - V3 (first pass)
     - V7
   * - setup, SS
     - -344.3 ps
     - -955.1 ps
   * - hold, SS / FF
     - -292.9 / -259.4 ps
     - -300.1 / -244.7 ps
   * - slew pins over 0.32 ns, SS
     - 254
     - 2,299
   * - clock port skew, SS
     - 227 ps
     - 177 ps
   * - IR drop VDD / VSS
     - 17.4% / 17.6%
     - 1.82% / 2.09%
   * - LVS
     - 1 short into ``u_slice2``
     - pass (traced)
   * - macros (LEF)
     - 12 differences
     - pass
   * - DRC (judged rules)
     - 37,420 V6 markers
     - pass
   * - routing
     - 1 M4 spacing
     - 2 M4 and 1 M3 spacing, 1 M6 short with ``u_slice6``

The pending rows were brought up to date and V7 recorded the top's figures
in ``runs/signoff.csv``. V8, the same layout run again with those rows,
ends as follows:

.. code-block:: text

   SIGNOFF OPEN policy_mapper (not signed off): 24 passed; open: routing, ir, slack,
      clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults
