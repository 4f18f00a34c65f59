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

*Routed `policy_mapper`, run R15 (commit `1215d0c`; drawn by
`flow/scripts/save_image.tcl`, scaled to 1,400 pixels with ImageMagick):
eight `policy_slice` partitions in two columns of four rows, the descriptor
pins, T1, T2 and the SSID table in the west strip, the traffic manager pins
and T3 in the east strip, the AXI slave and the bridge in the north strip;
M7 (pink) carries the north-south wires over the slices and the row
channels the east-west buses. The top's own scan ports stand at the west
end of the north edge.*

## Status

The design is **not signed off**. The eleventh pass
(`runs/closure_eleventh.rst`) rebuilt both levels from an empty build
folder with three checks restored: sign-off judges power and static IR
drop over the workload run's full-load window, the top's own scan ports
stand on the north edge with the scan ports timed as shift-only paths, and
the size settings are the planned sizes (24,000 and 14,000 cells).

- `policy_slice` (route R14 with its ECO E18, M6 straps at 5.4 um): sign-off
  V18 gave SIGNOFF FAIL on slack, clocks and electrical, which are now rows
  of `signoff/pending`; run again with those rows (V18b) it gives **SIGNOFF
  OPEN**, 26 checks pass, IR among them. Its
  last SIGNOFF PASS (V14, V17) was on E7, with M6 straps at 10.8 um and
  power over the whole workload run.
- `policy_mapper` (route R15, which the ECO stage writes as `7_eco` without
  a round, E19): sign-off V19 gives **SIGNOFF FAIL**: on slack, clocks, electrical and the VSS drop (1.905%
  against 1.9% at the full-load window), now rows of `signoff/pending`, and
  on three rows that still named E14's M6 routing violations, which R15 does
  not have, and on levels, since the slice's sign-off is not PASS; 23
  checks pass, DRC among them. The ECO
  stage runs no round, since each round's route on R13 stopped the session
  in the router (E17a, E17c).
- Release 1.0 (`runs/release_1_0.rst`) is not written.

Figures of this pass were recorded at commits `c78fb36` (slice) and
`08dfe7f` (top); those of
E14, V15, V16 and the own checks on E14 at commit `c352606`, and those of
R13, S-R13 and V17 at commit `4400463`.

Closed:

- Slice static IR at full load: 0.392% (VDD) and 0.438% (VSS) against 0.5%
  at the full-load window's 23.96 mW (V18; estimates, the SRAMs at their
  specified power). V14 passed at the whole run's 17.19 mW with M6 straps
  at 10.8 um; at the full-load window that grid read 0.53% and 0.56%
  (W-E14).
- Top routing, LVS and power on R15 (V19): no routing violation, no short
  or open, LVS clean, DRC clean (258 rules on 360 of 1,800 windows; the
  216,603 markers lie in 18 rules that stock blocks break too), and the
  power check passes.
- Top static IR at full load, VDD: 1.76% (12.3 mV) against 1.9% at the
  full-load window's 214.8 mW (V19; estimate).
- Both levels added at 1.25 times full load: 2.52% (VDD) and 2.67% (VSS)
  against 3% (W-R15; estimates).
