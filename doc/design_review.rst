Design review
=============

The plan of the policy mapper was reviewed before design work by reading
the requirements and the plan and working concrete cases through them. Each
row below is a fault that was shown with a failing case, the fix now in the
specification, and the test or run that covers it. A cover marked *open* has
no result yet, and the README lists it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - With the bucket arrays read at edge 8, the refill after the read (a
       subtract, a saturate, a rate multiply, an add and a cap) needs about
       920 ps against 816 ps left. Reading one edge earlier made the
       descriptor three slots behind read at the edge of the write.
     - serious
     - Arrays read at edge 6 beside the tuple banks, elapsed time at edge 7,
       capped refill at edge 8, loop at edge 9, write at edge 10 from the
       loop register, with four forwarding sources.
     - Placed timing of the loop at SS (runs). Bench run ``policer``,
       distances 1 to 5.
   * - 2
     - Forwarded bucket values were never capped. With CIR of one token a
       cycle, a burst of 1,000 and a 1,200-byte frame every cycle, frame 201
       saw 1,200 tokens and was green.
     - serious
     - The loop caps forwarded values like stored ones, with per-distance
       constants from S6 so that one adder level stays in the loop.
     - Bench run ``policer``, flood of frames larger than the burst.
   * - 3
     - A hashed tag did not prove an exact match: a 47-bit tag and a 7-bit
       index cover 54 key bits, and a wider tuple let two keys share index
       and tag.
     - serious
     - Index and tag are an invertible function of the masked key, and both
       key formats are at most 54 bits wide.
     - Bench run ``keys``, two keys that share the index and differ in the
       tag.
   * - 4
     - A core reset during an accepted AXI transfer hung the port, and a
       one-cycle ``rst_n`` between ``axi_clk`` edges was not seen by the
       slave.
     - serious
     - A registered in-reset level, stretched to cover an ``axi_clk`` edge,
       makes the slave accept nothing and answer held transfers with SLVERR.
     - Bench run ``core_reset``, with an access waiting when ``rst_n``
       falls and one-cycle resets on each ``axi_clk`` phase.
   * - 5
     - After an AXI reset the core kept a pending read, whose data answered
       the next read and shifted every later one.
     - serious
     - The core side of the bridge is cleared by a registered copy of the
       AXI reset, and a response still due from a slice is discarded.
     - Bench run ``axi_reset``.
   * - 6
     - A software clear of a policer never took effect under traffic,
       because descriptors in flight wrote the old tokens back.
     - serious
     - Policer set-up travels down the bucket pipeline in a slot as a write
       of full buckets, so forwarding orders it. The bucket-valid bits are
       cleared only by reset.
     - Bench run ``policer``, set-up under full load.
   * - 7
     - The die estimate could not hold its own floorplan: four 55 um rows
       and four 12 um channels need 268 um of a 265 um die, and the strips
       held too little area for the top's cells.
     - serious
     - Strips are sized from the top's cell area first, and the die then
       follows at 2:1.
     - First synthesis area, the floorplan check, placed utilization of the
       strips.
   * - 8
     - The profile index lived with the client, so two clients on one
       policer with different profiles capped each other's buckets.
     - minor
     - A 128-entry table of profile indexes per policer, in flops.
     - Bench run ``policer``, two clients on one policer.
   * - 9
     - A 32-bit write to half of a 64-bit entry overwrote the other half or
       exposed a torn entry.
     - minor
     - A 64-bit staging register per slice; the macro is written with the
       high word.
     - Bench run ``collisions``, torn-entry attempt.
   * - 10
     - With eight R0 copies the clock pin faced the centre channel in one
       column only, so the other column missed hold on T2 to S1.
     - minor
     - ``clk``, ``cfg_*`` and ``time_now`` pins at mid-width on the slice's
       north edge, root gates in the row channel above.
     - Placed clock latency of all eight slices (clock-tree run, *open*).
   * - 11
     - With ``scan_en`` held at 1 in shift, gated flops were untimed and the
       fall of ``scan_en`` was timed in no mode.
     - minor
     - Case analysis on ``scan_en`` in ``func`` only.
     - Sign-off timing in the ``shift`` mode (*open*).
   * - 12
     - A one-cycle ``rst_n`` did not reach an idle slice, because the
       registered gate enable opened after the reset had gone.
     - minor
     - The registered core reset opens the gate directly, past the
       enable register, and the slices get the same registered reset.
     - Bench run ``core_reset``, one-cycle reset with idle slices.
   * - 13
     - Counter wrap was not resolved while a slice was gated: a policer idle
       for a multiple of the counter range plus 100 cycles saw 100 cycles.
     - minor
     - A 2-bit age per policer, advanced at every half wrap with the gates
       opened for that cycle.
     - Bench run ``wrap``.
   * - 14
     - The bench cannot see chip selects, and from an all-ones start every
       select is high before reset.
     - minor
     - The select targets are counted from the idle and full-load activity
       by the project's power script, after reset.
     - Power script (*open*).
   * - 15
     - The TM budget is 359 ps, not 389 ps: 1,111 - 722 leaves out the
       30 ps of setup uncertainty.
     - minor
     - The plan states 359 ps.
     - Sign-off port budgets at the top (*open*).
   * - 16
     - An AXI reset while a slice still holds a read lets the old response
       complete the next read with the wrong data and OKAY.
     - serious
     - After the AXI reset the slave raises no ready until every access
       still at a slice has finished and its response has been discarded. A
       clear answers at once, so it leaves no response behind.
     - Bench run ``axi_reset``, with an access pending and during a clear.
   * - 17
     - A table access that takes a slot under full load made the losing
       descriptor miss its ACL lookup, so a denied flow was permitted, and a
       lost client read escaped its policer.
     - serious
     - A descriptor that loses any lookup is dropped, flagged and counted,
       and charges no policer.
     - Bench run ``collisions``.
   * - 18
     - After a one-cycle core reset the slave answered SLVERR but the core,
       already out of reset, still started the write, whose late response
       then completed the next access.
     - serious
     - The core side of the bridge is held in reset by the same stretched
       level that the slave sees, and tracks the request toggle while in
       reset, so no access answered with SLVERR is started afterwards.
     - Bench run ``core_reset``, one-cycle reset on each ``axi_clk`` phase.
   * - 19
     - No test could reach the ``time_now`` wrap on which idle policers
       depend (half a wrap is millions of cycles).
     - minor
     - ``TIME_NOW`` is loadable by software.
     - Bench run ``wrap``, one and two half wraps with the slice awake and
       asleep.
   * - 20
     - The split IR budget could omit the drop along the slice's M6 straps
       between the top's via landings, since the slice run fed every strap
       at its ends.
     - minor
     - The landing positions are fixed in the floorplan, and the slice's IR
       run is fed only at those points on M6, against its 0.5% limit.
     - Slice IR run (*open*).

