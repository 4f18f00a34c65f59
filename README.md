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

*Routed `policy_mapper`, run R11 (commit `a54a9a3`), before its ECO stage
(drawn by `flow/scripts/save_image.tcl`, scaled to 1,400 pixels with
ImageMagick): eight `policy_slice` partitions in two columns of four rows,
the descriptor pins, T1, T2 and the SSID table in the west strip, the
traffic manager pins and T3 in the east strip, the AXI slave and the bridge
in the north strip; M7 (pink) carries the north-south wires over the slices
and the row channels the east-west buses.*

## Status

The design is **not signed off**. `policy_slice` gives **SIGNOFF PASS**
(run V13). `policy_mapper` does not: its latest routed database is R11 with
the partial sign-off S-R11 of its `6_final` (commit `a54a9a3`): the
ECO of R11 (E11) crashed in its route and wrote nothing; its rerun E12,
judged by the partial sign-off S-E12, took setup to -105.4 ps and hold at
FF to -61.6 ps and left 15 routing violations. The top's last whole sign-off run is
still V7/V8 on R3. The run
records are in `runs/` (`runs/index.rst` lists every run); this pass is
`runs/closure_eighth.rst`, the earlier ones `runs/closure_fourth.rst` to
`runs/closure_seventh.rst`. Every open item is a row of `signoff/pending`
with its figure and cause.

Closed:

- Slice: setup, hold, clock slew, electrical, IR (0.384% VDD, 0.489% VSS,
  against 0.5%), routing, DRC, LVS, antenna: SIGNOFF PASS on R7 with its ECO
  E7 (V13).
- Top: no overflow on the global routes and the detailed route brought to
  five violations in its 40 rounds (R11); the spacing violations at the
  slices' west edges (R8, R9) are gone, since the floorplan blocks M3 and M5
  along those edges (commit `4f83bfc`).
- Top: the slices' input pins are held to the 320 ps slew limit in the flow
  and in sign-off (commit `4f83bfc`); on R8 282 of them were over it, unseen
  by any repair or check.
- Power ratios and SRAM selects of the three workloads (W-R8): idle 3.8%
  and two pipes busy 27.5% of full-load standard-cell power; no SRAM selected
  in idle, neither mask-disabled bank under full load.

Open (details in `signoff/pending` and `runs/closure_eighth.rst`):

- Top timing after one ECO round on R11 (E12, S-E12): setup -105.4 ps at
  SS on 55 endpoints (the core reset into the slices' `rst_n` and the root
  gates' drain registers), hold -61.6 ps at FF on 25 endpoints (S-R11 before
  the ECO: -140.7 ps, -86.5 ps on 225 endpoints, output hold -43.3 ps on 493
  of 570 result ports, none after).
- Top clocks: port register skew 156.3 ps against 55.6 ps on 4 of 1,277
  port registers at SS, 64 and 65 at TT and FF (S-E12; S-R11: 125.6 ps on
  379); no register clock pin over 60 ps at TT.
- Top slew: 132 pins over 0.32 ns at SS, the slices' inputs now counted
  (S-E12; 236 on R11).
- Top routing: 15 violations after E12's route, 14 of them M3 shorts and
  spacing in the via stacks of the west strip's last strap pair (S-E12;
  five on R11).
