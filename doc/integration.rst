Policy mapper integration notes
===============================

``policy_mapper`` is placed on the chip as one hard block of 595.08 x 297.54
um in ASAP7. It holds eight copies of the partition ``policy_slice``, routes
its signals on M1 to M7 and has its power straps on M7 to M9. Its pins
stand on three edges: the descriptor inputs on the west edge, the traffic
manager (TM) interface on the east edge, each pipe beside the row of its
slice, and ``clk``, ``axi_clk``, ``rst_n``, the AXI4-Lite slave and the scan
ports on the north edge. The ends of the top's own scan chains
(``scan_in[34:32]`` and ``scan_out[32]``) stand at its west end, above the
west strip. Pins are on M4
(west and east) and M5 (north).
The ports and their behaviour are given in the policy mapper interface
document, and the structure behind them in the specification.

The block is **not signed off**. The slice's sign-off run on its current
layout (V24, on R20 with its ECO E24) gives SIGNOFF PASS; the top's
current layout (R21, which its ECO stage E25 writes with threshold-voltage
swaps and no round) was signed off in full (V25) and misses setup at SS on
T3's drop marks, hold by a few ps, one slew pin and one routing short, each
listed below.
Every figure names
its run in ``runs/``. H1 is the first hand-off, built by ``make handoff``
from the routed top R3 over the routed slice R1, with the parasitics that
sign-off extracted in V8 and V6; H2, from E14 over E7 with the parasitics
of V16 and V14, is the second (``runs/handoff.rst``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - How the chip must drive it
   * - ``clk``
     - 900 MHz (1.111 ns)
     - The core clock. It enters at the centre of the north edge, with
       ``rst_n`` 1.92 um west of it, and it must run during reset, because
       every reset is synchronous.
   * - ``axi_clk``
     - 450 MHz (2.222 ns)
     - Divided by two from the same source as ``clk``, with each rising
       edge at the port coinciding with every second rising edge of ``clk``
       at its port.

The constraints create both clocks at their ports with the same origin,
30 ps of setup and 8 ps of hold uncertainty, and time every path between
them as an ordinary path (specification, Clocks and clock gating). Any skew
that the chip leaves between the rising edges at the two ports is therefore
not covered, and it adds to the crossing paths. In the shift mode both
ports take a 10 ns clock.

The port budgets below count from the mean clock arrival at the block's own
registers, not from the clock port. You should therefore treat each clock
pin as a sink whose insertion delay is that mean, so that the chip's
registers on the block's ports are clocked at the same time as the block's.
The insertion delays of H1, from the clock port to the register clock pins,
are as follows (ps).

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - SS min / mean / max
     - TT mean
     - FF min / mean / max
   * - ``clk`` registers of the top
     - 3,141
     - 628.2 / 724.6 / 1,024.2
     - 578.7
     - 428.2 / 496.2 / 701.5
   * - T1, the descriptor port registers
     - 776
     - 633.2 / 689.2 / 901.2
     - 548.1
     - 428.2 / 468.1 / 660.1
   * - T3, the TM port registers
     - 488
     - 628.2 / 647.0 / 673.8
     - 511.8
     - 429.6 / 435.6 / 447.9
   * - ``axi_clk`` registers
     - 125
     - 670.6 / 683.1 / 708.4
     - 495.4
     - 379.7 / 388.4 / 404.2
   * - ``clk`` pins of the eight slices
     - 8
     - 296.7 / 319.7 / 340.0
     - 256.0
     - 203.2 / 220.5 / 237.7
   * - registers of a slice, from its own ``clk`` pin (R1)
     - 5,540
     - 317.6 / 352.7 / 432.4
     - 262.7
     - 186.6 / 212.9 / 287.7

A slice's registers are therefore clocked about 672 ps after the ``clk`` port
at SS (319.7 + 352.7 ps). Sign-off of R3 (V7, repeated in V8) measured the
same means, 724.6 ps for ``clk`` and 683.1 ps for ``axi_clk`` at SS. The clock
tree of the top is being redesigned, so all of these figures will change.
K7, the tree that R3 was routed on, read its earliest ``clk`` register at
674.1 ps with placement parasitics; routed, the same register group starts
at 628.2 ps.

Port budgets
------------

Every budget is an input or output delay against the mean register arrival
of the port's clock, with a ``BUFx2_ASAP7_75t_R`` driving each input and
10 fF on each output. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Source of the budget
   * - ``desc_valid``, ``desc_data``
     - ``clk``
     - 500 ps
     -
     - Requirements, I/O budgets (the parser's launch and wiring)
   * - ``tm_fill``, ``tm_result_valid``, ``tm_result``
     - ``clk``
     - 722 ps
     - 722 ps
     - Requirements, I/O budgets: 65% of the period, because the TM samples
       these inside its admission stage
   * - ``s_axi_*``, ``s_axi_aresetn`` among them
     - ``axi_clk``
     - 890 ps
     - 890 ps
     - Requirements, I/O budgets
   * - ``rst_n``, ``scan_en``, ``scan_in[33:0]``, ``scan_out[33:0]``
     - ``clk``
     - 555.5 ps
     - 555.5 ps
     - The project's constraints: half the period
   * - ``scan_in[34]``, ``scan_out[34]``
     - ``axi_clk``
     - 1,111 ps
     - 1,111 ps
     - The project's constraints: half the period
   * - every port in the shift mode
     - both, at 10 ns
     - 5 ns
     - 5 ns
     - The project's constraints: half the shift period

``scan_en`` is held at 0 by case analysis in the functional mode, so its
functional budget is never timed. The slices' own port budgets (600 ps at
every slice port) are internal to the block (specification, Slice port
budgets).

Resets
------

Both resets are active low and synchronous, so both clocks must run while
they are asserted. ``rst_n`` is sampled on ``clk`` and ``s_axi_aresetn`` on
``axi_clk``. You can release them in either order, because the slave raises
its ready signals only once neither reset is asserted and no earlier access
is still running in the core (interface, Resets).

A one-cycle ``rst_n`` pulse resets the core completely. At power-up, the
reset simulation holds both resets for eight ``axi_clk`` cycles
(verification, Reset and scan simulations). A reset leaves the tables,
staging registers, SSID profiles, key masks, policer profiles and profile
index table as they are, and their power-up contents are random. Before
traffic, software must therefore clear every slice (``CLEAR``), write the
SSID profiles, key masks and policer profiles, and set up each policer that
a client uses (``POLICER_SETUP``).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - Core reset (``rst_n``)
     - The pipelines, ``time_now``, the policer ages and bucket-valid bits,
       ``LOST_COUNT``, a running clear and every configuration operation that
       a slice has not performed are cleared, and ``DROP_THRESHOLD`` returns
       to 16. Descriptors in flight give no result. The AXI slave sees the
       core in reset even for a one-cycle pulse on either ``axi_clk`` phase,
       lowers its ready signals and answers every access it holds or takes
       with SLVERR. A descriptor presented in the first cycle with ``rst_n``
       sampled high is ignored, and one in the next cycle is accepted.
   * - AXI reset (``s_axi_aresetn``)
     - The slave drops the access it holds without a response and lowers
       every valid and ready output. The core keeps running with its
       traffic. An access that the core had begun takes effect and its
       response is discarded, and the slave stays not ready until it has
       finished.

Bench runs ``core_reset`` and ``axi_reset`` test each reset alone in
mid-traffic, with an access in the first cycle after it (verification,
Runs).

Scan
----

Every flop is a muxed scan flop on one of 35 chains. ``scan_in[n]`` and
``scan_out[n]`` are the two ends of chain n. The shift rate is 100 MHz on
both clocks, and while ``scan_en`` is high every clock gate passes its clock
and no SRAM is selected. ``scan_en`` must be held low in functional
operation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops (SC-R3)
     - ``scan_out`` against ``scan_in``
   * - 0 to 31, chain k of slice s at bit 4s + k
     - ``clk``
     - 1,385 each, all inside the slice
     - inverted
   * - 32
     - ``clk``
     - 1,570
     - not inverted
   * - 33
     - ``clk``
     - 1,571
     - inverted
   * - 34
     - ``axi_clk``
     - 125
     - inverted

Each slice has four chains that begin and end on its own ``scan_in`` and
``scan_out`` ports. The top connects ``scan_in[4s+k]`` to chain k of slice s
and that chain's output to ``scan_out[4s+k]``, with no top flop between, so
the chip sees each slice chain directly at the block's pins. The flops have
only a QN output, so a chain inverts once per flop, and the count decides
the last column. A full load takes 1,571 shift cycles, 15.7 us at 100 MHz.
Only the functional and shift modes are constrained. No capture mode was
timed.

Supply
------

The block has one supply domain with the nets ``VDD`` and ``VSS``. Supply
enters from bumps over the whole outline, on a 50 um lattice for each net.
Counted from the block's lower-left corner, the VDD bumps stand at
(25 + 50i, 25 + 50j) um and the VSS bumps 25 um further in x and y, at
(50 + 50i, 50 + 50j) um, which gives 72 VDD and 55 VSS bumps with 16 um
pads. You must place the block so that the chip's bumps land on these
points. The M8 and M9 offsets of the top's grid script follow from the
lattice, so another lattice needs a new grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
   * - M9
     - vertical
     - 1.6 um VDD and VSS pairs on a 25 um pitch, VDD 3 um west and VSS
       3 um east of each bump column
   * - M8
     - horizontal
     - the same pairs, VDD 3 um south and VSS 3 um north of each bump row
   * - M7
     - vertical
     - 0.288 um straps in pairs on a 5.4 um pitch, landing on the slices' M6 straps
       and feeding the rails of the edge strips and channels

M8 and M9 carry power only, so the chip must route no signal on them over
the block. The static drop limit of 3% at 1.25 times full-load power is
shared between the levels because their drops add: 1.9% at the top and
0.5% in a slice at full-load power (specification, Power grid). The top's
analysis is fed at the M9 points under the bumps, so the drop in the bumps
and the package is the chip's.

.. list-table::
   :header-rows: 1

   * - Level
     - Full-load power (estimate)
     - VDD drop
     - VSS drop
     - Limit
     - Run
   * - top, with the slices (R21 over E24)
     - 210.7 mW
     - 0.999% (6.99 mV)
     - 1.406% (9.84 mV)
     - 1.9%
     - V25
   * - slice (E24)
     - 23.52 mW
     - 0.463% (3.24 mV)
     - 0.448% (3.14 mV)
     - 0.5%
     - V24

The power is taken over the workload run's full-load window. The
project's own analysis of the workloads (W-E25, ``make workload-summary``)
reads the top at 0.93% (VDD) and 1.29% (VSS) at full load, and the two levels added at 1.25
times full load at 1.74% (VDD) and 2.17% (VSS) against 3%.

These figures are estimates, because each SRAM counts the requirements'
figure for a macro accessed every cycle instead of a model of the kit's
abstract macros.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
databases of both levels, with a manifest that gives each file's SHA-256,
the commit that wrote it and the sign-off run that read its source.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``gds/policy_mapper.gds``
     - The top with the eight slices merged (the flow's final GDS)
   * - ``gds/policy_slice.gds``
     - The slice
   * - ``lef/policy_slice.lef``
     - The slice abstract that the top's flow and sign-off read
   * - ``lib/policy_slice_{slow,typical,fast}.lib``
     - The slice's timing models at SS, TT and FF
   * - ``netlist/{policy_mapper,policy_slice}.v``
     - Netlists for timing, without tap, fill and decap cells
   * - ``netlist/{policy_mapper,policy_slice}.lvs.v``
     - Netlists for LVS, with every physical cell and the ``VDD`` and
       ``VSS`` connections
   * - ``spef/{policy_mapper,policy_slice}.{SS,TT,FF}.spef``
     - The parasitics that sign-off extracted at each of its corners
   * - ``sdc/{policy_mapper,policy_slice}.{func,shift}.sdc``
     - The constraints of each mode, as read on the final database
   * - ``workloads/workload_{power,selects,ir,summary}.rpt``
     - The power and IR reports of the full-load, idle and partial-load
       workloads, copied from ``build/workloads/``
   * - ``MANIFEST``
     - Checksums, commit, sign-off runs and the results of the checks below

The timing netlist of the top instantiates ``policy_slice`` as a macro. You
time the top with the slice's LEF and Liberty, the top's SPEF and an SDC,
for example in OpenROAD::

   read_lef <kit technology and cell LEF files>
   read_lef lef/policy_slice.lef
   define_corners slow typical fast
   read_liberty -corner slow <kit SS cells>
   read_liberty -corner slow lib/policy_slice_slow.lib
   # the same for typical (TT) and fast (FF)
   read_verilog netlist/policy_mapper.v
   link_design policy_mapper
   read_spef -corner slow spef/policy_mapper.SS.spef
   # the same for TT and FF
   read_sdc sdc/policy_mapper.func.sdc

To time across both levels, link the slice's netlist under the top's
instead of its Liberty, read the top's SPEF first and then the slice's once
for each of ``u_slice0`` to ``u_slice7`` with ``read_spef -path``. A top SPEF
read after the slices' replaces the boundary nets and drops the slices' side
of them.

Note the following about the views:

- The three SPEF files of a level are equal. The kit has one set of
  extraction rules, and sign-off keeps one file for each corner.
- The project's constraints place each port budget against the register
  nearest the mean clock arrival, with a helper of the sign-off command.
  The hand-off SDC is written after that helper has chosen, so it names the
  reference register and reads without it. It was written with all three
  corners loaded and names one register for all of them, while sign-off
  chooses one for each corner. In H1 this moved slack by at most 4.9 ps
  against V8 (top, shift mode, SS setup) and left hold unchanged.
- The SDC keeps the block's own port driver and load. Replace them with the
  chip's drivers and loads when you time the chip.
- The slice's Liberty carries the slice's clock insertion inside its clock
  arcs and no source latency.
- The SRAMs are the kit's abstract macros (``fakeram_256x64``,
  ``fakeram7_128x64``, ``fakeregfile_128x64``). Their GDS cells are empty,
  and their Liberty has a typical view only, which the constraints derate
  by 10% instead of 5%.
- ``make handoff`` reads every view back in a fresh OpenROAD session for
  each level and mode and fails on a missing cell, an unreadable file, a
  loaded net that its SPEF does not annotate, a constraint that matches
  nothing or any warning from a hand-off view. It also checks that the top's GDS
  holds the slice cell of the slice's GDS at eight places.

The block team builds the views with, for example, ``make -j2 handoff``.
``HANDOFF_STAGE=7_eco`` takes the ECO databases, and ``HANDOFF_FLOW``,
``HANDOFF_SIGNOFF``, ``HANDOFF_SLICE_RUN``, ``HANDOFF_TOP_RUN`` and
``HANDOFF_WORKLOADS`` point the target at other builds and sign-off runs.
The target fails when an input is missing, the workload reports included.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Sign-off
     - SIGNOFF PASS at the slice (R20 with its ECO E24; 28 checks); the
       top's current layout (R21 over E24, written as E25) gives
       SIGNOFF OPEN (26 checks passing, DRC, LVS, the clocks
       and IR among them; slack, electrical and routing open) in its full run; not yet from one clean
       ``make signoff``
     - V24, V25
   * - Top setup and hold
     - on R21: setup -27.1 ps at SS on 9 endpoints, T3's drop marks
       (``t3_result[54]`` and ``[60]``) behind the fill inputs, whose
       setup and hold at SS leave a window near zero with their clocks at
       the mean; met at TT and FF; hold -6.7 ps at SS on 2 endpoints (the
       worst the AXI slave's ``read_address[16]``) and -5.0 ps at FF on 5
       (the worst pipe 6's ``t1_desc[18]``), met at TT
     - V25, E25
   * - Top port register skew
     - met: 40.3, 41.7 and 43.5 ps against 55.6 ps at SS, TT and FF on
       R21, 0 of 1,277 port registers over (R19: 91.3 ps at SS)
     - V25, E25
   * - Top slew and capacitance
     - one pin over 0.32 ns at SS (``input311/A``, 0.338 ns, behind the
       hold buffer ``hold18819``); no capacitance miss, no register clock
       pin over 60 ps at TT
     - V25, E25
   * - Flat timing
     - both levels in one session (E25 over E24), with the port budgets
       from the top's registers, as sign-off takes them: the top's own
       figures equal sign-off's; setup -4.8 ps at SS on 29 endpoints into
       the slices, the worst from the reset control's ``core_reset_n``
       into slice 7's policer, which the slice's timing view reads at
       least 20 ps better; inside the slices met
     - FT-E25, V25
   * - Static drop
     - slice 0.463% (VDD) and 0.448% (VSS) against 0.5% at the workload
       run's full-load window (23.52 mW), fed at the top grid's M7
       landings; top on R21 0.999% (VDD) and 1.406% (VSS) against 1.9%,
       with M8 pairs every 12.5 um; with the bench's full-load activity at
       1.25 times full load the two levels add to 1.74% (VDD) and 2.17% (VSS) against 3%;
       estimates (SRAMs at their specified power)
     - V24, V25, W-E25
   * - Routing
     - top R21: one M6 short between ``net15310`` and ``u_slice3``'s
       outline at (558.5, 94.1) um, the one that R17's and R19's routes
       left too: the router ends an M6 wire 59 nm inside the slice's
       outline beside its east edge; slice: none, DRC and LVS clean
     - R21, V25, V24
   * - Clock tree
     - regional heads balanced on the global routes after their slew
       repairs (specification, section Clocks and clock gating); no clock
       net takes a far-load buffer there; the repair on the global routes
       delays the clock of a register that misses setup, at most 40 ps
       after the mean, or to the mean for a register on a port path; the
       ECO stage swaps clock cells between threshold voltages to bring port
       registers within 45 ps of the mean; the insertion delays of H1
       above are R3's and will change
     - E8, X11, R3, H1, G21, E25
   * - ECO stage
     - built (``make slice-eco``, ``make top-eco``); the slice's (E24, two
       rounds with useful skew) is signed off in V24; the top's swaps cells
       between threshold voltages on the extracted wires, with no route
       (E25, 90 swaps), and runs no round: a round tried on R21 (E26)
       stopped once on an untouched pin without access point and then
       stood at 586 routing violations after 7 of its 10 iterations
     - E24, V24, E25, E26
   * - Workload power and IR reports
     - W-E25 (E25 over E24): idle 3.5% and partial 27.3% of full-load
       standard-cell power; no SRAM selected in idle and neither masked
       bank under load; levels added at 1.25 times full load 1.74% (VDD)
       and 2.17% (VSS) against 3%; H2 holds W-E14's reports
     - W-E25, H2
   * - Abstract of the top
     - no LEF or Liberty of ``policy_mapper`` itself is written; placing it
       as a chip block needs both
     -
   * - Clock port skew at the chip
     - not budgeted: the block is timed with the rising edges of ``clk`` and
       ``axi_clk`` coincident at its ports
     -
