Flat hold at the fast corner
============================

The flat check of R3 over R1 (FT-R3) reads functional hold at FF as
-255.9 ps, and the top's sign-off of the same layout with the slice abstract
(V7, and V8 after it) reads -244.7 ps. The two figures come from different
paths. The 11.2 ps are not in the layout but in the port budgets, which the
flat session measures from a register 76 ps earlier than sign-off does. With
the budgets put at sign-off's register, the flat check also reads -244.7 ps.
What remains between the two views lies at the slice boundary, where the
abstract reads hold 6 to 12 ps better than the slice netlist.

Run FH-R3 is the set of sessions behind this record. They were run in
functional mode at FF only, in the build folder and not through
``make flat-timing``. The flat sessions read the same inputs as FT-R3:
both netlists written from ``6_final.odb``, the top's ``6_final.spef``, the
slice's ``6_final.spef`` once for each of ``u_slice0`` to ``u_slice7``
(``read_spef -path``), the flow's fast Liberty, the top's functional
constraints and the slice's SRAM derates. The abstract sessions read the top
netlist with the R1 fast view. Each session reported a few chosen paths in
full and the worst hold path of every endpoint. Further sessions rewrote the
slice's fast view with one setting changed at a time.

Port budget reference
---------------------

The top's constraints put each port delay at the register whose clock
arrival is nearest the mean arrival of all registers. In sign-off the slices
are macros, so only the top's registers count. In the flat session every
slice flop and SRAM counts as well, and they outnumber the top's registers
fourteen to one.

.. list-table::
   :header-rows: 1

   * - At FF, clk
     - FT-R3 (flat)
     - V8 (abstract)
   * - Registers in the mean
     - 47,533 (3,141 top, 44,320 slice flops, 72 SRAMs)
     - 3,141
   * - Mean clock arrival
     - 419.2 ps
     - 496.2 ps
   * - Reference register
     - ``u_slice0/u_policer.u_peak.h2_tokens[5]$_DFF_P_``
     - ``u_config_bridge.command_wdata[17]$_DFF_P_``
   * - Port launch (earliest arrival at the reference)
     - 388.5 ps
     - 464.5 ps

Every input therefore launches 76.0 ps earlier in the flat session, and
the outputs are checked against the same earlier register. The worst flat
endpoint is a descriptor input that sign-off reads at -180.0 ps:

.. code-block:: text

   FT-R3   desc_valid[4] -> pipe[4].u_ingress_stage.t1_valid$_SDFF_PN0_/D
                       0.0  388.5 v input external delay
                            475.3   data arrival time
                            731.3   data required time
                           -255.9   slack (VIOLATED)

   FH-R3, V8's reference, same path
                       0.0  464.5 v input external delay
                           -180.0   slack (VIOLATED)

   V8      pipe[3].u_ingress_stage.t2_desc[1]$_DFF_P_ -> u_root_gate_control.gate[2].drain[4]$_SDFFE_PP1P_/SI
                           -0.2447  slack (VIOLATED)

The last path reads -244.7 ps in the flat session too, with the same CRPR
(-6.6 ps). Note that an sta session without the layout counts the eight
abstract instances as registers, which moves the mean to 495.5 ps and the
reference to ``command_wdata[19]`` (0.2 ps). The FH-R3 sessions were
therefore given V8's register by name.

