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

Lost reset of a slice's response valid
--------------------------------------

A fault in ``slice_config`` that removes the core-reset assignment of
``cfg_rsp_valid``, so that the register keeps its value while ``rst_n`` is
low, shows at the ports of ``policy_slice`` only: the port keeps its last
value through a core reset, and is unknown from power-up until the slice's
first edge out of reset. No output of the top shows it in the functional
mode, so neither the bench, which sees only the top's ports, nor the
sign-off's mutant runs of either level can catch it:

- the bridge takes a slice's response only through
  ``cfg_rsp_valid & request_outstanding``, and nothing inside the slice
  reads the port;
- ``request_outstanding`` is cleared at every edge at which the stretched
  in-reset level ``core_in_reset`` is high: from the slice's first reset
  edge to its first edge out of reset, where the register takes
  ``response``, the same value as without the fault, since the fault
  changes no other register;
- the bridge sets an outstanding flag again only in ``DECODE``, after a new
  access is taken, at least two edges later.

The scan chains, which would show it in a capture cycle with the slice in
reset, are inserted after synthesis and are not in the RTL.

The four-state reset simulation (``make reset-x-rtl``) judges every slice's
``cfg_rsp_valid`` from the sixth edge of the power-up reset and sees the
fault as an unknown value. A register that starts at a known value, as in
a two-state simulation or in silicon, shows the fault only as a value, so
the reset bench also reads ``KEY_MASK[0]`` of each slice k with a
two-cycle core reset whose ``rst_n`` falls k falling edges after the
slice's request pulse, requires each slice's ``cfg_rsp_valid`` to be 0
after every edge at which the slice takes its ``rst_n`` low, and fails
unless at least one response stands at a slice's first reset edge. ``make
ci`` runs the RTL's simulation, its planted fault and a second planted
fault, ``make reset-x-response-fault``: the fault above, with the response
register and the core reset register starting at 0 in the copy, so that no
unknown value shows it.

Runs on this machine, Icarus Verilog 13, on the RTL of commit ``1347fdc``,
with the reset bench of that commit (old) or the one that reads with a
core reset (new):

.. list-table::
   :header-rows: 1

   * - Run
     - Bench, design
     - Result
   * - RX-C1
     - old bench, RTL
     - 1,042 cycles checked, no unknown value, RESET X PASS (14 s)
   * - RX-F1
     - old bench, RTL with the fault
     - 96 unknown values, all ``cfg_rsp_valid`` of the eight slices in
       cycles 7 to 18 (the power-up reset and the cycles before the slices'
       first edge out of it), RESET X FAIL (10 s)
   * - RX-C2
     - new bench, RTL
     - 1,356 cycles checked, no unknown or failed value, one response at a
       first reset edge (slice 3), RESET X PASS (18 s)
   * - RX-F2
     - new bench, RTL with the fault
     - 194 unknown or failed values, RESET X FAIL
   * - RX-F3
     - new bench, RTL with the fault and both registers starting at 0
       (``make reset-x-response-fault``)
     - 2 failed values, ``cfg_rsp_valid`` of slice 3 at 1 after the two
       edges of its reset (cycles 1141 and 1142), RESET X FAIL
   * - RX-N1
     - new bench, synthesized netlists of both levels at commit
       ``b199759`` (``make reset-x-netlist``)
     - 1,356 cycles checked, no unknown or failed value, one response at a
       first reset edge (slice 3), RESET X PASS (65 s)
   * - RX-FF1
     - ``make reset-x-faults`` at commit ``b199759``
     - all three planted faults caught (the two RTL faults above and
       ``rst_n`` disconnected in the top netlist), 4 min 48 s
   * - RX-V1
     - new bench with every offset at 0, RTL
     - no response at a first reset edge, RESET X FAIL (the guard against a
       run that tests nothing)

The bench's reads are answered at a fixed number of cycles after the
request, so the offset that catches the fault (3 on this RTL) moves if that
count changes; the guard then fails the run rather than letting it pass
without a response at a reset edge.
