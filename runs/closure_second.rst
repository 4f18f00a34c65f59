Closure, second pass
====================

This pass starts from a new machine with an empty build folder, so every
stage was built again from the committed files. The slice runs used 8
threads; the top run used 8 threads from its clock tree on and 4 threads
through placement.

Slice: two-cycle read and the V9 misses (runs S5, K9, G5)
---------------------------------------------------------

Sign-off of R4 (run V9) left the configuration read at -34.1 ps, from
``u_config.request_address[5]`` through the profile and key mask
multiplexers to ``register_read_hold[14]``. The read data register now loads
on the second edge after the request registers, and the constraints give
that path two cycles for setup with hold at the launch edge. The request
registers cannot load on the edge between, because the bridge waits for each
response. The bound checker (``make read-hold``) judged 1,943 loads in the
register and reset tests with no miss, and the planted one-cycle load gave
1,904 misses. Flop-register reads are answered one cycle later; the top's
bench, coverage and mutants pass as before (top 15 of 15 bench items,
slice 14 of 14; two survivors at each level, as listed in the bench record).

The other V9 misses were taken to the flow:

.. list-table::
   :header-rows: 1

   * - V9 miss
     - Cause
     - Change
   * - 33 data pins up to 0.347 ns
     - repairs left no margin for the routed wires
     - ``SLEW_MARGIN = 20``
   * - hold -8.1 ps at the descriptor inputs (FF)
     - the flow's margin of 6 ps, against 14 ps lost once routed
     - ``HOLD_SLACK_MARGIN = 15``
   * - 11 register clock pins up to 75.1 ps
     - the leaf of ``u_client.s2_op_profile`` (a BUFx24 70 um from six
       registers) was never split, since the tree builder's dummy load on
       it made it look like an inner net
     - the leaf split skips dummy loads (43 nets split with 128 buffers)
   * - drop 0.57% / 0.60% at ``tuple_bank[5]``'s supply pins
     - M5 straps over the SRAMs at 5.4 um
     - SRAM grid straps at 2.7 um

In a first clock tree run of this pass, before these changes, the unsplit
leaf read 61.8 ps at TT on placement estimates, on the same six registers
as V9's worst pins.

Global route first stopped at once, twice, on the same edge::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (163, 46) usage=2612 limit=2600

The gcell lies at (92.9, 26.2) um, where the tree builder stacks the
BUFx24 heads of the profile entries' gated clocks in one column. Run in the
flow with the clock nets' non-default rules taken off, the same database
routed with no overflow; with only the clock layers pinned to M4 to M6 it
failed again. Outside the flow (a scratch session with the same database,
libraries and adjustments) it routed with the rules kept, so the trigger is
not fully understood. The rules are now taken off in the slice's
pre-route hook, so the clock nets route at single spacing.

.. list-table::
   :header-rows: 1

   * - At SS (ps)
     - G4 (first pass)
     - G5
   * - setup WNS / TNS after the tree
     - 6.0 / 0
     - 13.2 / 0
   * - setup WNS / TNS, global route
     - -5.7 / -5.7
     - -1.6 / -2.2
   * - hold SS / FF, global route
     - 13.1 / 5.5
     - 18.8 / 14.6
   * - cells, global route
     - 30,833 (4,946.8 um2)
     - 34,472 (5,217.4 um2)
   * - overflow
     - 0
     - 0

The worst setup path at global route is now the policer's profile lookup
(``u_client.s3_policer[1]`` to ``u_policer.s4_profile[50]``, -1.6 ps), and
the configuration read no longer appears. The outline is 250.992 x 59.94 um
(15,044 um2) from synthesis. The hold margin added about 2,700 cells
(5.5% of area) over G4.

The SRAM clock taps did not settle: after five passes the committed array
is clocked 37.1 ps after the mean register arrival and the peak array
11.7 ps before it (R4: within 5.5 ps). The new leaf split changed the
tree's nets between passes, and the tap search swung between 37 and 98 ps.
This needs a fix in the tap search before the next routed run.

The slice was not detailed-routed in this pass: its detailed route takes
about three and a half hours, which did not fit the time left, so V9
remains the latest sign-off of a routed slice.

Top: clock tree and global route on the new slice views (run T9)
----------------------------------------------------------------

The top was rebuilt from synthesis on the committed flow (the first pass's
T7 settings), with G5's placed slice views through placement and its views
at global route from the clock tree on. Placement read setup -54.3 ps, TNS
-460 ps on ideal clocks. The slice insertion of G5's views put the slice
flops at 728.4 ps at SS, and the register branch needed one delay stage
(registers at 743.5 ps) and the ``axi_clk`` branch 15::

   Clock balance pass 2, chains clk_register_root 1 clk_slice_root 0 axi_clk_register_root 15:
      clk registers 743.5 ps, slice flops 728.4 ps, axi_clk registers 741.6 ps
   [INFO RSZ-0032] Inserted 4258 hold buffers.
   Hold repair stopped: RSZ-0060
   cts (placement): slow setup WNS -301.5 ps TNS -4985.0 ps, fast setup WNS 58.7 ps,
      slow hold WNS -160.5 ps, fast hold WNS -158.9 ps, cells 30947 (4812.1 um2)

Against T7 (-199.9 ps setup, -143.0 / -162.2 ps hold) setup is 100 ps
worse after the tree, while hold is about the same and again stopped at the
12% buffer budget. The register tree is as deep as before (about 740 ps),
since the slices' flops set its depth.

Global route did not converge. After 60 rounds five edges stayed over
capacity, every one in the gcell column from x 48.45 to 49.02 um, which
holds the west column's west edge (x 48.576 um) and its pins::

   M6             1035484         68302            6.60%             1 /  0 /  4
   Total         10173294       1314590           12.92%             1 /  1 /  5
   [ERROR GRT-0116] Global routing finished with congestion.

The slice's west edge leaves 0.126 um of that column outside the slice, so
its horizontal capacity is 0 and every net into a west pin needs the
neighbouring column. T7 converged with the same column position on the
first pass's slice, whose pins lay differently. Placing the columns so that
the slice edges fall on gcell boundaries is the fix for the next run. The
timing on the global routes could not be read, since the failed database
keeps no routes.
