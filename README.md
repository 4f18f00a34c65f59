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

*Routed `policy_mapper`, run R19 (commit `83ea6a7`; drawn by
`flow/scripts/save_image.tcl`, scaled to 1,400 pixels with ImageMagick):
eight `policy_slice` partitions in two columns of four rows, the descriptor
pins, T1, T2 and the SSID table in the west strip, the traffic manager pins
and T3 in the east strip, the AXI slave and the bridge in the north strip;
M7 (pink) carries the north-south wires over the slices and the row
channels the east-west buses. The top's own scan ports stand at the west
end of the north edge.*

## Status

The design is **not signed off**. The thirteenth pass
(`runs/closure_thirteenth.rst`) rebuilt both levels once more: the slice
from its floorplan with the grid's trim script fixed, so that its abstract
carries every M6 strap of its supply pins again, and the top from
synthesis, with three changes to its repairs on the global routes (useful
skew before the timing repair, slew repaired to 272 ps with rounds after
the far loads' buffers, delay cells on the endpoints that `axi_clk`
launches into `clk`).

- `policy_slice` (route R18 with its ECO E22): sign-off V22 gives
  **SIGNOFF PASS**, 28 checks, with setup +0.9 ps at SS, hold +12.9 ps at
  FF, port register skew 44.0 ps and no slew miss, and the drop 0.463%
  (VDD) and 0.448% (VSS) at the full-load window's 23.52 mW.
