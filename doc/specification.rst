Policy mapper specification
===========================

The policy mapper maps each ingress descriptor of the switch to a colored
result for the traffic manager. It serves eight ingress pipes at 900 MHz,
one descriptor per pipe per cycle (7.2 G descriptors/s), in ASAP7. It is
built as a top level, ``policy_mapper``, that holds eight copies
(``u_slice0`` to ``u_slice7``) of one hardened partition, ``policy_slice``.
The ports, registers and formats seen by a user are given in the policy
mapper interface document. This document gives the structure behind them:
the pipeline, memories, clocking, floorplan and budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Estimated cells
   * - ``policy_mapper``
     - T1 ingress and T2 SSID lookup for all pipes, the 32-entry SSID
       profile table in four copies, the AXI4-Lite slave and the
       configuration bridge, ``time_now``, reset registers, eight root clock
       gates with their drain counters, T3 egress with the drop threshold
     - 15,300 of its own
   * - ``policy_slice``
     - The per-pipe pipeline S1 to S8: client table, VLAN pick, six tuple
       banks, merge, policer with ``POLICER_PROFILES`` profiles, the
       configuration engine
     - 24,000, nine SRAMs

Pipeline
--------

A descriptor presented in cycle c is captured by T1 at the end of cycle c
and appears on ``tm_result`` in cycle c + 11. Every stage below is one
register, and edge n is the n-th rising edge of ``clk`` after the
descriptor was presented.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Level
     - Work
   * - 1
     - T1
     - top, west
     - Ingress register.
   * - 2
     - T2
     - top, west
     - SSID profile read (32:1 from the flops of the row's copy): default
       action, default QoS, tuple-enable mask.
   * - 3
     - S1
     - slice
     - Slice input register. A waiting configuration operation joins the
       slot here, decided from the registered valid and tuple-enable bits.
   * - 4
     - S2
     - slice
     - Client table read (the SRAM takes the S1 address at this edge).
   * - 5
     - S3
     - slice
     - Role, VLAN pool, policer index, VLAN pick, six masked keys mapped to
       index and tag.
   * - 6
     - S4
     - slice
     - Tuple bank reads, bucket array reads, profile index and profile
       select for the policer. The descriptor's time stamp is taken from
       the slice's registered copy of ``time_now``.
   * - 7
     - S5
     - slice
     - Tag compare. Elapsed time of the stored buckets, shifted by the
       rate exponent.
   * - 8
     - S6
     - slice
     - ACL and QoS merge. Refill of the stored buckets, capped at the
       burst. Forwarding match and the constants of the selected distance.
   * - 9
     - S7
     - slice
     - Bucket loop: source select, cap, charge, conform, color.
   * - 10
     - S8
     - slice
     - Result register, the slice output. Both bucket arrays are written
       from the loop register.
   * - 11
     - T3
     - top, east
     - Egress register, with ``fill_drop`` from ``tm_fill``.

The latency is L = 11 cycles, two cycles inside the 13-cycle delay line of
the TM. Those two cycles are kept for repeater flops that the top's wiring
may need, and L is the same for every pipe.

SSID profile table
------------------

The 32 profiles are held in flops, in four copies, one for each slice row.
The copy of row r stands in the west strip beside the T2 registers of pipes
2r and 2r + 1 and serves only those two pipes, so the 32:1 multiplexer of a
pipe reads entries that are placed next to it. Each entry has its own clock
gate and is clocked only when it is written, so it needs no load
multiplexer.

A write reaches the copies through two register stages. The bridge's
decoded access is registered on the table's side and broadcast to the four
copies, and each copy registers it again and decodes its 32 entry-gate
enables locally. Every copy is written at the same edge. Only the enable
registers take the core reset, so a write that a core reset catches is
performed in all four copies or in none. A configuration read is served by
the copy of row 3, which is the row next to the north strip. Its entry is
registered on the table's side, and the bridge's response register takes it
one cycle later, which leaves a full cycle for the wire to the bridge.

Edges are counted from edge 0, which ends the cycle in which the bridge
decodes the access.

.. list-table::
   :header-rows: 1

   * - Edge
     - Write
     - Read
   * - 0
     - Enable, index and data registered on the table's side
     - Enable and index registered on the table's side
   * - 1
     - Registered again in every copy
     - Index registered again in every copy
   * - 2
     - Entry written in every copy. The bridge answers.
     - Entry of row 3 registered on the table's side
   * - 3
     -
     - The bridge registers the read data and answers.

A write of ``SSID_PROFILE`` is therefore answered two cycles later than a
write of another top register, and a read three cycles later. The write
response leaves the bridge at the edge at which every copy takes the new
word. A descriptor that T1 captures at that edge or later is looked up in
the new word on every pipe, so every descriptor presented once ``BVALID`` is
high sees the new profile. A descriptor presented earlier, while the write
is outstanding, sees the old or the new word, as the interface document
allows.

The copies add 2,254 flops and 101 clock gates to the top, counted from the
RTL: 2,112 entry flops and 96 entry gates for the three extra copies, 28
broadcast flops and one gate in each copy, and 30 flops and one gate on the
table's side.

The row copies were chosen over one table whose entries are buffered along
the strip to a 32:1 multiplexer beside each pipe's T2 registers. Both were
placed from the same floorplan (runs T5-A and T5-B). With one table, the
704 entry bits run the length of the strip to eight multiplexers: the T2
registers kept 202 ps of setup slack at the slow corner and the placement
had 156 slew violations. With the copies the multiplexers read entries
placed beside them, the T2 registers kept 282 ps and there were 107 slew
violations, for 3,972 more cells (904 um2) in a die that does not change.
The write path has slack in both (211 ps with copies, 371 ps with one
table).

The bucket loop
---------------

A bucket written for descriptor n must serve the same policer's descriptor
n + 1. The arrays are read at edge 6 and written at edge 10, so the
descriptors 1 to 4 slots ahead of a descriptor have not yet written what it
reads. Their values are taken from the pipeline instead: the loop register
(S7) holds the descriptor one slot ahead, and the holding registers H1 and
H2 hold copies one and two cycles older. The newest matching source wins,
and with none the stored value is used. Data read in the cycle of a write
to the same address (distance 4) is never used.

The loop closes in one cycle with one adder level:

- S5 computes the elapsed time e = now - stamp of the stored buckets and
  shifts it by the rate exponent, with an overflow flag beside the
  shifter. It also precomputes the rate R and 3R.
- S6 computes the stored source as one saturated multiply-add,
  T + (e << x) * m, saturated at 32 bits (full when the age is 2 or the
  policer has not been written since reset). From index compares made one
  stage early it picks the newest match among the sources that will stand
  at distances 2 to 4 in the next cycle (S7, H1 and H2 now), and it
  precomputes for the refill r of the chosen distance the values B - r,
  c - r, r and B - c.
- S7 selects the token count T of the chosen source (the loop register at
  distance 1, the source picked in S6, or the stored value) and computes in
  parallel T >= B - r (cap), T >= c - r (conform), T + r and T - (c - r).
  From these it forms the capped and the charged value of each bucket, the
  color, and the values to write. The stored value is capped here too.

A forwarded value is capped exactly like a stored one, so a flood of frames
larger than the burst on one policer never earns tokens from forwarding.

Policer set-up is an operation in a slot. At S3 it writes the profile index
table, at S7 it produces full buckets of the new profile, and it is a
forwarding source like any descriptor that meters.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Per slice
     - Macro
     - Size (um)
     - Use
   * - 1 client table
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 256 client entries
   * - 6 tuple banks
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 4 ACL and 2 QoS banks of 128 entries
   * - 2 bucket arrays
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - committed and peak bucket of 128 policers: tokens [31:0], stamp
       [59:32]

There are 72 macros in all. Each is used through a wrapper
(``sram_client_table``, ``sram_tuple_bank``, ``sram_bucket_array``) that holds
its chip select low while ``scan_en`` is high. The kit ships no usable
simulation model for these macros, so the project has its own in
``models/``.

A chip select rises only for a descriptor that needs the macro: the client
table for a valid descriptor, bank b for a valid descriptor with
``tuple_enable[b]`` set, the bucket arrays (read) for a valid descriptor
whose client is policed, and (write) for a descriptor that meters or a
set-up. Configuration operations select what they access.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - The slice's root-gated clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset from the top's reset register, active low, synchronous.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains.
   * - ``time_now``
     - in
     - 28
     - Free-running time from the top, on the ungated clock.
   * - ``pipe_valid``
     - in
     - 1
     - Descriptor valid, from T2.
   * - ``pipe_desc``
     - in
     - 96
     - Descriptor.
   * - ``pipe_default_action``
     - in
     - 8
     - SSID default action.
   * - ``pipe_default_qos``
     - in
     - 8
     - SSID default QoS action.
   * - ``pipe_tuple_enable``
     - in
     - 6
     - SSID tuple-enable mask.
   * - ``result_valid``
     - out
     - 1
     - Result valid, from S8.
   * - ``result``
     - out
     - 64
     - Result, with ``fill_drop`` = 0 (T3 adds it).
   * - ``cfg_*``, ``busy``
     - 
     - 
     - Configuration, below.

Configuration engine
--------------------

The top's configuration bridge sends each slice at most one request at a
time and waits for its response. It answers an access to ``SSID_PROFILE``
after a fixed wait for the table, as given under `SSID profile table`_.

.. list-table::
   :header-rows: 1

   * - Slice port
     - Dir
     - Description
   * - ``cfg_req_valid``
     - in
     - One-cycle request pulse.
   * - ``cfg_req_write``
     - in
     - Write (1) or read (0).
   * - ``cfg_req_addr[11:0]``
     - in
     - Word offset in the slice region (byte offset [13:2]).
   * - ``cfg_req_wdata[31:0]``
     - in
     - Write data.
   * - ``cfg_rsp_valid``
     - out
     - One-cycle response pulse, exactly one for each request.
   * - ``cfg_rsp_rdata[31:0]``
     - out
     - Read data, 0 for a write, held until the next response or the first
       edge of a core reset.
   * - ``busy``
     - out
     - A clear is in progress, or an operation is waiting or still in the
       pipeline.

Flop registers (``KEY_MASK``, profiles) are read and written directly. A
write is answered on the third clock edge after the request pulse, a read on
the fourth. The read data is registered ahead of the response multiplexer,
and that register takes it on the second edge after the request registers
load, because the profile and key mask multiplexers, whose select bits reach
every profile entry, need more than one cycle. The constraints give this
path two cycles for setup. The request registers hold over the edge between,
since the bridge sends a slice its next request only after the response to
the last one. A checker bound into every slice's configuration engine judges
this at every read in the bench's register and reset tests
(``make read-hold``).

The slices stand up to the die's width from the bridge, so the bridge
registers each slice's answer and takes the read data that the registered
answer selects at the next edge, two edges after the slice's response
register loaded, and answers the slave one edge after that: every slice
access takes one cycle more than the slice's own answer. The top's
constraints give the path from the slices' response registers to the
bridge's response register two cycles for setup, with hold at the launch
edge. A checker bound into the bridge judges, at every load of slice data in
the same tests, that no answering slice's read data changed on the edge
before (``make read-hold``).

Table reads, high-word table writes, clear steps and set-ups become
operations that wait for a slot at S1 as the interface document states.
The wait counter gives up after 64 cycles, so under full load an operation
enters 65 cycles after it was ready.

Clocks and clock gating
-----------------------

``clk`` enters on the north edge at the centre. Its trunk runs down the
centre channel and branches, with equal lengths, to eight root clock gates,
one per slice, in the row channel above the slice and next to the slice's
clock pin. A root gate passes the clock when its registered enable is set:

- a valid descriptor for the pipe at T1 or T2,
- the drain counter is not 0 (it reloads to 16 on each of the conditions in
  this list and counts down otherwise, which covers the 13 edges until the
  last holding register has cleared),
- a configuration request to the slice is outstanding, or the slice is busy,
- the cycle in which the slices see ``time_now[26:0]`` = 0 (the age step),
- the top's core reset (``rst_n`` after its register) is asserted. This
  term also opens the gate directly, past the enable register, so that the
  slices see every edge of even a one-cycle reset. The direct term comes
  from a copy of the reset register kept for the eight root gates and placed
  at their centre; the copy loads from ``rst_n`` at the same edge, so the
  gates open in the same cycle as before.

Each gate's enable and drain registers stand beside it, since the path from
the enable register to the gate has about 500 ps less than a cycle (the gates
sit at the head of the slices' branch), and the slice's busy output, which
leaves the slice late in the cycle, reaches the drain logic there.

A slice therefore stops completely while its pipe is idle, and wakes with
its pipelines empty.

The tree has two branches, each from a head buffer beside the ``clk`` pin:
the slice branch (``clk_slice_root``, the trunk to the eight root gates) and
the register branch (``clk_register_root``), which has a head of its own in
each region: ``clk_register_west`` (T1, T2 and the SSID table),
``clk_register_east`` (T3 and the drop threshold) and
``clk_register_centre`` (the bridge, the reset registers and the root gates'
enable and drain registers). ``axi_clk`` has one head,
``axi_clk_register_root``. Arrivals are taken midway between the early and
the late clock paths, as the port budgets take them, and a slice's flops at
its clock pin plus its insertion delay (the mean of its timing view's
early and late clock tree paths). The branches and regions are brought
together three times, each at the slow corner:

1. after the tree is built, on placement estimates: the tree builder
   builds each region's ungated registers (the T1 and T2 valid bits, the
   bridge's and the SSID table's control registers) as a subtree of their
   own beside the clock gates and delays it with a chain of buffers to the
   gates' latency; that chain is shortened until the ungated registers'
   mean arrival falls 20 ps before the region's gated registers', since the
   routes delay the sparse ungated subtree 13 to 22 ps more than the gated
   ones (routed top R12: the west region's ungated registers came 38 ps
   after its gated ones, 22 ps on the estimates). Then a delay chain before
   ``clk_register_root`` or ``clk_slice_root`` puts the slices' flops at the
   mean of the ``clk`` registers, and one before ``axi_clk_register_root``
   puts the ``axi_clk`` registers there too;
2. on the global routes, before the repairs: where a region's registers, the
   slices' flops or the registers as a whole come more than 10 ps before
   their reference, copies of the head go in right after it (the east
   region to the ``clk`` registers' mean, then the slices and the registers
   to each other). Routed, the regions part from the estimates: on the
   routed top R8 the east region came 103 ps and the slices 44 ps before the
   ``clk`` registers' mean;
3. on the routed database, in the ECO stage, the same on the extracted wires.

Only delay is added, so a region that comes later than the mean stays
where it is. The budgets, at the slow corner:

- port registers (T1 and T3): within 55.6 ps (5% of the period) of the
  ``clk`` registers' mean, the port register skew limit;
- the slice boundary: the slices' flops within 10 ps of the ``clk``
  registers' mean, the slices' clock pins within their trunk's spread;
- the east region: its mean within 10 ps of the ``clk`` registers' mean;
- ``axi_clk`` registers: at the ``clk`` registers' mean within 10 ps after
  the tree. At the fast corner they come earlier (69 ps in run X9), since
  the chain's cells scale more across corners than the tree's wires; the
  hold repair covers the crossings into ``clk``.

The project's clock report (``make top-cts``) gives each region's
registers, T1 and T3, and each slice's pin and flops at both corners, on the
tree's placement estimates.

Inside each slice, unit gates load the stage data registers only for a valid
slot, and profile, mask and staging flops only on a write. Every gate is an
ASAP7 ICG cell behind the wrapper ``clock_gate``, with its test enable on
``scan_en``.

``axi_clk`` clocks only the AXI4-Lite slave in the north strip. Its edges
are every second edge of ``clk``, and the two clocks are timed together.
Requests cross to ``clk`` as toggles that stay stable for a whole
``axi_clk`` cycle, so every crossing is an ordinary timed path.

Resets
------

``rst_n`` is registered once on ``clk`` in the top. That register is the
top's core reset and drives the slices' ``rst_n`` port, so the top and the
slices leave reset at the same edge. An in-reset level, high from the edge after ``rst_n`` is first
sampled low until one edge after the last core-reset edge, is seen by the
AXI slave at one ``axi_clk`` edge at least, and holds the core side of the
configuration bridge in reset. ``s_axi_aresetn`` resets the slave directly
and reaches the bridge through a register on ``axi_clk`` and a copy of that
on ``clk``, so that no path runs from the pin to a ``clk`` register in half
a cycle. The slave's ready and valid outputs come from ``axi_clk``
registers.

Scan
----

Every flop is a muxed scan flop (``SDFH``), swapped in by script after
synthesis. Each slice has four chains, which begin and end on slice ports.
The top has two ``clk`` chains and one ``axi_clk`` chain. ``scan_en`` is held
at 0 by case analysis in the ``func`` mode; in the ``shift`` mode it is an
ordinary input and every clock runs at 10 ns.

Floorplan
---------

The top is a 2:1 rectangle. The eight slices stand in two columns of four
rows, all in R0, with data flowing west to east inside each slice. Row r
holds ``u_slice``\ 2r in the west column and ``u_slice``\ 2r+1 in the east
column, and serves pipes 2r and 2r + 1. Row 0 is at the south edge and
row 3 next to the north strip. M7, the
top's only signal layer over a partition, is vertical, so east-west traffic
of the top travels in horizontal channels, and two columns halve that
traffic against four.

The slice's core is sized from its synthesis, after the scan flops are
swapped in: (cell area + macro area) / 0.54 = (3,968.9 + 3,430.9) / 0.54 =
13,703 um2. At 4.5:1 the height is 55.18 um, rounded up to whole row pairs
(0.54 um) as 55.62 um, and the width 246.4 um, rounded up to the M4 track
grid as 246.672 um, for 53.9% utilization. A 2.16 um margin gives an outline
of 250.992 x 59.94 um (synthesis of this release; the figures follow the
build's outline report). The client table stands at the west end, the six tuple
banks two to a column in the middle, and the two bucket arrays at the east
end, all on the south core edge in R0, so that their pins (left edge, M4)
face the logic that drives them. Columns stand at least 18 um apart, which
leaves rows of 14 um beside the 2 um keep-outs, enough for a tap in every
row. Each column's west edge stands 2.5 um east of a pair of M5 straps, so
that the rows on both sides of a 16.72 um column are fed by a strap pair
within 0.4 um of the keep-out. The upper tuple bank of a column stands
0.288 um (six M4 tracks) above the lower one, because the wide-metal rule
wants 72 nm between the upper bank's ``rd_out[0]`` pin and the lower bank's
obstruction.
The slice's ``pipe_*`` pins are on its west edge, ``result_*`` on its east
edge, and ``clk``, ``cfg_*``, ``busy``, ``time_now``, ``rst_n`` and ``scan_*`` at
mid-width on its north edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - slice array
     - 510.62 x 287.76
     - two columns of slices with a 7.78 um centre channel, four rows each
       with its 12 um channel above
   * - west strip
     - 45.97 wide
     - ``desc_*`` pins, T1, the four SSID table copies and T2 of all pipes,
       where the top's own scan chains start
   * - east strip
     - 34.17 wide
     - T3, ``tm_*`` pins
   * - north strip
     - 5.40 high
     - ``s_axi_*``, ``scan_*``, ``clk``, ``axi_clk`` and ``rst_n`` pins, AXI slave,
       configuration bridge, ``time_now``
   * - die
     - 595.08 x 297.54
     - 2:1

The registers and clock gates of T1, T2 and the SSID table are fenced into
the west strip, and those of T3 into the east strip, together with every gate
that connects only to one strip's cells, its ports or other such gates.
Without the fences the placer spread the T1 flops of an east-column pipe
over 290 um of channel, and their clock gate's subtree came 340 ps after
the mean register arrival.

The strips are sized from the top's own cell area first, at 54%: west
2,835.5 um2 needs 17.9 um over the core height, east 298.7 um2 needs 1.9 um,
and north 161.4 um2 needs 0.6 um, so the north strip keeps its minimum of
ten rows (5.4 um). The core is then 293.22 um high and the die 297.54 um,
and 2:1 makes it 595.08 um wide against the 539.0 um that the strips, a
514.85 um array with 12 um channels and the margins need. The surplus of
56.1 um is shared equally between the west and east strips, which gives
45.97 um and 29.95 um (run T6). The east column then stands 259.2 um east
of the west one, so the array itself is 510.62 um wide and the east strip
gains the 4.22 um that the narrower centre channel leaves. Every row
channel is 12 um wide at most (11.9 um once the slices are snapped to the
placement grid). The centre channel is 7.78 um wide, because the east column
stands a whole number of M7 pitches (48 x 5.4 = 259.2 um) east of the west
column (section Power grid). Both columns then step west by the placement
grid (0.192 um) until each column's west edge, where the slice's pins lie,
stands between 55% and 97% into its global-routing cell (0.57 um), which
puts them at x = 48.384 and 307.584 um with this release's outlines. The
step was made for the global router's last overflows, which sat in the
gcells of the west column's pins: before it, run T9 ended its 60 rounds with
5 there; after it, runs T11 and T12 still had 30 after 30 rounds but none
after 60, with the slice's views and the top's logic changed as well, so
the step's share in that is not known.

The floorplan keeps routing off the slices' west edges with blockages, since
the detailed router leaves its last violations there: M3 and M5 in a 0.1 um
band west of each edge (their via pads stood 61 nm from the slice's M4
obstruction, R8 and R9), and M7 from 0.08 um west to 0.12 um east of each
edge, which removes the three M7 tracks whose M6 via pads straddle the edge
(every routing violation of R12, E14 and E16 was such a via). M4, which
reaches the pins, stays open.

Power grid
----------

The slice routes signals on M1 to M6. Its grid has M1 and M2 rails, M5
straps at a 5.4 um pitch (over the macros too, to reach their M4 supply
rails) and M6 straps at the same pitch, which are the slice's supply pins.
Over each macro the M5 straps stand at half that pitch. The core grid stops
2 um from a macro's sides, where its M4 pins are, and runs up to its top and
bottom edges, so that the M6 strap just above the upper tuple banks stays
whole and the core M5 straps above a macro start on it and cross both rails
of the first row. With 2 um on every side the VSS rail of that row reached
M5 only through 5 to 7 um of M1 and M2 rail (0.551% in run V11, above
``u_committed_array``), and with 0.5 um above and below the M6 strap over
the upper tuple banks was cut (0.603% in the check of run R6, above tuple
bank 3).
The top routes M1 to M7. Its grid has pairs of 0.288 um M7 straps at a
5.4 um pitch, which land on the slices' M6 straps, and M8 and M9 straps in pairs on a 25 um
pitch, so that every VDD and VSS bump (50 um pitch per rail, VSS offset by
25 um in x and y, over the whole outline) has a strap of its net under its
pad. The rows of the strips and channels end 1 um from each slice, so one
more pair of M7 straps stands just inside the rows at every slice column's
west and east edge. Without them a rail beside a column was fed from one
end only, up to 8 um away, and no regular strap crosses the centre
channel.

The IR budget is split between the levels, 1.9% at the top and 0.5% in a
slice, at full-load power, which makes 3% at 1.25 times full load. The two
figures only add up if the slice's own run is fed where the top really
feeds it: the slice's IR analysis therefore takes its sources at the
crossings of the top's M7 straps with the slice's M6 straps, not along whole
straps, so that the drop along M6 between two landings is counted in the
slice's figure. The east column stands 259.2 um (48 M7 pitches) east of the
west column, so both columns have the same landings, and ``make
ir-sources`` fails if they differ.

The top's analysis takes each slice's current in at the middle of every
shape of its supply pins. The slice's LEF therefore gives each M6 strap as
pieces of 5.4 um, one M7 pitch, so that the current enters along the
strap as the landings draw it. With whole straps as pins, the current of a
slice entered at six points and the top read 17.4% where the same layout
with the pieces reads 3.2% (at the same power, 358 mW). The strap between a
piece's middle and its landing is then counted at both levels, which errs
on the safe side.

SRAM power for IR is the figure that the requirements give for each macro
accessed every cycle: 1.5 mW for a 256x64, 1.0 mW for a 128x64 and 1.4 mW
for a 1R1W 128x64. Sign-off adds that figure to the power of the macro's
Liberty view, so the views it reads carry no power of their own (``make
sram-views`` writes them from the kit's views, with the same timing). With
the kit's views, each SRAM counted 2.4 to 3.4 times its figure.

Slice port budgets
------------------

T2 to S1 and S8 to T3 are full-cycle paths across up to 300 um of channel
at the top. The top keeps 600 ps of each such path for its own register and
wiring, so every slice input has an input delay of 600 ps and every slice
output an output delay of 600 ps, against the slice's clock pin. This
leaves the slice 481 ps (1,111 - 600 - 30 ps of uncertainty) from its clock
pin to an output port, and the same from an input port to the setup of its
first register.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Side
     - Budget
   * - ``pipe_*``
     - west
     - input 600 ps
   * - ``result_valid``, ``result``
     - east
     - output 600 ps
   * - ``cfg_*``, ``busy``, ``time_now``, ``rst_n``, ``scan_*``
     - north, at mid-width
     - input and output 600 ps