The figures below are for the functional mode at FF. Inside a slice, the
worst path ends at an SRAM address pin, so that figure rests on the SRAM's
typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - Hold at FF
     - FT-R3 (flat, its own reference)
     - FH-R3 (flat, V8's reference)
     - V8 (abstract)
   * - Worst (ps)
     - -255.9
     - -244.7
     - -244.7
   * - Total (ps)
     - -111,144.0
     - -70,893.0
     - -68,686.8
   * - Failing endpoints
     - 2,194
     - 1,843
     - 1,687
   * - Top only
     - -255.9, 1,832 failing
     - -244.7, 1,482 failing
     - -244.7, 1,482 failing
   * - Top to slice
     - -10.0, 2 failing
     - +52.0, none failing
     - +62.0, none failing
   * - Slice to top
     - -47.0, 240 failing
     - -47.0, 241 failing
     - -41.2, 205 failing
   * - Inside a slice (estimate)
     - -18.4, 120 failing
     - -18.4, 120 failing
     - not visible (slice sign-off: -18.4)

With V8's reference, all 6,624 top-only endpoints agree between the views
within 0.4 ps. The 156 endpoints that fail only in the flat view are the
120 inside the slices and 36 from slice to top. The V8 column comes from the
per-endpoint figures of V8's own timing check, which an abstract session of
FH-R3 reproduces to 0.005 ps.

Slice boundary
--------------

These are the worst boundary paths of each direction. Every figure is hold
slack at FF in ps with V8's port reference. The third column is the flat
session with the derates of every cell and net inside the slices set to
1.0. The last column is the abstract rewritten with a 28 ps edge at its
clock pin.

.. list-table::
   :header-rows: 1

   * - Path
     - Flat
     - Flat, no OCV inside the slices
     - Abstract (V8)
     - Abstract, 28 ps clock edge
   * - ``u_slice4/cfg_rsp_valid`` to ``u_config_bridge.request_outstanding[4]``
     - -47.0
     - -32.3
     - -41.2
     - -35.8
   * - ``u_slice3/result[55]`` to ``pipe[3].u_egress_stage.t3_result[55]``
     - -36.4
     - -24.9
     - -28.3
     - -23.8
   * - ``scan_in[30]`` to ``u_slice7/scan_in[2]``
     - +66.0
     - +77.1
     - +77.8
     - +73.1
   * - ``pipe[0].u_ingress_stage.t2_desc[94]`` to ``u_slice0/pipe_desc[94]``
     - +52.0
     - +63.6
     - +61.9
     - +57.2

The abstract is optimistic by 5.8 and 8.1 ps from slice to top and by 11.8
and 9.9 ps from top to slice. The items below explain these differences.

What the abstract leaves out
----------------------------

- **OCV on its checks.** ``write_timing_model`` ignores the derates, and a
  view written after ``unset_timing_derate`` is identical to R1's. The top
  derates the abstract's clock-to-output arcs as cell delays but leaves its
  setup and hold values as they are, so the 5% late derate on the capture
  clock inside the slice and the 5% early derate on the data are missing.
  This is worth 11.1 and 11.6 ps on the two top-to-slice paths. Once the
  flat session drops the OCV inside the slices, those paths come within
  1.7 ps of the abstract.
- **The earliest clock-to-output path.** Each output has one table, taken
  from the slice's latest path without derates, and the top uses it for
  both checks. For ``result[55]`` the table gives 237.09 ps at 1.44 fF. At
  that load and without derates, the slice netlist gives 237.04 ps for the
  latest path and 225.80 ps for the earliest. This spread at the pin is
  10.2 ps (``cfg_rsp_valid``) and 11.2 ps (``result[55]``), so at the top
  the slice launches about 10 ps late for hold. The view's two clock tree
  path values (159.3 and 271.1 ps) do not appear in the boundary paths, and
  every arc and check stands for all the flops behind its pin with one
  number.
- **The clock's edge at the slice pin.** The view is written with no driver
  on ``clk``, so its clock edge is ideal. At the top the clock arrives from
  the root gate with a 27 to 34 ps slew on the four pins read. A view
  written with a 28 ps edge has every hold check 4.7 to 5.8 ps larger and
  every clock-to-output arc 4.7 to 5.8 ps longer. At the top the present
  view is thus optimistic by 4.7 ps into the slice and pessimistic by 4.5
  and 5.4 ps out of it. Writing the view with the port's BUFx2 driver
  instead adds 23 ps to every arc, which is why the abstract script removes
  the drivers.
- **The clock net inside the slice.** The view gives the clock pin as
  13.29 fF lumped at the boundary, without the resistance of the slice's
  wire. The root gate's output switches 2.4 to 2.9 ps later than in the
  flat view (189.8 against 187.0 ps at ``gate[4]``). This makes the
  abstract that much optimistic out of the slice and pessimistic into it.
- **CRPR.** Nothing is lost on these paths. The common point lies in the
  top's tree above the root gates, and both views remove 3.3 ps on the three
  register paths and none on the port path.
- **The slice's output load.** The slice's 10 fF ``set_load`` has no effect
  on the view, which is unchanged when the load is set to zero.

Out of the slice, the second, third and fourth items add up to 7.1 ps for
``cfg_rsp_valid`` and 8.6 ps for ``result[55]``, against 5.8 and 8.1 ps
measured. Into the slice, the OCV alone comes within 1.7 ps of the measured
difference, so there the clock edge and the clock net nearly cancel. That
remainder was not split further.

The fast view is written in its own session. Running the abstract script
again in a fresh session reproduces R1's fast view line for line. A session
that has timed the slice before ``write_timing_model`` writes the same
checks but clock-to-output arcs 11.9 to 14.2 ps longer. The flow writes each
corner in a fresh session, so R1's views are not affected. Keep any report
out of the abstract script ahead of ``write_timing_model``.

Consequences
------------

FT-R3 is not comparable with the top's sign-off while its port budgets
stand at a slice register. To make the flat check read the budgets as
sign-off does, measure the reference over the top's own registers, or name
the register that the top's sign-off chose. If you do, keep a timing update
before the flat script's second ``read_spef``. Read twice with no update in
between, the slice SPEF raises the load of the slice nets (112.3 fF against
72.3 fF on the net of ``u_slice4/clkbuf_1_0_0_clk_regs``), and the
``cfg_rsp_valid`` path then reads +14.6 ps instead of -47.0 ps. Today the
budget measurement inside the constraints provides that update.

Across the slice boundary, the flat figures are the ones to trust at FF.
Out of the slice they find 36 more failing endpoints and 1.8 ns more
negative slack than sign-off.

Not checked
-----------

- Only the functional mode at FF was read. The shift mode, the SS corner
  (where FT-R3 and V7 agree at -300.1 ps) and setup were not. The port
  reference also moves the setup slack of every port path.
- The slice's own input and output delays were not varied, so their effect
  on the view is not known. Neither were the slow and typical views.
- The flat check was not changed or rerun in full. The FH-R3 sessions are
  diagnostic and are not part of the flow.
- Paths inside the slices were not read beyond their totals. Their worst
  (-18.4 ps, an SRAM address pin) matches the slice's own sign-off.
