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

*Placed `policy_mapper` (run T2 in `runs/`): eight `policy_slice` partitions in
two columns of four rows, the descriptor pins and the SSID lookup in the west
strip, the TM pins and T3 in the east strip, the AXI slave in the north strip.*

## Status

The design is **not signed off**. The RTL, the testbench and the constraints
of both levels are complete, the bench passes with the mutant bars met, and
both levels are placed at 1.111 ns within 5% of the period at the slow
corner. Clock trees, routing, GDS, the full sign-off run at both levels and
the power, scan shift and flat timing scripts are still open, so every
target that needs a routed design is open. RTL freeze is not declared yet.

Since the placement runs, the SSID table registers its configuration read
(commit `9d30473`), which answers the top's worst placed path (the bridge's
read of the table, -44.5 ps in T2). The top has not been placed again on
that RTL, so its placed figures below are from the RTL before the change.
The bench and the top's mutants pass on the new RTL (mutants 28 of 30 and
20 of 20 drawn, `signoff run --only mutants`). The IR feed points of both
levels are generated into the sign-off configurations (commit `83d9cfa`),
ready for the first routed run.

The slice's clock tree stage stands on the branch `backend-wip`, not on
main, because its views would follow the routed slice, which the top's
synthesis and CI's early check of it would then wait for. Its one run (C1,
`4_1_cts.log`, placement wire estimates) met setup at +11.3 ps and missed
hold by 26.7 ps at the fast corner and 20.3 ps at the slow one, with clock
insertion 333 to 396 ps (slow). The SRAM clock pins were hung on the nearest
leaf, which put eight of eleven on the clock-gate tree, 35 to 125 ps early.
The next run must pick each SRAM's leaf by its arrival. Routing, GDS, the
views from the routed slice, and the drafts of the power, flat timing, reset
and scan benches on that branch have not run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 results/cycle, 7.2 G/s | 8.0 results/cycle, 7.2 G/s (bench `workload`) | B3 |
| Latency | at most 13 cycles | 11 cycles | B3 |
| Bench on the RTL, both levels | every run passes | 10 of 10 runs pass, 9.6 s | B3 |
| Mutants, top | 85% of 30, 70% of 20 | 93% (28 of 30), 100% (20 of 20) | M2 |
| Mutants, slice | 85% of 30, 70% of 20 | 97% (29 of 30), 95% (19 of 20) | M2 |
| Slice size | about 24,000 cells | 23,941 cells at synthesis, `POLICER_PROFILES` = 26 | S2 |
| Slice placed timing, SS, 5% OCV | WNS no worse than -56 ps | +17.3 ps, TNS 0 | P5 |
| Top placed timing, SS, 5% OCV | WNS no worse than -56 ps | -44.5 ps, TNS -73 ps | T2 |
| SLVT share | at most 28% of cells | slice 11.9%, top 2.3% (placed) | P5, T2 |
| Setup and hold, every mode and corner, with parasitics | met | not routed yet | open |
| Flops behind clock gates | at least 92% | not measured yet (top alone 95.8% in its RTL synthesis) | open |
| Static IR drop, 1.25 x full load | 3% (top 1.9%, slice 0.5% at full load) | not measured yet | open |
| Idle standard-cell power | at most 15% of full load | not measured yet | open |
| Two pipes busy, six idle | at most 38% of full load | not measured yet | open |
| SRAM selects | none in idle, no masked bank under load | not measured yet | open |
| Scan shift through every chain | passes | 35 of 35 chains on the placed netlists (`make scan-shift`); routed netlists not run | open |
| No unknown control output after reset (Icarus) | none | none on the RTL and the synthesized netlists (`make reset-x`) | closed at synthesis |
| Coverage, both levels | 90% of lines and branches | 100% of lines and branches (signoff coverage) | closed |

The placed figures come from commit `1708e57`. Later commits changed the
documents, the SSID table's read and the IR feed points, and were not placed
again. The run records are in `runs/`, and the placed slice is shown in
`doc/images/policy_slice_placed.png`. On a clean clone of that commit,
`make ci` passed all eight of its steps in 19 minutes.

## Using the repository

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and
Python 3. Only `signoff` says whether the design is signed off; the project's
own scripts cover what it does not measure.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): lock, design, bench and mutants at both levels, the vectors against the model, the slice flow through global placement, the early sign-off checks of both levels and the floorplan and scan check |
| `make bench` | The bench on the RTL at both levels, through `signoff` |
| `make cases` | Regenerates the bench's vectors from the reference model |
| `make slice-place`, `make top-place` | The flow of each level through detailed placement |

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
| `doc/` | Specification, interface, verification and design review |
| `runs/` | Table and records of the runs |
