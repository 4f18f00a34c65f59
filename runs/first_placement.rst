First placements
================

The slice was placed with the full RTL, scan flops swapped in and the unit
clock gates in place, on the floorplan of the flow hooks (core 245.8 x
55.6 um at 54% utilization). Timing is read at the SS corner with 5% OCV,
30 ps setup uncertainty and ideal clocks.

Slice
-----

The first placement (P1, 32 profiles) missed by 160 ps on a path into a
bucket array's read enable, behind a net with a 9 ns slew. The flow's SDC
held ``scan_en`` by case analysis, so repair never buffered its 6,000 scan
enable loads. The flow now reads its own SDC (``*.flow.sdc``), the
functional one with ``scan_en`` left free and the scan ports under a
multicycle of 9 (setup) and 8 (hold), so that the tree is buffered and
shift paths get hold repair; sign-off reads the mode files.

The next placements (P2 to P3, 32 and 26 profiles) missed by 140 ps.
The worst paths of P3 all started at the input port ``pipe_tuple_enable``
(600 ps input delay) and ran through 16 levels into the configuration
engine's state::

   slack_ps  depth  startpoint -> endpoint
     -139.7     16  pipe_tuple_enable[4] -> u_config.clear_active$_SDFF_PN0_/D
     -133.7     15  pipe_tuple_enable[4] -> u_config.clear_index[6]$_SDFFE_PP0P_/D
     -125.9     16  pipe_tuple_enable[4] -> u_config.busy$_SDFF_PN0_/D
       -5.8     12  time_now[22] -> u_policer.age_low[16]$_SDFFE_PN0P_/D

The slot decision (does the descriptor entering S1 use the waiting
operation's resource) was taken from the ports, and the whole next-state
logic of the engine hung behind it. A second, smaller group ran from the
``time_now`` port through the 27-bit half-wrap detect into the 256 age
flops.

The fix was made in the RTL (P4). The engine now decides from the S1
registers' valid and tuple-enable bits, and the operation is attached to
the slot from S1's registered contents, so every port reaches a register
through a few gates. ``time_now`` is registered once at the slice input, and
the stamp is taken from that copy. The bench's ten runs pass unchanged,
because which descriptor loses and the 64-cycle wait are unchanged; table
operations are answered one cycle earlier.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT
   * - P3, before
     - -143.1
     - -919
     - 26,882
     - 14.1%
   * - P4, after
     - +7.5
     - 0
     - 27,185
     - 11.9%
   * - P5, flow of this commit
     - +17.3
     - 0
     - 27,150
     - 11.9%

The worst paths of P5 are the bucket loop
(``u_policer.u_committed.s6_use_forward`` to ``u_policer.u_peak.s7_tokens``,
+17.3 ps, 20 levels), the profile-index lookup and profile select
(``u_client.s3_policer`` to ``u_policer.s4_profile``, +18.7 ps, 23 levels)
and the client table read data into the bank index (+29.2 ps, 16 levels).
Global routing of P5 has no overflow, at 23.8% usage. The profile path has
little margin for the clock tree and routing. Moving the profile-index
lookup one stage earlier, from the client entry's policer field with a
forward of a set-up in S3, would give it a cycle; it is not done yet.

Hold at the fast corner before the clock tree is -4.3 ps and is left to the
clock-tree stage.
