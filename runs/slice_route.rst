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