- `policy_mapper` (route R19, which the ECO stage E23 writes as `7_eco`
  without a round): the full sign-off run V23 gives **SIGNOFF FAIL**. 24
  checks pass, among them DRC (on 360 of the die's 1,800 windows), LVS,
  power, equivalence, bench, gate-level simulation, coverage, mutants and
  the slice's sign-off (`levels`); slack, electrical, IR and routing are
  open under their rows of `signoff/pending`; the clock check fails,
  because no row stood for the port skew when the run started. The run of
  the clock checks alone with that row (V23c) gives them OPEN.
  - Setup is met at every corner (+18.3 ps at SS) for the first time on
    the top.
  - Hold misses by 66.3 ps at SS on T3's 16 drop marks behind the fill
    inputs, whose clock the useful skew on the global routes delayed
    (40 ps after the mean at most there, 34 to 70 ps after it on the
    extracted wires at SS).
  - Port register skew is 91.3 ps against 55.6 ps at SS: T3's other
    registers came about 65 ps before a mean that was 64 ps later than on
    R17, and the drop marks after it.
  - 83 pins are over the slew limit at SS (worst 0.355 ns).
  - The VSS drop is 1.929% against 1.9% (VDD 1.739%).
  - The route left the same M6 short at `u_slice3` as R17's.
- Release 1.0 (`runs/release_1_0.rst`) is not written.

Figures of this pass were made at commit `83ea6a7`, whose flow files
rebuild R18, E22, R19 and E23. The later commits change the documents,
the records, the pictures, `signoff/pending` and two comments of the
top's configuration; the comments are part of the key of the top's
global route, so `make` at a later commit builds that stage and the ones
after it again, with the same settings.

Closed:

- Slice sign-off: SIGNOFF PASS (V22), with DRC (258 rules on 36 of 156
  windows, no marker outside the stock blocks' rules), LVS, routing,
  equivalence, bench, gate-level simulation, coverage and mutants among
  its 28 checks.
- Slice static IR at full load: 0.463% (VDD) and 0.448% (VSS) against
  0.5% (V22; estimates, the SRAMs at their specified power).
- The slice abstract's supply pins: the top's grid lands on all 360 (VDD)
  and 353 (VSS) points of the slices' M6 straps (`scripts/ir_sources.py
  --against` on R19's floorplan), where R17's landed on 19 per net.
- Top setup: met at SS, TT and FF (V23).
- Top hold of the bridge's command registers behind the AXI slave
  (axi_clk into clk), -13.8 ps at FF on R17: met (V23).
- Top scan ports: every one on the north edge (35 of 35 scan inputs reach
  one scan flop's SI or one slice's scan input only, on which the
  functional mode's multicycle rests; floorplan check on R19's global
  placement, 11 of 11 items).
- Size at synthesis: slice 22,399 cells buffers and ties aside (24,073 in
  all) against 36,000 (V22); the top's own 19,805 (21,264 in all) against
  21,000 (V23).

Open (details in `signoff/pending` and `runs/closure_thirteenth.rst`):

- Top hold on R19 (E23, V23): -66.3 ps at SS, -37.0 ps at TT and -23.1 ps
  at FF on 20, 18 and 37 endpoints, the 16 drop marks at every corner. On
  R17's extracted wires their setup and hold at SS added to about +4 ps,
  so a clock about 37 ps after R17's would meet both; on the global
  routes they added to about -85 ps, and the skew procedure, which keeps a
  stage while setup misses, took their clock to its limit. This is worse
  than the figure listed before the twelfth pass (E14: -50.7 ps at FF).
  Next: skew the drop marks in the ECO stage on the extracted wires,
  keeping the stage that makes the worse of setup and hold best; not
  built or run in this pass.
- Top port register skew: 91.3, 79.8 and 72.3 ps against 55.6 ps at SS,
  TT and FF (V23; R17 met it, E14 read 79.8 ps); the cause of the tree's
  later mean is not found.
- Top slew: 83, 9 and 7 pins over 0.32 ns at SS, TT and FF (V23), most of
  them loads of a few nets (the global routes left two far loads'
  buffers over the limit, one with 29 loads); no capacitance miss.
- Top VSS drop 1.929% against 1.9% (V23; V19 on R15 read 1.905%).
- Top routing: the M6 short between `net15310` and `u_slice3`'s outline
  at (558.5, 94.1) um, which R17's and R19's routes both left after 40
  iterations: the router ends an M6 wire 59 nm inside the slice's
  outline beside its east edge. The ECO stage's route repair is off
  (about an hour an iteration on the top); a keep-out along the slices'
  edges on M6 was not tried.
- Flat timing across both levels (FT-E23): setup -15.7 ps at SS on the
  bridge's write data into slice 1, hold -130.9 ps at SS and -93.6 ps at
  FF on the top's own paths, where the flat session takes the port
  budgets from the mean of all flops.
- Top hold buffers: 2,645 of R13's 30,459 cells (8.7%) against 5%.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 results/cycle, 7.2 G/s | 8.0 results/cycle, 7.2 G/s (bench `workload`) | V22, V23 |
| Latency | at most 13 cycles | 11 cycles | V22, V23 |
| Bench on the RTL, both levels | every run passes | 14 of 14 items pass at the slice, 15 of 15 at the top | V22, V23 |
| Mutants, top | 85% of 30, 70% of 20 | 93% (28 of 30), 100% (20 of 20) | V23 |
| Mutants, slice | 85% of 30, 70% of 20 | 97% (29 of 30), 95% (19 of 20) | V22 |
| Coverage, both levels | 90% of lines and branches | 100% of lines and branches | V22, V23 |
| Slice size | about 24,000 cells (size bar 36,000, buffers and ties aside) | 24,073 cells at synthesis, 22,399 buffers and ties aside, `POLICER_PROFILES` = 26 | V22 |
| Top's own size | about 14,000 cells (size bar 21,000, buffers and ties aside) | 21,264 cells at synthesis, 19,805 buffers and ties aside | V23 |
| Placed timing, SS, 5% OCV | WNS no worse than -56 ps | slice +17.3 ps, top -174.0 ps (first pass +28.0 ps) | P5, T4 (T3) |
| Setup and hold, every mode and corner, with parasitics | met | slice on E22: setup +0.9 ps (SS), hold +12.9 ps (FF), met in both modes; top on E23: setup met (+18.3 ps at SS), hold -66.3 ps (SS, 20 endpoints), -37.0 ps (TT, 18), -23.1 ps (FF, 37), the drop marks behind the fill inputs (open) | V22, V23 |
| Port register skew | at most 5% of the period (55.6 ps) | slice 44.0 ps at SS; top on E23 91.3, 79.8 and 72.3 ps at SS, TT and FF (open) | V22, V23, V23c |
| Slew and capacitance | Liberty's and 0.32 ns | slice none over (worst 0.281 ns); top on E23 83, 9 and 7 pins over 0.32 ns at SS, TT and FF (worst 0.355 ns at SS), no capacitance miss (open) | V22, V23 |
| Routing, DRC, LVS | clean | slice clean (DRC on 36 of 156 windows); top on R19: one M6 short left by the route at `u_slice3` (open), DRC clean on 360 of 1,800 windows, LVS clean | V22, V23 |
| Pins by side | AXI and scan on the north, descriptors west, traffic manager east | met, every scan port on the north edge | floorplan check on R19's global placement |
| SLVT share | at most 28% of cells | slice 11.1% (3,339 of 30,008), top 6.7% (2,041 of 30,639) | C-E23 (`make cells-report`, E23 over E22) |
| Flops behind clock gates | at least 92% | 99.7% (49,971 of 50,129), both levels | C-E23 |
| Channels | at most 12 um | 8.208 um between columns, 11.868 um between rows | C-E23, floorplan check on R19's global placement |
| Static IR drop at full load | top 1.9%, slice 0.5% | slice VDD 0.463%, VSS 0.448% at the full-load window's 23.52 mW; top VDD 1.739%, VSS 1.929% at pipe 2's T2 clock buffers (open) (estimates: SRAMs at their specified power) | V22, V23 |
| Static IR drop, both levels added, 1.25 x full load | 3% per supply | VDD 1.98% (top) + 0.58% (slice) = 2.56%, VSS 2.17% + 0.55% = 2.72%, with the bench's full-load activity (estimates) | W-E23 (`make workload-summary`) |
| Idle standard-cell power | at most 15% of full load | 3.6% (4.47 of 124.7 mW, typical corner) | W-E23 |
| Two pipes busy, six idle | at most 38% of full load | 27.3% (34.0 of 124.7 mW) | W-E23 |
| SRAM selects | none in idle, no masked bank under load | none of 72 selected in idle; neither masked bank (slice 7, banks 3 and 5) under full load | W-E23 |
| Scan shift through every chain | passes | 35 of 35 chains, 2,782 shift cycles, on the routed netlists of E23 over E22 | SC-E23 (`make scan-shift`) |
| No unknown control output after reset (Icarus) | none | none on the RTL and the synthesized netlists, and each slice's response valid at 0 after every edge of its core reset (`make reset-x`) | RX-C2, RX-N1 (`runs/bench.rst`) |
| Flat timing across the hierarchy | met | E23 over E22: setup -15.7 ps at SS on 2 endpoints (the bridge's write data into slice 1's configuration request), hold -130.9 ps (SS, 47 endpoints) and -93.6 ps (FF, 801 endpoints), all hold misses on the top's own paths; inside the slices met (open) | FT-E23 (`make flat-timing FLAT_RUN=routed`) |

The own checks and the workload reports of this pass ran on E23 over E22
(W-E23, C-E23, SC-E23, FT-E23 and the floorplan check); the reset
simulation's row gives the RTL's and the synthesized netlists' figures
(RX-C2 and RX-N1, bench and netlists of commit `b199759`).

The routed slice R18 is shown in `doc/images/policy_slice_routed.png`.

The ECO stage's decap step (`ECO_DECAPS_OUT`), which no level sets now,
stays in `flow/scripts/eco.tcl`; it ran at commit `c68e2ac`. Its route
repair (`ECO_ROUTE_REPAIR`), off at both levels, ran only as the scratch
run E21r at commit `352e5f7`.

On a clean clone of commit `83506a2`, `.ci/run` (`make ci`) passed all
sixteen of its steps in 13 minutes 59 seconds with an empty home folder.
The commits after it change the documents only.

## Using the repository

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and
Python 3. Only `signoff` says whether the design is signed off; the project's
own scripts cover what it does not measure.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` calls it): lock, design, bench, coverage and mutants at both levels, the vectors against the model, the IR feed points, the two-cycle checks and the four-state reset simulation on the RTL with their planted faults, the slice flow through global placement, the early sign-off checks of both levels and the floorplan and scan check; after four short steps, three lanes run side by side (logs in `build/ci/`) |
| `make signoff` | Builds both levels to GDS and runs `signoff` on each and the project's own checks: the slice's sign-off beside the top's flow, the top's beside the own checks; fails when any step does |
| `make bench` | The bench on the RTL at both levels, through `signoff` |
| `make cases` | Regenerates the bench's vectors from the reference model |
| `make slice-place`, `make top-place` | The flow of each level through detailed placement |
| `make slice-final`, `make top-final` | The flow of each level to GDS, stage by stage (`-cts`, `-grt`, `-route`, `-final`) |
| `make slice-abstract` | The slice's LEF and its Liberty views, one corner a session, from the routed slice |
| `make sram-views` | The SRAM Liberty views that sign-off reads, without power of their own, so that each SRAM counts its specified figure |
| `make reset-x`, `make scan-shift` | The four-state reset simulation (on the RTL alone: `make reset-x-rtl`) and the scan shift through every chain, in Icarus |
| `make read-hold` | The top's bench with a checker in every slice that fails a read data load whose address loaded on the edge before (the slice's two-cycle read), and one in the bridge that fails a load of slice read data that changed on the edge before (the top's two-cycle collection) |
| `make slice-eco`, `make top-eco` | The ECO stage on each level's routed database: repairs and an incremental route of the changed nets, into `7_eco` |
| `make power-report`, `make cells-report` | Power and SRAM selects from netlist simulation, and the SLVT share, gated flops, utilization and channels |
| `make flat-timing` | Timing across both levels in one sta session per mode and corner |
| `make workload-summary` | Power, SRAM selects and static IR drop of the full-load, idle and partial workloads at both levels, and the levels' drops added at 1.25 x full load (`build/workloads/*.rpt`) |
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC, workload reports) and their manifest in `build/handoff/`, each read back once; needs `build/workloads/` from `make workload-summary` |
| `make power-faults`, `make cells-faults`, `make workload-faults`, `make flat-faults`, `make reset-x-faults` (the RTL's two alone: `make reset-x-rtl-fault`, `make reset-x-response-fault`), `make scan-shift-fault`, `make read-hold-fault`, `make bridge-read-fault`, `make handoff-faults` | Plant a fault for each own check and require it to fail |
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