Checked with no fault: pin counts and pitch on every edge, row-channel track
counts, the ``desc_`` and AXI budgets, the 11-cycle latency against 13, the
IR split (1.9% + 0.5% = 2.4% at full load, 3.0% at 1.25 times), the idle
and partial power ratios, the gated-flop share and the SLVT share.

SSID table in four row copies
-----------------------------

The change that holds the SSID profile table in four copies, one for each
slice row, written through a registered broadcast, was reviewed in the same
way. The review read the specification, the interface document and the change
itself (the table and its row copy, the configuration bridge, the top level,
and the ``ssid`` run of the bench generator). Writes, reads and both resets
were then worked through the RTL cycle by cycle in a simulation of the top.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 21
     - A copy that takes a write one edge after the others, or a copy whose
       write enable misses the core reset, passes every bench run. The
       ``ssid`` run writes an entry only while no descriptor uses it, with no
       reset, and reads back from row 3 alone. Both faults were planted in the
       RTL and gave BENCH PASS in all eleven runs.
     - minor
     - The ``ssid`` run writes entries while every pipe looks them up, resets
       the core at each edge of a write and of a read, and resets the AXI
       slave during both. The bench requires one switch slot for all pipes of
       a group. The interface must then say for ``SSID_PROFILE`` that all
       pipes switch at one slot, where it now leaves the order free.
     - Bench run ``ssid``, which both planted faults fail. The interface's
       table of configuration against traffic now states the one switch
       slot.
   * - 22
     - Until an entry is written, each copy holds its own power-up or scan
       contents. With four different words in entry 9, a read returned
       ``0x00CC2A31`` (the copy of row 3), while pipes 0 to 5 looked the SSID
       up in three other words. The interface gives no reset value and does
       not say that an entry must be written before it is used.
     - minor
     - The interface states that every entry must be written before
       descriptors use its SSID, that an unwritten entry can differ between
       pipes, and that a read returns the word of pipes 6 and 7.
     - The model refuses a lookup of an unwritten entry, so no run depends
       on one. The interface's register map now states the rule.
   * - 23
     - The Floorplan section sizes the strips from 1,842.3 um2 of west-strip
       cells, the area before the copies, and from a slice array 513.12 um
       wide (531.44 um needed, 63.64 um surplus). The copies add 904 um2,
       which the same derivation turns into a west strip of 17.3 um instead
       of 11.6 um. The array is now 510.62 um, so the strips of the table
       (43.45 um and 34.19 um) and the 4.32 um of margin add up to 592.58 um
       against a die of 595.08 um.
     - minor
     - Derive the strips again from the synthesized west area with the
       copies and the 510.62 um array, and give the widths that the
       floorplan script uses.
     - The Floorplan section derives the strips from run T6 (west 45.97 um,
       east 34.17 um, 2,835.5 um2 of west-strip cells), and ``make
       ir-sources`` takes the same west strip. Placed utilization of the
       strips (*open*).
   * - 24
     - The specification places the copy of row r beside pipes 2r and 2r + 1
       and serves reads from row 3 as the row next to the north strip, but
       the Floorplan section never says which slices form a row or which row
       is north, so neither claim can be checked from it.
     - minor
     - The Floorplan section gives the position of each slice.
     - The Floorplan section names the slices of each row (run T6 places
       ``u_slice0`` and ``u_slice1`` at y 2.3 um and ``u_slice6`` and
       ``u_slice7`` at y 217.7 um). Floorplan check (*open*).