- Top hold cells: 9.0% of the cells (X12) against 5%.
- Static IR of both levels added at 1.25 times full load: 3.30% (VDD) and
  3.54% (VSS) against 3% (W-R8). The grid merged after R11 (M7 pairs of
  0.288 um every 5.4 um, commit `01636e5`) read 2.00% and 2.15% at the top
  on R8's placement (IR-V5), and its first build X14 routed globally
  without overflow (setup -58.3 ps) and in detail with one violation left
  (R12: setup -54.7 ps at SS and hold -27.4 ps at FF on the extracted wires,
  against R11's -147.1 and -86.5 ps); R12 has not been through its ECO or
  sign-off.
- The ECO stage on the top: E11's route crashed in the detailed router
  (`odb::dbITerm::setAccessPoint`) after a retry in the same session;
  `ECO_REROUTE_NETS` now routes such a net in the first attempt (E12).
- A whole sign-off of the top on a current database, `make signoff` from a
  clean checkout, and release 1.0 (`runs/release_1_0.rst` not written).
- The own checks scan shift, flat timing and the cell counts were last run
  on R3 over R1.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 results/cycle, 7.2 G/s | 8.0 results/cycle, 7.2 G/s (bench `workload`) | B3, M3 |
| Latency | at most 13 cycles | 11 cycles | B3, M3 |
| Bench on the RTL, both levels | every run passes | 14 of 14 items pass at the top, 13 of 13 at the slice | M3, V2 |
| Mutants, top | 85% of 30, 70% of 20 | 93% (28 of 30), 100% (20 of 20) | M3, again on `82d133c` (two-cycle collection) |
| Mutants, slice | 85% of 30, 70% of 20 | 97% (29 of 30), 95% (19 of 20) | V2, again in V11 and V13 |
| Coverage, both levels | 90% of lines and branches | 100% of lines and branches | M3, V2 |
| Slice size | about 24,000 cells | 24,073 cells at synthesis, `POLICER_PROFILES` = 26 | V11 |
| Placed timing, SS, 5% OCV | WNS no worse than -56 ps | slice +17.3 ps, top -174.0 ps (first pass +28.0 ps) | P5, T4 (T3) |
| Setup and hold, every mode and corner, with parasitics | met | slice: met (setup +5.2 ps at SS, hold +0.3 ps at FF); top on R11 before its ECO: setup -140.7 ps (SS, 44 endpoints), hold -86.5 ps (FF, 225 endpoints), output hold -43.3 ps (FF, 493 of 570 ports); after one ECO round (E12): setup -105.4 ps (SS, 55 endpoints), hold -61.6 ps (FF, 25 endpoints), no output hold miss (open) | V13, S-R11 and S-E12 (partial) |
| SLVT share | at most 28% of cells | slice 11.1%, top 4.7% | R1, R3 (`make cells-report`) |
| Flops behind clock gates | at least 92% | 99.7% (47,444 of 47,586), both levels | R1, R3 (`make cells-report`) |
| Channels | at most 12 um | 11.904 um between columns, 11.868 um between rows | R3 (`make cells-report`) |
| Static IR drop, 1.25 x full load | 3% (top 1.9%, slice 0.5% at full load) | slice VDD 0.384%, VSS 0.489% (V13; 0.366% and 0.480% fed at the merged grid's landings, S-IR14); top on R11 VDD 0.929%, VSS 1.036% at sign-off's own workload power (10.5 mW of cells, SRAMs at their specified power). Sum of the two levels' worst figures x 1.25: (1.036 + 0.489) x 1.25 = 1.91% against 3%; estimates | V13, S-IR14, S-R11 (partial) |
| Static IR drop, both levels added, 1.25 x full load | 3% per supply | VDD 2.41% (top) + 0.89% (slice) = 3.30%, VSS 2.72% + 0.82% = 3.54% (open), with the full-load workload's activity and the SRAMs at their specified figure (estimates); a grid with M7 pairs of 0.288 um every 5.4 um read 2.00% and 2.15% at the top on R8's placement (trial IR-V5, branch `grid-m7`, not yet built on main) | W-R8 (`make workload-summary`), IR-V5 |
| Idle standard-cell power | at most 15% of full load | 3.8% (4.76 of 126.3 mW, typical corner) | W-R8 |
| Two pipes busy, six idle | at most 38% of full load | 27.5% (34.7 of 126.3 mW) | W-R8 |
| SRAM selects | none in idle, no masked bank under load | none of 72 selected in idle; neither masked bank (slice 7, banks 3 and 5) under full load | W-R8 |
| Scan shift through every chain | passes | 35 of 35 chains, 1,651 shift cycles, on the routed netlists of both levels (R3 over R1) | SC-R3 (`make scan-shift`) |
| No unknown control output after reset (Icarus) | none | none on the RTL and the synthesized netlists of `40b7c35` (`make reset-x`) | reset-x |
| Flat timing across the hierarchy | met | R3 over R1 with the flows' SPEFs: setup -955.1 ps (SS), hold -300.1 ps (SS) and -255.9 ps (FF), 2,194 hold endpoints at FF (open) | FT-R3 (`make flat-timing FLAT_RUN=routed`) |

Runs SC-R3 and FT-R3 used the routed top (R3) over the routed slice (R1),
and the cell counts R1 and R3; they were not run again on R11.

Run W-R8 (`runs/closure_eighth.rst`) simulated the routed netlists of R8
(top, before its ECO) and E7 (slice) for the bench's three workloads, took
the activity to OpenSTA's power at the typical corner and the instance
powers to the grid solver at both levels, fed at the points that sign-off
uses. At 1.25 times full load the top reads 2.41% (VDD) and 2.72% (VSS) and
the busiest slice 0.89% and 0.82%: 3.30% and 3.54% added, against 3% (W-R3
on R3 over R1: 4.93% and 6.17%). The top's worst points are a clock buffer
in the centre channel and the east strip at the die's edge. The SRAM power
(222 mW on the macro models, 80.4 mW at the specified figures) and every
drop are estimates.

The routed slice is shown in `doc/images/policy_slice_routed.png` (run R7).

On a clean clone of commit `11ac6b4`, `.ci/run` (`make ci`) passed all
thirteen of its steps in 9 minutes 21 seconds with an empty home folder,
its three lanes side by side, with no other run (on `8fc4c20`, beside an
ECO route of eight threads, 16 minutes 22 seconds).

## Using the repository

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and
Python 3. Only `signoff` says whether the design is signed off; the project's
own scripts cover what it does not measure.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): lock, design, bench, coverage and mutants at both levels, the vectors against the model, the IR feed points, the two-cycle checks and their planted faults, the slice flow through global placement, the early sign-off checks of both levels and the floorplan and scan check; after four short steps, three lanes run side by side (logs in `build/ci/`) |
| `make signoff` | Builds both levels to GDS, runs `signoff` on the slice and then the top, and the project's own checks; fails when any step does |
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
