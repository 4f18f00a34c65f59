Top clock tree and routing
==========================

The top was placed again (T3) after the root gates were changed to take the
registered core reset and ``rst_n`` was moved beside ``clk``. Its clock tree
and routing were then run on the slice's views written at global route
(G2), because the slice's detailed route was still running; the flow's
default reads the routed views, and sign-off reads them in every case.

Placement
---------

T3 met setup at the slow corner with 28.0 ps to spare (TNS 0, 30,738 cells,
SLVT 2.0%). Its worst paths are the bridge's configuration read of the SSID
table::

   slack_ps  depth  startpoint -> endpoint
       28.0     13  u_config_bridge.command_address[2]$_DFF_P_/QN -> u_ssid_table.config_data[7]$_DFF_P_/D

Before the reset change, with ``rst_n`` beside ``clk``, the worst path was
the reset into the bottom row's gate enable (-42.1 ps), because the wake
term took the pin before its register.

Global routing over the slices
------------------------------

Probes of global routing on the placed top showed why the north-south wires
over the slices had landed on M3 and M5. The router blocks every routing
layer over an instance of a CLASS BLOCK master, M7 included, whatever the
master's obstructions say:

.. list-table::
   :header-rows: 1

   * - Probe
     - Overflow
     - Guides over a slice
   * - Stock settings
     - 79,277 (M3 68,781, M5 10,329)
     - M3 and M5
   * - Power grid removed
     - 83,994
     - M3 and M5
   * - Slice obstructions removed
     - unchanged
     -
   * - Slice master as a core cell
     - 0
     - 2,105 on M2 to M6
   * - Core cell under M1 to M6 obstructions
     - 0
     - 1,024, all on M7

The flow therefore routes the first global route with the slice master as a
core cell under obstructions on M1 to M6 over each slice, and restores the
block and removes the obstructions right after it. The clock nets' double
spacing is taken off before global routing: with it, the router took 26
minutes in two rounds of 30 iterations and converged only after dropping
one rule. The first run with the restore in the post-route hook stopped at
the stage's placement check (DPL-0033), which saw the slices as core cells
off the site grid.

Clock tree
----------

The top's clock splits at two head buffers beside the ``clk`` pin: the
slice branch feeds the eight root gates, and the register branch every
other ``clk`` load. ``axi_clk`` has a head buffer of its own. After the
tree is built, delay chains ahead of the heads bring the top's registers to
the slices' flops (pin arrival plus the midpoint of the slice view's clock
tree paths) and ``axi_clk``'s registers to ``clk``'s. Runs K1 to K5 on T3:

- K1 put the root gates' enable flops on the slice branch. Their scan
  neighbours on the register branch then missed hold by up to 715 ps, so
  they went back to the register branch, where the flop-to-gate path has
  a cycle less a slice insertion delay, about 600 ps.
- K2 showed the wrapper's ICGx1 driving its gated tree's first wire with a
  387 ps slew, 285 ps in one gate and -479 ps of hold on that pipe's T1
  inputs. Every gate is now sized to ICGx4 before the tree.
- K3 ran hold repair out of buffers (RSZ-0060 at 6,325) on 2,322 endpoints.
  Hold repair is now held to 5% of the cells.
- K4 had the tree builder's insertion delay balancing turned off, and the
  gated subtrees came about 300 ps after the ungated registers.
- K5, with it on again, balanced in two passes (a chain of two stages on the
  slice branch and 19 on ``axi_clk``)::

     Clock balance pass 2, chains clk_register_root 0 clk_slice_root 2 axi_clk_register_root 19: clk registers 767.4 ps, slice flops 778.7 ps, axi_clk registers 763.6 ps

.. list-table::
   :header-rows: 1

   * - K5, slow corner
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Spread (ps)
   * - ``clk`` registers
     - 3,141
     - 696.7
     - 767.4
     - 916.5
     - 219.9
   * - ``axi_clk`` registers
     - 125
     - 764.7
     - 774.3
     - 778.7
     - 14.0
   * - T1 registers
     - 776
     - 710.9
     - 753.5
     - 894.5
     - 183.6
   * - T3 registers
     - 488
     - 739.1
     - 774.3
     - 803.0
     - 63.8

The slice clock pins arrive between 380.2 and 469.7 ps (slow), so the
slices' flops stand between 730 and 820 ps. After repair, K5 missed setup by
55.0 ps (TNS -123.8 ps) and hold by 164.2 ps (slow) and 150.2 ps (fast),
with 1,585 hold buffers and 24,483 cells. The register tree is 700 ps deep
and spreads 220 ps, so registers whose clocks part near its root see more
skew under the 5% derates than hold repair can buffer. A shallower tree
with its gates placed near the root, and its spread halved, is the next
step; it was not tried.

Own checks on the built trees
-----------------------------

With the top routed only globally, the project's power, cell and scan
checks ran on the routed slice (R1) under the top after its clock tree
(K5), with placement parasitics at both levels. The top's netlist was
written from K5's database, and its delay-chain instances were renamed by
hand, since they shared their nets' names (the hook now names the nets
apart).

Power and selects (P-K5, ``make power-report cells-report POWER_RUN=tree``)::

   workload            window (ns) cycles    pins  cells mW  leakage  SRAM mW (est.)  total mW
   workload      4379.1-6656.4       2048  100.0%   121.716    0.727         222.336   344.052
   idle          1074.2-3351.6       2048  100.0%     4.081    0.851          10.320    14.402
   partial       4521.4-6798.8       2048  100.0%    32.991    0.816          63.950    96.941
   PASS idle/full standard-cell power 3.4%, limit 15%
   PASS partial/full standard-cell power 27.1%, limit 38%
   PASS idle: 0 of 72 macros selected after reset, 0 select cycles
   PASS workload: 0 of 2 disabled banks selected in the window, 0 select cycles (slice 7 bank 3, slice 7 bank 5)

