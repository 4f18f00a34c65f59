SSID table in row copies
========================

The routed top of the second pass (R3, signed off as V7) missed setup by
955 ps at SS. The SSID table's 32 entry-gate enables were decoded from the
configuration bridge's registers in the north strip and drove gates spread
along the 290 um west strip without a register between. Each of the eight
read ports also took all 704 entry bits, so the table's outputs crossed the
strip, and the bridge's configuration read crossed the die twice.

The table now registers the access on its side and broadcasts it to four
copies, one for each slice row. Each copy registers it again, decodes its
own enables and serves the two pipes of its row, and the configuration read
comes from the copy of row 3, next to the bridge. The bridge waits for it:
an ``SSID_PROFILE`` write is answered two cycles later than before and a
read also two cycles later, three cycles after the other top registers (see
the specification, section SSID profile table). The enable flops of the four
copies have one input, and a first synthesis merged them into one, so they
carry a keep attribute.

The copies were chosen over a single table with each pipe's multiplexer
beside its T2 registers by placing both, and the commit before either, from
the same flow scripts and the first pass's routed slice views (runs T5-base,
T5-A and T5-B). The figures are placement estimates at the slow corner with
ideal clocks, read by a short STA script on each 3_place database.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS / TNS (ps)
     - T2 profile registers (ps)
     - Table registers (ps)
     - Cells
     - Area (um2)
     - Slew violations
   * - T5-base
     - one table, unregistered write
     - -174.0 / -1,809.5
     - 228.9
     - 155.7
     - 29,268
     - 3,098.8
     - 44
   * - T5-A
     - one table, multiplexers in the T2 stage
     - -224.6 / -3,098.2
     - 202.1
     - 371.1
     - 29,703
     - 3,172.3
     - 156
   * - T5-B
     - four row copies
     - -92.2 / -1,073.0
     - 282.5
     - 211.3
     - 33,240
     - 4,076.4
     - 107

In none of the three is an SSID path among the failing ones: the worst
paths are the slices' configuration responses into the bridge's response
register and ``tm_fill`` into T3. The first pass's 955 ps miss came after
global routing, which these figures do not include. The copies give the T2
registers 80 ps more than one table and 49 fewer slew violations, because
the 704 entry bits no longer run the length of the strip, for 13.6% more
cells.

Bench (B4)
----------

A new bench run, ``ssid``, writes every entry with a distinct pattern, reads
each one back and looks it up from all eight pipes, then does the same with
the complements. Six templates hit one bank each, with the SSID masked out
of the ACL keys, so every bit of every entry changes a result on every pipe.
The generator's model was used to confirm that no single bit of any entry
goes unseen on any pipe. ``signoff run signoff/policy_mapper.toml --only
lock,design,bench`` passes 15 of 15 items, and the slice's configuration 14
of 14. The workload's figures are unchanged::

   FIGURE results_per_cycle 8.000
   FIGURE latency_cycles 11

The run was seen to fail on four planted faults, each in a copy of the RTL
built outside the project: row 2's copy never written, entries 0 to 15
aliased with 16 to 31, the second port of a copy reading the first pipe's
SSID, and a read answered one cycle early.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - ``ssid``
     - ``keys``
     - ``registers``
   * - Row 2 never written
     - fail
     - fail
     - pass
   * - Entries aliased
     - fail
     - fail
     - pass
   * - Second port on the first SSID
     - fail
     - fail
     - pass
   * - Read answered early
     - fail
     - pass
     - fail

Mutants (M4)
------------

``signoff run signoff/policy_mapper.toml --only lock,design,bench,mutants``
on the committed RTL (1,039 s)::

   93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The two survivors are those of M3 (see Bench and mutants), neither in the
new logic. Mutants drawn in the new logic (an entry flop of row 0, a bit of
the read register, row 2's enable stuck at 0, an entry gate's test enable)
were all caught.

Synthesis and reset (S3)
------------------------

The top was synthesized in the flow on the slice's routed views, and the
same steps were run on the previous commit for comparison. The cells are the
top's own, without the eight slices, before the scan flops are swapped in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - S3
   * - Cells
     - 14,242
     - 15,245
   * - Flops
     - 3,266
     - 5,520
   * - Clock gates
     - 72
     - 173
   * - Area with the slices (um2)
     - 68,551.5
     - 69,278.4

The 2,254 flops and 101 gates added are those counted from the RTL. Fewer
buffers were needed (1,378 against 1,765) because each entry bit now feeds
the multiplexers of two pipes.

The outline script was run alone on S3's netlist with the scan flops
swapped in. The die stays 595.08 x 297.54 um, but the west strip's cells
grow from 1,828.4 to 2,835.5 um2, so the strip widens and the slices move
east. The strips of the floorplan, and the specification's derivation of
them, change at the next floorplan run::

   strips_um west 46.831 east 30.809 north 5.460     (before: west 43.427 east 34.213)

The four-state reset simulation passes on the RTL and on this netlist (with
the slice netlist of the previous commit), and ``make reset-x-faults`` still
sees both planted faults fail. The scan shift simulation needs the routed
top and was not run.