Checked with no fault: the access timing table (a write answered at edge 2,
the edge at which all four copies take the word, and a read at edge 3, two and
three cycles after the other top registers), and a write and a read taken
together, where the read returns the new word. Under load on all eight pipes
every pipe switched with the same descriptor, three cycles before the slave
raised ``BVALID``, so the promise that a descriptor presented after ``BVALID``
sees the new word holds. A core reset of one to three cycles at each of the
first eleven edges of a write left the word written in all four copies or in
none, with OKAY only when it was written, and a read cut by a reset was never
answered OKAY with stale data. An AXI reset at each edge of a write finished
every write that the bridge had taken, and the next access was answered
correctly. The new enable flops are known after reset, and the project's
four-state reset check passes. A flat synthesis with the flow's frontend keeps
the four copy enable flops, which merge into one without the ``keep``
attribute, and counts 2,254 more flops and 101 more clock gates than the
single table, as the specification says. The read path has one register on the
table's side and one in the bridge, with no logic between them beyond the
bridge's read multiplexer. In scan shift the copies shift like every other
flop, because their gates pass the clock on ``scan_en``. The 101 extra gates
add about 0.11 mW of clock-pin power at idle, an estimate from the
typical-corner Liberty view (1.25 fJ per cycle and gate at 0.7 V) that leaves
out the tree's own buffers. A flop register of a slice answers on the third
edge after the request pulse, as the Configuration engine section says.