The standard-cell power at full load doubled against the placed run (55.1
mW), since the clock trees now switch. The SRAM column rests on the
abstract macro models and is an estimate; it differs from the placed run's
by a factor of ten and was not looked into.

Cells: SLVT 11.1% of the slice's cells and 3.2% of the top's, 99.7% of
flops behind clock gates (47,444 of 47,586), channels at most 11.904 um.

Scan shift (SC-K5, ``make scan-shift``): 35 of 35 chains pass, 1,651 shift
cycles, 615 s in Icarus.

Global and detailed route, final stage (R2)
-------------------------------------------

Global routing of K5 took 5 minutes with the clock nets' rules off and
ended with no overflow, 5% of M7 used, over the slices only on M7. Timing
on the global routes, with repair skipped, was -367.4 ps setup and
-330.8 ps hold at the slow corner. Detailed routing took 43 minutes and
ended with one violation, an M4 wire 61 nm from ``u_slice6``'s west edge::

   violation type: Metal Spacing
   	srcs: inst:u_slice6 net:pipe\[6\].u_ingress_stage.t2_default_qos\[1\]
   	bbox = (45.6350, 225.7920) - (45.6960, 225.8160) on Layer M4

The first final stage stopped on M8 and M9 at zero resistance (PSM-0021).
The flow's hook now sets them, and the final stage was run again by hand
(``do-6_1_fill`` to ``do-gds`` on R2's route), since the same make call
would otherwise have built the tree again under the renamed chain nets.
The GDS merges the routed slice's GDS. On the extracted parasitics::

   final (extracted): slow setup WNS -344.3 ps TNS -7586.9 ps, fast setup WNS -33.0 ps, slow hold WNS -342.6 ps, fast hold WNS -304.4 ps, cells 171085 (47078.8 um2), utilization 96.5%

(cells and utilization with the fill cells). The chain nets in R2 still had
their buffers' names, which stopped the sign-off's netlist reads (yosys:
cannot add cell, a signal of that name exists). The 21 nets were renamed in
``6_final.odb`` by a one-off script, as the hook now names them, and the
netlist written again. The flow's own SPEF keeps the old names, so the flat
timing run, which reads it, was not made on R2.

Sign-off (V3)
-------------

``signoff run signoff/policy_mapper.toml`` on R2 with the routed slice's
views and GDS. Passed: lock, size, placement, design, equiv (with
``scan_en`` at 0), grid, parasitics, corners, bench, rtl, coverage, power,
exceptions, constrained, sdc and gatesim. Failed, each now in
``signoff/pending``:

- slack: setup -344.3 ps (SS) on the bridge's read of the SSID table, hold
  -292.9 ps (SS) from ``desc_data`` into T1, 1,002 hold endpoints, and
  minimum pulse width on 5 clock pins of the SSID table.
- clocks: port registers spread 227 ps against 55.6 ps; 517 clock pins over
  the 60 ps slew limit, worst 569 ps in the SSID table's row 27.
- electrical: 254 pins over the 0.32 ns slew limit.
- ir: 17.4% on VDD inside ``u_slice1`` and 17.6% on VSS inside
  ``u_slice0``, against 1.9%. The cause is not found yet; the feed from the
  top's M7 straps into the slices' M6 pins is the first suspect.
- lvs: one short, ``net11734`` into ``u_slice2``.
- macros: the slice LEF differs from the one the top was floorplanned with
  (the placed slice's) in its obstructions, on the VT implant layers among
  others.
- routing: R2's one M4 spacing violation.
- structure: 26 constant outputs (bits 61 to 63 of each ``tm_result`` and
  bit 0 of BRESP and RRESP) were not listed; they now are, with the result
  format and the slave's two responses as reasons.
- crossings: 201 crossings between ``clk`` and ``axi_clk``, which the
  specification times together; ``related_clocks`` now says so.

The last two were fixed in the configuration after the run. A second run
(V4), stopped after those checks, passed both and asked for their pending
rows to be removed, which they were.

A further run (V5) with the open items in ``signoff/pending`` passed or left
open every check it had finished (lock, size, placement, design, structure,
grid, equiv, parasitics, coverage, corners, crossings, bench, rtl,
exceptions, constrained, sdc, power, gatesim pass; macros, electrical,
slack, lvs, clocks, routing and ir open). V3's mutants passed (28 of 30,
20 of 20). V3 then finished in 40 minutes of DRC::

   FAIL  drc          3 of 4 items passed, 2409 s
           fail rule/V6.S.1-2-3: 37420 of 'Min. spacing between V6 : 45nm' at (36.84, 148.77) in policy_mapper ...; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
   SIGNOFF FAIL policy_mapper (not signed off): 18 passed; failed: structure, crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical, record; open: levels

The V6 markers stand in the via stacks from the M1 and M2 rails to the M7
straps, whose ``add_pdn_connect`` has no cut pitch (the M6 to M7 landings on
the slices have one). The deck ran on 360 of the die's 1,800 windows. No
top run was made with ``--record``, so the record check has no row. Both
are in ``signoff/pending``. V5's DRC had not finished when this record was
written.
