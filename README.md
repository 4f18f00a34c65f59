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

*Placed `policy_mapper` (run T3 in `runs/`): eight `policy_slice` partitions in
two columns of four rows, the descriptor pins and the SSID lookup in the west
strip, the TM pins and T3 in the east strip, the AXI slave in the north strip.*

## Status

The design is **not signed off**. This is the first full pass: both levels
are routed to GDS and were run through `signoff` once each. Every miss
stands in `signoff/pending` with its figure. Run records are in `runs/`;
the figures below come from commit `9df5e3a` and the runs named.

- The slice (runs R1, V2) is routed with 3 M4 spacing violations beside the
  tuple banks and signed off to SIGNOFF OPEN: 23 checks pass, among them
  DRC, LVS (traced), equivalence, gate simulation, power, macros, grid and
  size. Open are setup -32.8 ps on the configuration read, hold -18.4 ps on
  one SRAM address input, slew on 3 data and 7 clock pins, the spacing
  violations, and a static drop of 2.04% against 0.5%.
- The top (runs T3, K5, R2, V3) is routed with one M4 spacing violation and
  its GDS holds the routed slice. Its sign-off run failed in slack (setup
  -344 ps, hold -293 ps at SS), clock skew and slew, electrical slew, IR
  (17.4% against 1.9%), one LVS short into `u_slice2`, and the slice LEF it
  was floorplanned with. Two items of configuration (constant outputs and
  the clk-to-axi_clk crossings) failed in V3 and pass since they are set
  (V4, a run stopped after those checks).
  V3's DRC (40 minutes, 360 of 1,800 windows) found 37,420 V6 spacing
  markers in the grid's via stacks from the rails to M7, which need a
  wider cut pitch; V3's mutants passed. A run with the open items listed
  (V5) gave OPEN on every check it had finished, but its DRC had not
  finished when this was written.
  The rest of the run is in `runs/top_route.rst`. The register tree is
  700 ps deep and spreads 220 ps, which the next pass must cut first.
- RTL freeze is declared at commit `9b5600d`: the last RTL change made the
  root gates take the registered core reset, for the report line
  `-42.1  rst_n -> u_root_gate_control.gate[0].enable` of the placed top.
  The remaining misses are in the clock trees, the grids and the floorplan,
  not in the RTL. A later RTL change needs a reason from a report, a review
  or a failing test.

The top's clock tree and routing in this pass ran on the slice's views
written at global route (`make top-final FLOW_TOP_TREE_VIEWS=global`),
because the slice's detailed route took 2 h 18 min; the flow's default
reads the routed views, and sign-off always does. The top's final stage was
rerun by hand after the M8 and M9 resistance fix, and its delay-chain nets
were renamed in the routed database, since they had their buffers' names
(the hook now names them apart). `make signoff` has not been run from a
clean checkout yet.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 results/cycle, 7.2 G/s | 8.0 results/cycle, 7.2 G/s (bench `workload`) | B3, M3 |
| Latency | at most 13 cycles | 11 cycles | B3, M3 |
| Bench on the RTL, both levels | every run passes | 14 of 14 items pass at the top, 13 of 13 at the slice | M3, V2 |
| Mutants, top | 85% of 30, 70% of 20 | 93% (28 of 30), 100% (20 of 20) | M3 |
| Mutants, slice | 85% of 30, 70% of 20 | 97% (29 of 30), 95% (19 of 20) | V2 |
| Coverage, both levels | 90% of lines and branches | 100% of lines and branches | M3, V2 |
| Slice size | about 24,000 cells | 24,110 cells at synthesis (22,498 logic cells), `POLICER_PROFILES` = 26 | V2 |
| Placed timing, SS, 5% OCV | WNS no worse than -56 ps | slice +17.3 ps, top +28.0 ps | P5, T3 |
| Setup and hold, every mode and corner, with parasitics | met | slice: setup -32.8 ps (func SS), hold -18.4 ps (FF); top: setup -344.3 ps, hold -292.9 ps (SS) | V2, V3 |
| SLVT share | at most 28% of cells | slice 11.1%, top 3.2% | R1, K5 (`make cells-report`) |
| Flops behind clock gates | at least 92% | 99.7% (47,444 of 47,586), both levels | R1, K5 (`make cells-report`) |
| Channels | at most 12 um | 11.904 um between columns, 11.868 um between rows | K5 (`make cells-report`) |
| Static IR drop, 1.25 x full load | 3% (top 1.9%, slice 0.5% at full load) | slice 2.04%, top 17.4% at full load (both open) | V2, V3 |
| Idle standard-cell power | at most 15% of full load | 3.4% (4.08 of 121.7 mW, typical corner) | P-K5 (`make power-report`) |
| Two pipes busy, six idle | at most 38% of full load | 27.1% (33.0 of 121.7 mW) | P-K5 |
| SRAM selects | none in idle, no masked bank under load | none of 72 selected in idle; neither masked bank (slice 7, banks 3 and 5) under full load | P-K5 |
| Scan shift through every chain | passes | 35 of 35 chains, 1,651 shift cycles, on the routed slice under the top after its clock tree | SC-K5 (`make scan-shift`) |
| No unknown control output after reset (Icarus) | none | none on the RTL and the synthesized netlists of `9b5600d` (`make reset-x`) | reset-x |
| Flat timing across the hierarchy | met | run on the placed databases only (`make flat-timing`); not run on R2, whose flow SPEF kept the old chain net names | open |

Runs P-K5 and SC-K5 used the routed slice (R1) under the top after its
clock tree (K5), with placement parasitics at both levels, so the power
figures include both clock trees but no routed wires; the SRAM power of
that run (222 mW at full load) rests on the abstract macro models and is an
estimate. The power and scan checks have not run on a routed top.

The routed slice is shown in `doc/images/policy_slice_routed.png`, and the
routed top in `doc/images/policy_mapper_routed.png` (run R2): M7 carries
the north-south wires over the slices, the row channels the east-west
buses. On a clean clone of commit `e46503c`, `make ci` passed all nine of
its steps in 18 minutes.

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
| `make reset-x`, `make scan-shift` | The four-state reset simulation and the scan shift through every chain, in Icarus |
| `make power-report`, `make cells-report` | Power and SRAM selects from netlist simulation, and the SLVT share, gated flops, utilization and channels |
| `make flat-timing` | Timing across both levels in one sta session per mode and corner |
| `make power-faults`, `make cells-faults`, `make flat-faults`, `make reset-x-faults`, `make scan-shift-fault` | Plant a fault for each own check and require it to fail |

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
| `doc/` | Specification, interface, verification and design review |
| `runs/` | Table and records of the runs |
