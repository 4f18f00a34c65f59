Slice clock tree and routing
============================

The slice's clock tree is built from the placed database (P5) by the flow's
tree builder and the project's hooks. The SRAM clock pins are taken off
``clk`` before the tree is built and put back afterwards, clock wires are
estimated as M5, and setup and hold are repaired at both corners after the
SDC is read again against the built tree. Runs C1 to C5 changed only the
way the SRAM pins go back on the tree and the hold margin.

SRAM clock pins
---------------

Each SRAM clock pin is 25 fF, the load of about forty register clock pins,
and every SRAM input needs 50 ps of hold. Where the pin is clocked decides
how many hold buffers the slice needs.

- C1 hung each pin on the nearest leaf. Eight of eleven went on leaves of
  the unit-gate tree, 35 to 125 ps ahead of the mean register arrival, and
  the peak bucket array 47 ps behind it. Hold repair stopped at -26.7 ps
  (fast) after 297 buffers.
- C2 chose among the leaves of the ungated tree by their driver's arrival.
  The pins still came out 18 to 56 ps late, since the pin and its wire slow
  the leaf, and four SRAMs shared one leaf.
- C3 chose in two passes, the second correcting for what the pin adds, and
  allowed inner nets of the tree. No net near the SRAMs was early enough,
  and hold repair ran out of buffers (RSZ-0060, 5,721 buffers).
- C4 gives each SRAM clock pin a buffer of its own beside the pin, tapped in
  two passes where the arrival comes nearest the mean. The eleven pins then
  arrive within -21 and +2 ps of the mean at the slow corner::

     Clocked tuple_bank\[0\].u_bank.u_ram/clk through sram_clock_buffer_10 from delaynet_21_clk, 28.1 um from its driver: 346.9 ps (-12.4 from the mean)
     Clocked u_peak_array.u_ram/wclk through sram_clock_buffer_0 from clknet_leaf_58_clk, 32.0 um from its driver: 338.0 ps (-21.3 from the mean)

  Hold repair still ran out of buffers. It started with 4,744 failing
  endpoints, most of them scan inputs driven straight from the previous
  flop, against a hold margin of 15 ps on top of the 8 ps uncertainty.
- C5 repairs hold with a margin of 6 ps, the gap between flat and block
  timing. Hold closes at both corners with 3,910 buffers, and the tree
  spreads 59.8 ps (slow) around a mean of 359.5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Hold WNS, slow (ps)
     - Hold buffers
     - Cells
     - Utilization
   * - P5, placed
     - +17.3
     - -4.0
     - +12.4
     -
     - 27,150
     - 53.9%
   * - C1
     - +11.3
     - -26.7
     - -20.3
     - 297
     -
     - 62.2%
   * - C2
     - +10.4
     - -22.8
     - -4.5
     - 66
     - 34,060
     - 62.6%
   * - C3, C4
     - stopped
     -
     -
     - over 5,700
     -
     -
   * - C5
     - +11.3
     - +6.0
     - +6.5
     - 3,910
     - 29,835
     - 60.3%

The 3,910 hold buffers are 13% of the slice's cells. Most of them sit on
scan inputs, whose chains are stitched by location without regard to clock
arrival. A chain order that follows arrival would need fewer; it is not
done.

Global route
------------

With the platform's layer adjustment of a quarter on every layer, global
routing left 18 edges over capacity after 30 iterations, all within a few
microns of (66, 50) um, beside the client table where its inputs' hold
buffers crowd (G1). Derating M3 to M6 by a fifth and M2 by a quarter left
none (G2)::

   Total          1647800        448640           27.23%             0 /  0 /  0

Timing on the global routes, after repair, was +8.0 ps setup (slow) and
+6.9 ps hold (slow). Hold at the fast corner missed by 17.2 ps on one
endpoint, ``tuple_bank[4].u_bank.u_ram/addr_in[3]``, whose SRAM clock is
55 ps later than the launching flop, and repair left it standing.

