# Policy mapper

The policy mapper maps each ingress descriptor of a converged wired-wireless
switch to a colored result for the traffic manager. Eight ingress pipes each
send one 96-bit descriptor per cycle at 900 MHz (7.2 G descriptors/s). For
every descriptor the design resolves the SSID profile, reads the client
table, picks a VLAN, looks up masked keys in four ACL and two QoS tuple
banks, merges the winning actions and meters the client's policer with a
two-rate three-color marker. The result leaves 11 cycles later.

It is built in ASAP7 as a top level, `policy_mapper`, holding eight copies of
one hardened partition, `policy_slice`, each with nine SRAM macros (72 in
all).

![Placed policy_mapper](doc/images/policy_mapper_placed.png)

*Placed `policy_mapper` (run T4 in `runs/`): eight `policy_slice` partitions in
two columns of four rows, the descriptor pins and the SSID lookup in the west
strip, the TM pins and T3 in the east strip, the AXI slave in the north strip.*

## Status

The design is **not signed off**. Both levels are routed to GDS and have
been through `signoff` in both modes at every corner. Every miss stands in
`signoff/pending` with its figure. Run records are in `runs/`; this section
names the runs and the commit of its figures, `fb3e98f` (the top's second
pass, `runs/top_second_pass.rst`) unless a row says otherwise.

- The slice (layout R1, sign-off V6) gives SIGNOFF OPEN: 23 checks pass,
  among them DRC, LVS (traced), equivalence, gate simulation, power,
  macros, grid and size. Open are setup -32.8 ps on the configuration read,
  hold -18.4 ps on one SRAM address input, slew on 3 data and 7 clock pins,
  3 M4 spacing violations at stacked tuple banks, and a static drop of
  1.05% against 0.5%. The SRAMs now count exactly their specified power in
  sign-off (`make sram-views`), which took the slice from 43.4 to 17.1 mW.
- The top's second pass (T4, K7, G3, R3, sign-off V7 and V8) fixed what the first
  one's sign-off (V3) found in the layout: the LVS short into `u_slice2`
  and the mismatched slice LEF are gone, the VDD drop passes (the slice
  abstract now gives its supply straps in pieces, and V3's 17.4% came from
  six-point current injection), and the grid's via stacks to M7 have a cut
  pitch. T1, T2 and the SSID table are fenced into the west strip, which
  put every T1 clock gate beside its flops. Its timing is much worse than
  the first pass: setup -955 ps, hold -300 ps at SS, 2,299 slew pins, from
  the SSID table's row selects and reads along the 290 um strip, which the
  flow does not repair after global routing. Clock port skew is 177 ps,
  and the delay chains added for early leaves drive 104 clock pins over
  60 ps. The VSS drop is 2.09% against 1.9%, and 4 routing violations
  remain at `u_slice6`'s west edge and in the west strip.
  V7 ran every check and failed only on pending rows that no longer
  matched; V8, with the rows brought up to date, gives SIGNOFF OPEN: 24
  checks pass, among them DRC, LVS (traced), macros, power, mutants and
  gate simulation.
- RTL freeze is declared at commit `9b5600d`: the last RTL change made the
  root gates take the registered core reset, for the report line
  `-42.1  rst_n -> u_root_gate_control.gate[0].enable` of the placed top.
  The remaining misses are in the clock trees, the grids and the floorplan,
  not in the RTL. A later RTL change needs a reason from a report, a review
  or a failing test.

The next pass must repair the top on its global routes, place the delay
chains beside their loads, move the stacked tuple banks one M4 pitch apart
and feed the slice's rows beside the SRAM columns from a closer M5 strap.
A first scripted ECO of the routed slice met setup and hold before its
routing, as the repair's own timer read them with the changed nets not yet
extracted (+19.8 ps, +12.0 ps at FF), but its detailed route rerouted every
net and did not finish, so it is not part of the flow.

The first hand-off (H1, `runs/handoff.rst`) was written by `make handoff`
from R3 over R1 and read back; it is not a release, and the integration
notes (`doc/integration.rst`) give its figures and open items.

