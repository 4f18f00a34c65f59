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

![Placed policy_slice](doc/images/policy_slice_placed.png)

*Placed `policy_slice` (run P3 below): client table at the west end, six tuple
banks in the middle, the two bucket arrays at the east end.*

## Status

The design is **not signed off**. The RTL, the testbench and both levels'
constraints are complete, the slice is placed, and the top is being placed.
Routing, clock trees, GDS and the full sign-off run are the next work.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 results/cycle, 7.2 G/s | 8.0 results/cycle (bench `workload`) | bench B2 |
| Latency | at most 13 cycles | 11 cycles | bench B2 |
| Bench on the RTL, both levels | every run passes | 10 of 10 runs pass | bench B2 |
| Mutants | 85% of 30, 70% of 20 | 60% and 65% | bench M1, open |
| Slice size | about 24,000 cells | 23,941 cells at synthesis (`POLICER_PROFILES` = 26) | S2 |
| Slice placed timing at SS | WNS no worse than -56 ps | -143 ps | P3, open |
| Top placed timing at SS | WNS no worse than -56 ps | not yet placed | open |
| Setup and hold, every mode and corner, 5% OCV | met | not yet routed | open |
| SLVT share | at most 28% of cells | 14.1% of the placed slice | P3 |
| Flops behind clock gates | at least 92% | not yet measured | open |
| Static IR drop (1.25 x full load) | 3% (top 1.9%, slice 0.5% at full load) | not yet measured | open |
| Idle standard-cell power | at most 15% of full load | not yet measured | open |
| Two pipes busy, six idle | at most 38% of full load | not yet measured | open |
| SRAM selects | none in idle, no masked bank under load | not yet measured | open |

Figures come from commit `main` at the runs named; the run records are in
`runs/`.

## Using the repository

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and
Python 3. Only `signoff` says whether the design is signed off; the project's
own scripts cover what it does not measure.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design and bench at both levels, the slice flow through global placement, the early sign-off check and the floorplan check |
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
