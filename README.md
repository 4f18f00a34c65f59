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

*Routed `policy_mapper`, run R17 (commit `bf4611f`; drawn by
`flow/scripts/save_image.tcl`, scaled to 1,400 pixels with ImageMagick):
eight `policy_slice` partitions in two columns of four rows, the descriptor
pins, T1, T2 and the SSID table in the west strip, the traffic manager pins
and T3 in the east strip, the AXI slave and the bridge in the north strip;
M7 (pink) carries the north-south wires over the slices and the row
channels the east-west buses. The top's own scan ports stand at the west
end of the north edge.*

## Status

The design is **not signed off**. The twelfth pass
(`runs/closure_twelfth.rst`) rebuilt both levels once with the causes of
the eleventh pass's new misses mended. The slice's grid adds M6 straps
only where the full-load drop needs them. The ECO stage times with the
project's SDC on the extracted tree, keeps its best round, gives early
port registers and registers that miss setup a later clock, and destroys
the stored access points on which the router stopped. The top's tree hook
gives a clock gate a copy in each other region of its registers, and its
global-route hook buffers the far loads and the hold endpoints that the
stock repairs leave.

- `policy_slice` (route R16 with its ECO E20c): sign-off V20 gives
  **SIGNOFF PASS**, 28 checks, with setup +1.0 ps at SS, hold +13.1 ps at
  FF, port register skew 43.9 ps and no slew miss, and the drop 0.464%
  (VDD) and 0.448% (VSS) at the full-load window's 23.52 mW.
- `policy_mapper` (route R17, which the ECO stage E21 writes as `7_eco`
  without a round): not signed off on this layout. A sign-off run of its
  timing, electrical, clock, routing, LVS, IR and power checks only
  (V21p) reads setup -35.4 ps at SS on 13 endpoints, hold -13.8 ps at FF
  on 38, 44 slew pins over 0.32 ns at SS, and passes the clock checks (port
  register skew and clock slew), LVS and power. It reads the static drop
  at 10.685% (VDD) and 11.797% (VSS) at `u_slice0`: the grid's trim script
  left the slice's abstract of this build with one short M6 strap per net
  as its supply pin, so the top's grid lands on 19 points per net instead
  of 360. The script is fixed (commit `385c095`); both levels need a rebuild
  from the slice's floorplan. The full sign-off run of the top was not made
  in this pass.
- Release 1.0 (`runs/release_1_0.rst`) is not written.

Figures of this pass were made at commit `bf4611f`, whose flow files
rebuild R16, E20c, R17 and E21. Commit `385c095` fixes the trim script,
which changes the slice's floorplan stage and so every stage after it;
the other later commits change the documents, the records and
`signoff/pending` only.

Closed:

- Slice sign-off on this build: SIGNOFF PASS (V20; its own checks do not
  read its abstract's supply pins, which the rebuild will change), with DRC
  (258 rules on 36 of 156 windows, no marker outside the stock blocks'
  rules), LVS, routing, equivalence, bench, gate-level simulation,
  coverage and mutants among its 28 checks.
- Slice static IR at full load: 0.464% (VDD) and 0.448% (VSS) against
  0.5% (V20; estimates, the SRAMs at their specified power).
- Top scan ports: every one on the north edge (the floorplan check on
  G17; 35 of 35 scan inputs reach one scan flop's SI or one slice's scan
  input only, on which the functional mode's multicycle rests).
- Size at synthesis: slice 22,399 cells buffers and ties aside (24,073 in
  all) against 36,000 (V20); the top's own 21,272 in all (G17's
  synthesis; SZ15 read 19,805 buffers and ties aside on the previous one).

Open (details in `signoff/pending` and `runs/closure_twelfth.rst`):

- The slice's supply pins in this build's abstract (one short M6 strap
  per net, fixed in the trim script since) and with them the top's static
  drop, 10.685% (VDD) and 11.797% (VSS) against 1.9% (V21p): both levels
  must be built again from the slice's floorplan.
- Top timing on R17 (E21, V21p): setup -35.4 ps at SS on 13 endpoints
  (the traffic manager's fill inputs into T3), hold -9.0 ps at SS and
  -13.8 ps at FF on 38 endpoints (the AXI slave's read address into the
  bridge), 44, 33 and 33 pins over 0.32 ns at SS, TT and FF, and the one
  M6 short that R17's route left at `u_slice3`. V19 on R15 had read
  -141.2 ps, -47.5 ps, 273 slew pins, 2 capacitance pins and 59.7 ps of
  port register skew.
- The top's full sign-off run on R17, an ECO round on the top (the
  router's stop is mended on pin access and a one-iteration route, not on
  a full round), and the own checks and the workload reports on R17 over
  E20c (scan shift, flat timing, cells, workloads) and the hand-off.
- Flat timing across both levels (FT-E14, on an earlier layout): hold
  -78.5 ps at SS and -103.9 ps at FF on the top's own paths.
- Top hold buffers: 2,645 of R13's 30,459 cells (8.7%) against 5%.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 results/cycle, 7.2 G/s | 8.0 results/cycle, 7.2 G/s (bench `workload`) | V20, V19 |
| Latency | at most 13 cycles | 11 cycles | V20, V19 |
| Bench on the RTL, both levels | every run passes | 14 of 14 items pass at the slice, 15 of 15 at the top | V20, V19 |
| Mutants, top | 85% of 30, 70% of 20 | 93% (28 of 30), 100% (20 of 20) | V19 |
| Mutants, slice | 85% of 30, 70% of 20 | 97% (29 of 30), 95% (19 of 20) | V20 |
| Coverage, both levels | 90% of lines and branches | 100% of lines and branches | V20, V19 |
| Slice size | about 24,000 cells (size bar 36,000, buffers and ties aside) | 24,073 cells at synthesis, 22,399 buffers and ties aside, `POLICER_PROFILES` = 26 | V20 |
| Top's own size | about 14,000 cells (size bar 21,000, buffers and ties aside) | 21,272 cells at synthesis; on the previous synthesis 19,805 buffers and ties aside (21,264 in all) | G17, SZ15 |
| Placed timing, SS, 5% OCV | WNS no worse than -56 ps | slice +17.3 ps, top -174.0 ps (first pass +28.0 ps) | P5, T4 (T3) |
| Setup and hold, every mode and corner, with parasitics | met | slice on E20c: setup +1.0 ps (SS), hold +13.1 ps (FF), met in both modes; top on R17: setup -35.4 ps (SS, 13 endpoints), hold -9.0 ps (SS), -3.6 ps (TT), -13.8 ps (FF, 38 endpoints) (open) | V20, V21p |
| Port register skew | at most 5% of the period (55.6 ps) | slice 43.9 ps at SS; top on R17 met at SS, TT and FF | V20, V21p |
| Slew and capacitance | Liberty's and 0.32 ns | slice none over (worst 0.279 ns); top on R17 44, 33 and 33 pins over 0.32 ns at SS, TT and FF (worst 0.401 ns at SS), no capacitance miss (open) | V20, V21p |
| Routing, DRC, LVS | clean | slice clean (DRC on 36 of 156 windows); top on R17: one M6 short left by the route at `u_slice3` (open), LVS clean, DRC not run | V20, V21p |
| Pins by side | AXI and scan on the north, descriptors west, traffic manager east | met, every scan port on the north edge | floorplan check on G17 |
| SLVT share | at most 28% of cells | slice 11.1%, top 7.0% (previous layout) | C-E14 (`make cells-report`, E14 over E7) |
| Flops behind clock gates | at least 92% | 99.7% (49,971 of 50,129), both levels (previous layout) | C-E14 |
| Channels | at most 12 um | 8.208 um between columns, 11.868 um between rows | C-E14, floorplan check on G17 |
| Static IR drop at full load | top 1.9%, slice 0.5% | slice VDD 0.464%, VSS 0.448% at the full-load window's 23.52 mW; top on R17 VDD 10.685%, VSS 11.797% at `u_slice0`, from the slice abstract's supply pins (open) (estimates: SRAMs at their specified power) | V20, V21p |
| Static IR drop, both levels added, 1.25 x full load | 3% per supply | on the previous layout: VDD 2.04% (top) + 0.48% (slice) = 2.52%, VSS 2.13% + 0.54% = 2.67%, with the bench's full-load activity (estimates); not run on R17 over E20c | W-R15 (`make workload-summary`) |
| Idle standard-cell power | at most 15% of full load | 3.8% (4.85 of 127.8 mW, typical corner; previous layout) | W-R15 |
| Two pipes busy, six idle | at most 38% of full load | 27.5% (35.1 of 127.8 mW; previous layout) | W-R15 |
| SRAM selects | none in idle, no masked bank under load | none of 72 selected in idle; neither masked bank (slice 7, banks 3 and 5) under full load (previous layout) | W-R15 |
| Scan shift through every chain | passes | 35 of 35 chains, 2,782 shift cycles, on the routed netlists of E14 over E7 (previous layout) | SC-E14 (`make scan-shift`) |
| No unknown control output after reset (Icarus) | none | none on the RTL and the synthesized netlists (`make reset-x`) | RX-N9 |
| Flat timing across the hierarchy | met | E14 over E7: setup met (+5.1 ps at SS), hold -78.5 ps (SS, 16 endpoints) and -103.9 ps (FF, 767 endpoints), all on the top's own paths (open) | FT-E14 (`make flat-timing FLAT_RUN=routed`) |

The twelfth pass's own checks (scan shift, flat timing, the cells report)
and its workload reports were not run on R17 over E20c; the rows that name
W-R15, SC-E14, FT-E14 and C-E14 give the previous layouts' figures.

The routed slice R16 is shown in `doc/images/policy_slice_routed.png`.

The ECO stage's decap step (`ECO_DECAPS_OUT`), which no level sets now,
stays in `flow/scripts/eco.tcl`; it ran at commit `c68e2ac`. Its route
repair (`ECO_ROUTE_REPAIR`), off at both levels, ran only as the scratch
run E21r at commit `352e5f7`.

On a clean clone of commit `0e21e29`, `.ci/run` (`make ci`) passed all
thirteen of its steps in 18 minutes 8 seconds with an empty home folder.
The commits after it change the README only.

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