`make signoff` runs the flow, both levels' sign-off and the project's own
checks in that order. It has not been run in one piece from a clean
checkout; the own checks of this pass were run with the commands it runs,
on the layouts named below.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 results/cycle, 7.2 G/s | 8.0 results/cycle, 7.2 G/s (bench `workload`) | B3, M3 |
| Latency | at most 13 cycles | 11 cycles | B3, M3 |
| Bench on the RTL, both levels | every run passes | 14 of 14 items pass at the top, 13 of 13 at the slice | M3, V2 |
| Mutants, top | 85% of 30, 70% of 20 | 93% (28 of 30), 100% (20 of 20) | M3 |
| Mutants, slice | 85% of 30, 70% of 20 | 97% (29 of 30), 95% (19 of 20) | V2 |
| Coverage, both levels | 90% of lines and branches | 100% of lines and branches | M3, V2 |
| Slice size | about 24,000 cells | 24,110 cells at synthesis (22,498 logic cells), `POLICER_PROFILES` = 26 | V2 |
| Placed timing, SS, 5% OCV | WNS no worse than -56 ps | slice +17.3 ps, top -174.0 ps (first pass +28.0 ps) | P5, T4 (T3) |
| Setup and hold, every mode and corner, with parasitics | met | slice: setup -32.8 ps (func SS), hold -18.4 ps (FF); top: setup -955.1 ps, hold -300.1 ps (SS) | V6, V7 |
| SLVT share | at most 28% of cells | slice 11.1%, top 4.7% | R1, R3 (`make cells-report`) |
| Flops behind clock gates | at least 92% | 99.7% (47,444 of 47,586), both levels | R1, R3 (`make cells-report`) |
| Channels | at most 12 um | 11.904 um between columns, 11.868 um between rows | R3 (`make cells-report`) |
| Static IR drop, 1.25 x full load | 3% (top 1.9%, slice 0.5% at full load) | slice 1.05% (open); top VSS 2.09% (open), VDD 1.82% (passes, 147 mW), at full load, SRAMs at their specified power (estimates) | V6, V7 |
| Static IR drop, both levels added, 1.25 x full load | 3% per supply | VDD 3.23% (top) + 1.70% (slice) = 4.93%, VSS 4.43% + 1.74% = 6.17% (open), with each workload's activity and the SRAMs at their specified figure (estimates) | W-R3 (`make workload-summary`) |
| Idle standard-cell power | at most 15% of full load | 3.4% (4.23 of 123.1 mW, typical corner) | P-R3 (`make power-report`) |
| Two pipes busy, six idle | at most 38% of full load | 27.1% (33.4 of 123.1 mW) | P-R3 |
| SRAM selects | none in idle, no masked bank under load | none of 72 selected in idle; neither masked bank (slice 7, banks 3 and 5) under full load | P-R3 |
| Scan shift through every chain | passes | 35 of 35 chains, 1,651 shift cycles, on the routed netlists of both levels (R3 over R1) | SC-R3 (`make scan-shift`) |
| No unknown control output after reset (Icarus) | none | none on the RTL and the synthesized netlists of `40b7c35` (`make reset-x`) | reset-x |
| Flat timing across the hierarchy | met | R3 over R1 with the flows' SPEFs: setup -955.1 ps (SS), hold -300.1 ps (SS) and -255.9 ps (FF), 2,194 hold endpoints at FF (open) | FT-R3 (`make flat-timing FLAT_RUN=routed`) |

Runs P-R3, SC-R3 and FT-R3 used the routed top (R3) over the routed slice
(R1), with parasitics extracted by OpenRCX for power and the flows' SPEFs
for flat timing. The SRAM power of the power run (222 mW at full load)
rests on the abstract macro models and is an estimate; sign-off counts each
SRAM at its specified figure instead.

Run W-R3 (`runs/workload_power.rst`) took the activity of P-R3's three
workloads to the grid solver at both levels. At 1.25 times full load the
top reads 3.23% on VDD and 4.43% on VSS and the busiest slice 1.70% and
1.74%, so the two levels add up to 4.93% and 6.17% against the 3% of the
specification, with the split between the levels kept as locked (1.9% and
0.5% at full load, 3.0% at 1.25 times). The top's worst points are the T1
and T2 clock buffers and flops in the west strip. Both figures rest on the
specified SRAM power and are estimates.

The routed slice is shown in `doc/images/policy_slice_routed.png`, and the
routed top in `doc/images/policy_mapper_routed.png` (run R3): the edge
strips hold the top's logic, M7 carries the north-south wires over the
slices and the row channels the east-west buses. On a clean clone of commit `9365c62`, `make ci` passed all ten of its
steps in 21 minutes.

## Using the repository

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and
Python 3. Only `signoff` says whether the design is signed off; the project's
own scripts cover what it does not measure.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): lock, design, bench, coverage and mutants at both levels, the vectors against the model, the IR feed points, the slice flow through global placement, the early sign-off checks of both levels and the floorplan and scan check |
| `make signoff` | Builds both levels to GDS, runs `signoff` on the slice and then the top, and the project's own checks; fails when any step does |
| `make bench` | The bench on the RTL at both levels, through `signoff` |
| `make cases` | Regenerates the bench's vectors from the reference model |
| `make slice-place`, `make top-place` | The flow of each level through detailed placement |
| `make slice-final`, `make top-final` | The flow of each level to GDS, stage by stage (`-cts`, `-grt`, `-route`, `-final`) |
| `make slice-abstract` | The slice's LEF and its Liberty views, one corner a session, from the routed slice |
| `make sram-views` | The SRAM Liberty views that sign-off reads, without power of their own, so that each SRAM counts its specified figure |
| `make reset-x`, `make scan-shift` | The four-state reset simulation and the scan shift through every chain, in Icarus |
| `make power-report`, `make cells-report` | Power and SRAM selects from netlist simulation, and the SLVT share, gated flops, utilization and channels |
| `make flat-timing` | Timing across both levels in one sta session per mode and corner |
| `make workload-summary` | Power, SRAM selects and static IR drop of the full-load, idle and partial workloads at both levels, and the levels' drops added at 1.25 x full load (`build/workloads/*.rpt`) |
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC, workload reports) and their manifest in `build/handoff/`, each read back once; needs `build/workloads/` from `make workload-summary` |
| `make power-faults`, `make cells-faults`, `make workload-faults`, `make flat-faults`, `make reset-x-faults`, `make scan-shift-fault`, `make handoff-faults` | Plant a fault for each own check and require it to fail |
| `make handoff-fault` | Leaves one view out of a copy of the hand-off; fails |

A stage is redone when the content of its inputs changes. Each flow run
uses eight threads.

`build/` holds every generated file and is not committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `policy_slice.f` and `policy_mapper.f` list the files |
| `models/` | Behavioural models of the three SRAM macros |
| `model/` | Reference model and the vector generator |
| `tb/`, `tests/cases/` | Self-checking testbench and its generated vectors |
| `constraints/` | SDC of each level, by mode |
| `flow/` | OpenROAD-flow-scripts configurations and the project's Tcl hooks |
| `signoff/` | Sign-off configurations and the locked limits |
| `designs/` | Design descriptions read by `signoff` |
| `doc/` | Specification, interface, verification, design review and integration notes |
| `runs/` | Table and records of the runs |