- Top scan ports: every one on the north edge (the floorplan check on G15,
  and 35 of 35 scan inputs reach one scan flop's SI or one slice's scan
  input only, on which the functional mode's multicycle rests).
- Size at synthesis: slice 22,399 cells buffers and ties aside (24,073 in
  all) against 36,000; the top's own 19,805 (21,264 in all) against 21,000.
- Slice: DRC, LVS, routing (0 violations), power, equivalence, bench,
  gate-level simulation, coverage and mutants (V18).

Open (details in `signoff/pending` and `runs/closure_eleventh.rst`):

- Slice timing on R14 with E18 (V18): setup -26.0 ps at SS on 34
  endpoints (the policer profile lookup), hold in the shift mode -46.3 ps at
  SS on 2 endpoints (`scan_en`), port register skew 58.8 ps against
  55.6 ps, and 1, 13 and 41 pins over the 0.32 ns slew limit at SS, TT and
  FF. The route read -58.9 ps where R7, with the sparser grid, read
  -33.8 ps, and the ECO's third round lost the second's -9.1 ps.
- Top timing on R15 (V19): setup -141.2 ps at SS on 29 endpoints
  (`desc_data[494]` into pipe 5's T1), hold -47.5 ps at FF on 46 endpoints
  (slice 7's result into T3), output hold -2.3 ps at FF on 8, port register
  skew 59.7 ps at SS (64 of 1,277 port registers over), 5 register clock
  pins over 60 ps of slew, 273 pins over 0.32 ns at SS and 2 over their
  capacitance limit. Its global route G15 read -225.7 ps, the bridge's
  command registers clocked about 400 ps after the mean of the `clk`
  registers through a gated subtree that spans 250 um of the north strip.
- Top static IR at full load, VSS: 1.905% against 1.9% at the full-load
  window (V19; estimate), at a T1 clock buffer in the west strip.
- The top's ECO rounds (the router's stop after their route, E17a and
  E17c), the own checks on the current routed netlists other than the
  workload reports (scan shift, flat timing, cells) and the hand-off.
- Flat timing across both levels (FT-E14, on the previous layout): hold
  -78.5 ps at SS and -103.9 ps at FF on the top's own paths.
- Top hold buffers: 2,645 of R13's 30,459 cells (8.7%) against 5%.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 results/cycle, 7.2 G/s | 8.0 results/cycle, 7.2 G/s (bench `workload`) | V18, V19 |
| Latency | at most 13 cycles | 11 cycles | V18, V19 |
| Bench on the RTL, both levels | every run passes | 15 of 15 items pass at the top, 14 of 14 at the slice | V19, V18 |
| Mutants, top | 85% of 30, 70% of 20 | 93% (28 of 30), 100% (20 of 20) | V19 |
| Mutants, slice | 85% of 30, 70% of 20 | 97% (29 of 30), 95% (19 of 20) | V18 |
| Coverage, both levels | 90% of lines and branches | 100% of lines and branches | V19, V18 |
| Slice size | about 24,000 cells (size bar 36,000, buffers and ties aside) | 24,073 cells at synthesis, 22,399 buffers and ties aside, `POLICER_PROFILES` = 26 | V18 |
| Top's own size | about 14,000 cells (size bar 21,000, buffers and ties aside) | 21,264 cells at synthesis, 19,805 buffers and ties aside (5,529 scan flops, 4,073 inverters after their QN); 25,359 placed, 30,463 after the tree and the global route's repairs | SZ15, G15 |
| Placed timing, SS, 5% OCV | WNS no worse than -56 ps | slice +17.3 ps, top -174.0 ps (first pass +28.0 ps) | P5, T4 (T3) |
| Setup and hold, every mode and corner, with parasitics | met | slice on E18: setup -26.0 ps (SS, 34 endpoints), shift hold -46.3 ps (SS, 2 endpoints); top on R15: setup -141.2 ps (SS, 29 endpoints), hold -10.1 ps (SS), -29.8 ps (TT), -47.5 ps (FF, 46 endpoints), output hold -2.3 ps (FF, 8 endpoints) (open) | V18, V19 |
| Port register skew | at most 5% of the period (55.6 ps) | slice 58.8 ps at SS, 9 of 755 port registers over; top on R15 59.7 ps at SS, 64.2 ps at TT, 64.9 ps at FF, 64 of 1,277 over (open) | V18, V19 |
| Slew and capacitance | Liberty's and 0.32 ns | slice 1, 13 and 41 pins over 0.32 ns at SS, TT and FF, no capacitance miss; top on R15 273, 176 and 173 pins over 0.32 ns (worst 1.08 ns at SS), 2 pins over capacitance (open) | V18, V19 |
| Routing, DRC, LVS | clean | slice clean; top on R15: no routing violation, LVS clean, DRC clean (258 rules on 360 of 1,800 windows, no marker outside the 18 rules that stock blocks break too) | V18, V19 |
| Pins by side | AXI and scan on the north, descriptors west, traffic manager east | met, every scan port on the north edge | floorplan check on G15 |
| SLVT share | at most 28% of cells | slice 11.1%, top 7.0% (previous layout) | C-E14 (`make cells-report`, E14 over E7) |
| Flops behind clock gates | at least 92% | 99.7% (49,971 of 50,129), both levels (previous layout) | C-E14 |
| Channels | at most 12 um | 8.208 um between columns, 11.868 um between rows | C-E14, floorplan check on G15 |
| Static IR drop at full load | top 1.9%, slice 0.5% | slice VDD 0.392%, VSS 0.438% at the full-load window's 23.96 mW; top VDD 1.76%, VSS 1.905% (open) at the full-load window's 214.8 mW (estimates: SRAMs at their specified power) | V18, V19 |
| Static IR drop, both levels added, 1.25 x full load | 3% per supply | VDD 2.04% (top) + 0.48% (slice) = 2.52%, VSS 2.13% + 0.54% = 2.67%, with the bench's full-load activity (estimates) | W-R15 (`make workload-summary`) |
| Idle standard-cell power | at most 15% of full load | 3.8% (4.85 of 127.8 mW, typical corner) | W-R15 |
| Two pipes busy, six idle | at most 38% of full load | 27.5% (35.1 of 127.8 mW) | W-R15 |
| SRAM selects | none in idle, no masked bank under load | none of 72 selected in idle; neither masked bank (slice 7, banks 3 and 5) under full load | W-R15 |
| Scan shift through every chain | passes | 35 of 35 chains, 2,782 shift cycles, on the routed netlists of E14 over E7 (previous layout) | SC-E14 (`make scan-shift`) |
| No unknown control output after reset (Icarus) | none | none on the RTL and the synthesized netlists (`make reset-x`) | RX-N9 |
| Flat timing across the hierarchy | met | E14 over E7: setup met (+5.1 ps at SS), hold -78.5 ps (SS, 16 endpoints) and -103.9 ps (FF, 767 endpoints), all on the top's own paths (open) | FT-E14 (`make flat-timing FLAT_RUN=routed`) |

Run W-R15 (`runs/closure_eleventh.rst`) simulated the routed netlists of
R15 (top) and E18 (slice) for the bench's three workloads, took
the activity to OpenSTA's power at the typical corner and the instance
powers to the grid solver at both levels, fed at the points that sign-off
uses. The SRAM power (222.3 mW on the macro models, 80.4 mW at the
specified figures) and every drop are estimates.

The routed slice R14 is shown in `doc/images/policy_slice_routed.png`.

The ECO stage's decap step (`ECO_DECAPS_OUT`), which no level sets now,
stays in `flow/scripts/eco.tcl`; it ran at commit `c68e2ac`.

On a clean clone of commit `8752120`, `.ci/run` (`make ci`) passed all
thirteen of its steps in 18 minutes 18 seconds with an empty home folder.
The commits after it change the README and the integration notes only.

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
