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

![Routed policy_mapper](doc/images/policy_mapper_routed.png)

*Routed `policy_mapper`, run R13 (the clean build folder's route, commit
`a974277`, before its ECO; drawn by `flow/scripts/save_image.tcl`, scaled
to 1,400 pixels with ImageMagick): eight `policy_slice` partitions in two
columns of four rows, the descriptor pins, T1, T2 and the SSID table in the
west strip, the traffic manager pins and T3 in the east strip, the AXI
slave and the bridge in the north strip; M7 (pink) carries the north-south
wires over the slices and the row channels the east-west buses.*

## Status

The design is **not signed off**. `policy_slice` gives **SIGNOFF PASS**
(runs V14 and V17). `policy_mapper`'s last whole sign-off is V16 (on R12
with its ECO E14, over the slice's E7): **SIGNOFF OPEN**, 25 checks pass,
among them DRC, LVS, IR and power; slack, clocks, electrical and three M6
routing rules open, each a row of `signoff/pending` (the rows still
describe E14). Release 1.0 (`runs/release_1_0.rst`) is not written.

The tenth pass (`runs/closure_tenth.rst`) started `make` on an empty build
folder. The slice's stages came out bit for bit as R7 and E7, and its
sign-off on that folder (V17, commit `9af9ffc`'s slice files) passed. The
top was built from synthesis on with two causes fixed (commit `db1b7c6`)
and its clock nets on M5 to M7 (commit `a974277`): on the routed top R13,
before its ECO, the port register skew is 25.7 ps against 55.6 ps (79.8 ps
on E14) and the only routing violation is one M3 spacing in the west strip
(none at the slices' edges) (partial sign-off S-R13). R13's ECO stopped in the router while it wrote the pins'
access points back, twice (E17a, and E17c after commit `c68e2ac` took the
decap cells out, which the stage's filler removal had already done), so no
top figure after an ECO exists for this build. The whole top sign-off, the own checks
and the hand-off have not run on it. The run records are in `runs/`
(`runs/index.rst` lists every run); earlier passes are
`runs/closure_fourth.rst` to `runs/closure_ninth.rst`. Figures of E14,
V15, V16 and the own checks on E14 were recorded at commit `c352606`; those
of R13, S-R13 and V17 at commit `4400463`.

Closed:

- Slice: every check (V14, and V17 on the clean build folder), with its IR
  run fed at the top grid's M7 landings: 0.366% (VDD) and 0.480% (VSS)
  against 0.5%.
- Top port register skew at its cause: the tree builder's delay chains
  ahead of the ungated registers are shortened after the tree (R13:
  25.7 ps at SS, 26.5 ps at TT, 29.6 ps at FF, S-R13).
- Top routing at the slices' west edges: no violation there on R13 with M7
  kept off the edges (R12, E14 and E16 had one to four M6 violations
  there).
- Top, on E14 (V15, V16): DRC (258 rules on 360 of 1,800 windows, no marker
  outside the rules that stock blocks break too), LVS (no short, no open of
  32,222 nets), IR 1.150% (VDD) and 1.088% (VSS) against 1.9% at sign-off's
  workload power, power, equivalence, crossings, constraints, exceptions,
  bench, coverage and mutants.
- Static IR of both levels added at 1.25 times full load with the bench's
  full-load activity: 1.93% + 0.67% = 2.60% (VDD) and 2.22% + 0.70% =
  2.92% (VSS) against 3% (W-E14).
- Power ratios and SRAM selects of the three workloads (P-E14, W-E14),
  SLVT share, gated flops and channels (C-E14).
- Scan shift through all 35 chains on E14 over E7 (2,782 shift cycles), the
  reset check on the RTL and the synthesized netlists, and the two-cycle
  read checks.

Open (details in `signoff/pending`, `runs/closure_ninth.rst` and
`runs/closure_tenth.rst`):

- The top's ECO on the clean build, which stops in the router (E17a,
  E17c), and everything after it: the
  whole top sign-off, the own checks on the routed netlists, the hand-off
  and release 1.0. Before its ECO, R13 misses setup by 40.5 ps at SS on 14
  endpoints (T3's drop marks), hold by 20.6 ps at SS on 3 endpoints (AXI
  write data), has 269 pins over the 0.32 ns slew limit at SS, 12 clock
  pins over 60 ps at TT and one M3 spacing violation (S-R13).
- Top timing on E14, the last whole sign-off: setup -3.9 ps at SS on 4
  endpoints, hold -50.7 ps at FF on 11 endpoints, 84 slew pins at SS (V16).
- Flat timing across both levels (FT-E14): setup met, hold -78.5 ps at SS
  and -103.9 ps at FF on the top's own paths (767 endpoints at FF), since
  the flat session measures the port budgets from the mean of all flops,
  the slices' included; sign-off's abstract view reads -50.7 ps.
- Top hold buffers: 2,645 of R13's 30,459 cells (8.7%) against 5%; 1,623
  of them are on the descriptor inputs, whose port budget has no minimum
  input delay (0 ps), 484 after slice outputs and 403 after scan flops.
- The head balance on the global routes overshoots when one stage is
  larger than the gap it closes (R13: 61.7 ps added to close 11.2 ps, the
  registers then 50.5 ps after the slices' flops); the ECO's head balance
  is left to correct it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 results/cycle, 7.2 G/s | 8.0 results/cycle, 7.2 G/s (bench `workload`) | B3, M3; V14, V15 |
| Latency | at most 13 cycles | 11 cycles | B3, M3; V14, V15 |
| Bench on the RTL, both levels | every run passes | 15 of 15 items pass at the top, 14 of 14 at the slice | V15, V14 |
| Mutants, top | 85% of 30, 70% of 20 | 93% (28 of 30), 100% (20 of 20) | M3, V15 |
| Mutants, slice | 85% of 30, 70% of 20 | 97% (29 of 30), 95% (19 of 20) | V2, again in V11, V13 and V14 |
| Coverage, both levels | 90% of lines and branches | 100% of lines and branches | V15, V14 |
| Slice size | about 24,000 cells | 24,073 cells at synthesis, `POLICER_PROFILES` = 26 | V11, V14 |
| Placed timing, SS, 5% OCV | WNS no worse than -56 ps | slice +17.3 ps, top -174.0 ps (first pass +28.0 ps) | P5, T4 (T3) |
| Setup and hold, every mode and corner, with parasitics | met | slice: met (setup +5.2 ps at SS, hold +0.3 ps at FF); top on E14: setup -3.9 ps (SS, 4 endpoints), hold -46.2 ps (SS), -47.6 ps (TT), -50.7 ps (FF, 11 endpoints) (open) | V14, V15 |
| Port register skew | at most 5% of the period (55.6 ps) | slice met; top on R13 before its ECO: 25.7 ps at SS, 26.5 ps at TT, 29.6 ps at FF, no port register over (E14: 79.8 ps on 3 of 1,277, V15) | V17, S-R13 |
| Slew and capacitance | Liberty's and 0.32 ns | slice met; top 84 pins over 0.32 ns at SS (2 on E15), no capacitance miss (open) | V14, V15, S-E15 |
| Routing, DRC, LVS | clean | slice clean; top: DRC and LVS clean on E14 (V15), 3 M6 routing violations at slice edges there; R13 before its ECO: 1 M3 spacing violation in the west strip, none at the slice edges (open) | V17, V15, S-R13 |
| SLVT share | at most 28% of cells | slice 11.1%, top 7.0% | C-E14 (`make cells-report`, E14 over E7) |
| Flops behind clock gates | at least 92% | 99.7% (49,971 of 50,129), both levels | C-E14 |
| Channels | at most 12 um | 8.208 um between columns, 11.868 um between rows | C-E14 |
| Static IR drop at full load (sign-off's workload power) | top 1.9%, slice 0.5% | top VDD 1.150%, VSS 1.088%; slice VDD 0.366%, VSS 0.480% (estimates: SRAMs at their specified power) | V15, V14 |
| Static IR drop, both levels added, 1.25 x full load | 3% per supply | VDD 1.93% (top) + 0.67% (slice) = 2.60%, VSS 2.22% + 0.70% = 2.92%, with the bench's full-load activity and the SRAMs at their specified figure (estimates) | W-E14 (`make workload-summary`), W-R12 |
| Idle standard-cell power | at most 15% of full load | 3.8% (4.79 of 126.9 mW, typical corner) | P-E14, W-E14 |
| Two pipes busy, six idle | at most 38% of full load | 27.4% (34.8 of 126.9 mW) | P-E14, W-E14 |
| SRAM selects | none in idle, no masked bank under load | none of 72 selected in idle; neither masked bank (slice 7, banks 3 and 5) under full load | P-E14, W-E14 |
| Scan shift through every chain | passes | 35 of 35 chains, 2,782 shift cycles, on the routed netlists of both levels (E14 over E7) | SC-E14 (`make scan-shift`) |
| No unknown control output after reset (Icarus) | none | none on the RTL and the synthesized netlists (`make reset-x`) | RX-N9 |
| Flat timing across the hierarchy | met | E14 over E7 with both levels' SPEFs: setup met (+5.1 ps at SS), hold -78.5 ps (SS, 16 endpoints) and -103.9 ps (FF, 767 endpoints), all on the top's own paths (open) | FT-E14 (`make flat-timing FLAT_RUN=routed`) |

Runs P-E14 and W-E14 (`runs/closure_ninth.rst`) simulated the routed
netlists of E14 (top) and E7 (slice) for the bench's three workloads, took
the activity to OpenSTA's power at the typical corner and the instance
powers to the grid solver at both levels, fed at the points that sign-off
uses. The SRAM power (222 mW on the macro models, 80.4 mW at the specified
figures) and every drop are estimates.

The routed slice is shown in `doc/images/policy_slice_routed.png` (run R7).

On a clean clone of commit `c68e2ac`, `.ci/run` (`make ci`) passed all
thirteen of its steps in 13 minutes 59 seconds with an empty home folder,
beside the slice's ECO on eight threads. The commits after `c68e2ac` change
records, the README and its picture only.

## Using the repository

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and
Python 3. Only `signoff` says whether the design is signed off; the project's
own scripts cover what it does not measure.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): lock, design, bench, coverage and mutants at both levels, the vectors against the model, the IR feed points, the two-cycle checks and their planted faults, the slice flow through global placement, the early sign-off checks of both levels and the floorplan and scan check; after four short steps, three lanes run side by side (logs in `build/ci/`) |
| `make signoff` | Builds both levels to GDS and runs `signoff` on each and the project's own checks: the slice's sign-off beside the top's flow, the top's beside the own checks; fails when any step does |
| `make bench` | The bench on the RTL at both levels, through `signoff` |
| `make cases` | Regenerates the bench's vectors from the reference model |
| `make slice-place`, `make top-place` | The flow of each level through detailed placement |
| `make slice-final`, `make top-final` | The flow of each level to GDS, stage by stage (`-cts`, `-grt`, `-route`, `-final`) |
| `make slice-abstract` | The slice's LEF and its Liberty views, one corner a session, from the routed slice |
| `make sram-views` | The SRAM Liberty views that sign-off reads, without power of their own, so that each SRAM counts its specified figure |
| `make reset-x`, `make scan-shift` | The four-state reset simulation and the scan shift through every chain, in Icarus |
| `make read-hold` | The top's bench with a checker in every slice that fails a read data load whose address loaded on the edge before (the slice's two-cycle read), and one in the bridge that fails a load of slice read data that changed on the edge before (the top's two-cycle collection) |
| `make slice-eco`, `make top-eco` | The ECO stage on each level's routed database: repairs and an incremental route of the changed nets, into `7_eco` |
| `make power-report`, `make cells-report` | Power and SRAM selects from netlist simulation, and the SLVT share, gated flops, utilization and channels |
| `make flat-timing` | Timing across both levels in one sta session per mode and corner |
| `make workload-summary` | Power, SRAM selects and static IR drop of the full-load, idle and partial workloads at both levels, and the levels' drops added at 1.25 x full load (`build/workloads/*.rpt`) |
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC, workload reports) and their manifest in `build/handoff/`, each read back once; needs `build/workloads/` from `make workload-summary` |
| `make power-faults`, `make cells-faults`, `make workload-faults`, `make flat-faults`, `make reset-x-faults`, `make scan-shift-fault`, `make read-hold-fault`, `make bridge-read-fault`, `make handoff-faults` | Plant a fault for each own check and require it to fail |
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