Detailed route and final stage (R1)
-----------------------------------

Detailed routing of G2 took 2 h 18 min on eight threads, part of it beside
other runs, and ended with three violations after 64 iterations::

   [INFO DRT-0199]   Number of violations = 14654.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2797.
   [INFO DRT-0199]   Number of violations = 2164.
   [INFO DRT-0199]   Number of violations = 296.
   [INFO DRT-0199]   Number of violations = 84.
   [INFO DRT-0199]   Number of violations = 3.    (last)

All three are M4 spacing between a tuple bank (0, 2 and 4) and the
``read_data[0]`` wire of the bank beside it (1, 3 and 5), at the same
height in each pair::

   violation type: Metal Spacing
   	srcs: inst:tuple_bank\[0\].u_bank.u_ram net:tuple_bank\[1\].u_bank.read_data\[0\]
   	bbox = (54.8800, 23.7600) - (54.9040, 23.8080) on Layer M4

The pairs stand too close for the lowest read-data pin of the right-hand
bank to leave without passing the left-hand bank's edge. The gap between
the banks of a pair must grow, or that corner get a routing blockage; this
is not done yet.

The final stage (fill, extraction and the GDS) gave, on the extracted
parasitics::

   final (extracted): slow setup WNS -32.8 ps TNS -86.8 ps, fast setup WNS 184.7 ps, slow hold WNS 3.6 ps, fast hold WNS -18.4 ps, cells 49831 (8677.9 um2), utilization 88.4%

The cell count and utilization there include the decap and filler cells.
The worst setup path is the slice's configuration read, from
``u_config.request_address[1]`` through the read multiplexer into
``u_config.cfg_rsp_rdata[5]``, where a weak register output drives a wire
buffer chain and an AO32x1 drives 16 fF with a 258 ps slew. Nothing was
repaired after the detailed route; an ECO stage on the routed database is
not written yet.

Sign-off (V1)
-------------

``signoff run signoff/policy_slice.toml --record`` on R1, its views and its
GDS, in about ten minutes on six cores::

   SIGNOFF FAIL policy_slice (not signed off): 21 passed; failed: structure, routing, ir, slack, clocks, electrical

Passed: lock, design, bench, coverage, mutants (97% and 95%), equiv (with
``scan_en`` at 0), lvs (traced, the kit has no LVS deck), drc (no marker
beyond the stock ones), placement, macros, grid, size, parasitics, corners,
crossings, constrained, exceptions and sdc. Power on the bench's workload
was 43.4 mW, 36.7 mW of it in the SRAMs (an estimate on the abstract SRAM
model).

Failed, each now a row in ``signoff/pending``:

- slack: setup -32.8 ps (func, SS; 7 endpoints) on the configuration read;
  hold -18.4 ps (FF, both modes; 15 endpoints) worst at
  ``tuple_bank[4]`` ``addr_in[3]``.
- electrical: 3 data pins over the 0.32 ns slew limit, worst 0.342 ns.
- clocks: 7 register clock pins over the 60 ps clock slew limit, worst
  307.7 ps at ``u_client.s2_op_profile[5]``.
- routing: the 3 M4 spacing violations of R1.
- ir: 2.04% (14.3 mV) on VDD and VSS at ``tuple_bank[3]``, against 0.5%. The
  M5 and M6 strap pitches of the slice grid were set for the 0.5% share and
  are too sparse for the SRAMs; the grid must be denser over the banks.
- structure: the result bits 60 to 63 (set at the top or 0) and
  ``mac_hash[7]`` (unused, since a VLAN pool holds at most 128 entries) were
  not listed. They now are, under ``[[allow]]`` with those reasons, and
  ``--only structure`` passes.

A second run (V2), with the two ``[[allow]]`` entries and the open items in
``signoff/pending``, ended::

   SIGNOFF OPEN policy_slice (not signed off): 23 passed; open: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults
