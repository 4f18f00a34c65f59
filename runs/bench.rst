Bench and mutants
=================

The bench's ten runs were run through ``signoff run --only
lock,design,bench`` at both levels (the slice is tested where it stands, by
the top's bench). All pass on the RTL. The workload prints::

   FIGURE results_per_cycle 8.000
   FIGURE latency_cycles 11

so the design returns eight results a cycle, 7.2 G descriptors/s at
1.111 ns, 11 cycles after each descriptor (B3). All ten runs take 9.6 s in
the sign-off's Verilator build.

The first mutant run (M1, top level) missed both bars::

   fail all: 60 % (at least 85), 18 of 30 caught
   fail control: 65 % (at least 70), 13 of 20 caught

A mutant sits in one of the eight slice instances, or in one profile or
policer entry, while the runs exercised most features on one or two slices
and few of the 26 profiles and 128 policers of each. The runs were
extended, from the specification and the model, so that every slice is
covered: every profile and mask word of every slice is written and read
back, all 128 policers of every slice are set up by broadcast and metered
through profiles chosen so that a wrong profile index changes a color, each
slice sleeps through half wraps on both clock parities, and exact bucket
edges (one unit short, one unit over) are metered.

.. list-table::
   :header-rows: 1

   * - Level
     - M1 (all, control)
     - M2 (all, control)
   * - ``policy_mapper``
     - 18 of 30, 13 of 20
     - 28 of 30, 20 of 20
   * - ``policy_slice``
     - 17 of 30, 13 of 20
     - 29 of 30, 19 of 20

After the root gates were changed to take the registered core reset, the
top's run was repeated (M3, ``signoff run --only
lock,design,bench,coverage,mutants``): the bench passes 14 of 14 items,
lines and branches are both covered to 100%, and 28 of 30 mutants and 20 of
20 control mutants are caught, in 608 s. The two survivors are the first
two below.

Survivors left, none of which changes a result that the specification
defines:

- ``config_bridge``, ``!core_in_reset`` stuck at 1 in ``decode_now``: an
  SSID profile write taken just before a core reset still happens, which the
  interface allows for an access begun before the reset.
- ``root_gate_control``, the wake term of one gate stuck at 1: the slice's
  clock is never gated. This changes power only; the tool's equivalence
  proof did not finish in its time.
- ``slice_config``, one bit of the busy drain counter stuck at 0: ``busy``
  falls about five cycles early after an operation. The interface gives no
  cycle count for it, so no run can tell.
- ``LOST_COUNT`` bit 15: reaching it takes 32,768 lost results, over two
  million cycles.
