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

*Routed `policy_mapper`, run R21 (commit `2e815df`; drawn by
`flow/scripts/save_image.tcl`, scaled to 1,400 pixels with ImageMagick):
eight `policy_slice` partitions in two columns of four rows, the descriptor
pins, T1, T2 and the SSID table in the west strip, the traffic manager pins
and T3 in the east strip, the AXI slave and the bridge in the north strip;
M7 (pink) carries the north-south wires over the slices and the row
channels the east-west buses. The top's own scan ports stand at the west
end of the north edge.*

## Status

The design is **not signed off**. The fourteenth pass
(`runs/closure_fourteenth.rst`) rebuilt both levels and found why the top's
clock tree had come later: the repairs on the global routes, which ran after
the regional heads had been balanced, put a BUFx6f far-load buffer on the
trunk into the west head, ahead of 4,853 of the 5,404 `clk` registers. The
heads are now balanced after those repairs and no clock net takes a
far-load buffer; the useful skew on the global routes holds port registers
at the mean; the ECO stage swaps cells between threshold voltages on the
extracted wires, with no route; the top's M8 pairs stand every 12.5 um; and
flat timing takes the port budgets from the top's registers, as sign-off
does.

- `policy_slice` (route R20 with its ECO E24, R18 and E22 built again):
  sign-off V24 gives **SIGNOFF PASS**, 28 checks, with every figure of V22:
  setup +0.9 ps at SS, hold +12.9 ps at FF, port register skew 44.0 ps,
  no slew miss, and the drop 0.463% (VDD) and 0.448% (VSS) at the
  full-load window's 23.52 mW.
- `policy_mapper` (route R21, which the ECO stage E25 writes as `7_eco`
  with 90 threshold-voltage swaps and no round): the full sign-off run V25
  gives **SIGNOFF OPEN**: 26 checks pass, among them DRC (on 360 of the
  die's 1,800 windows), LVS, the clocks, IR, power, equivalence, bench,
  gate-level simulation, coverage, mutants and the slice's sign-off
  (`levels`); slack, electrical and routing are open under their rows of
  `signoff/pending`. V23 on R19 had failed, with 24 checks passing.
  - Hold: -6.7 ps at SS on 2 endpoints (the worst the AXI slave's
    `read_address[16]`), -5.0 ps at FF on 5 (the worst pipe 6's
    `t1_desc[18]`), met at TT; R19 missed by 66.3 ps on the drop marks.
  - Setup misses by 27.1 ps at SS on 9 endpoints, T3's drop marks behind
    the fill inputs, where R19 met it: with their clocks held at the mean,
    their setup and hold at SS leave a window near zero, and the later
    clock that their setup needs calls for clock buffers, which only an ECO
    round can route. The round that was tried did not converge (586 routing
    violations after 7 of its 10 iterations) and was stopped.
  - Port register skew is met: 40.3, 41.7 and 43.5 ps against 55.6 ps at
    SS, TT and FF, where R19 read 91.3, 79.8 and 72.3 ps.
  - One pin is over the slew limit at SS (0.338 ns against 0.32 ns), where
    R19 had 83.
  - Static drop is met: 0.999% (VDD) and 1.406% (VSS) at the full-load
    window against 1.9%, where R19 read 1.739% and 1.929% (estimates).
  - The route left the same M6 short at `u_slice3` as R17's and R19's.
- Flat timing across both levels (FT-E25): the top's own paths read as
  sign-off reads them, now that the session takes the port budgets from the
  top's registers (hold -6.6 ps at SS, where FT-E23 read -130.9 ps), and
  setup misses by 4.8 ps at SS on 29 endpoints into the slices, the worst
  from the reset control's `core_reset_n`, which the swaps clocked later
  for its port register skew; FAIL.
- Release 1.0 (`runs/release_1_0.rst`) is not written.

Figures of this pass were made at commit `2e815df`, whose flow files
rebuild R20, E24, R21 and E25 (its top configuration is that of
`a04ab04`, under which E25 ran). `make signoff` was not run in one piece
from a clean checkout in this pass: the stages were built by `make` target
by target, as the records give, and the slice's stages up to its
placement and both levels' synthesis came from the build folder of an
earlier session with equal content keys. The later commits change the
documents, the records, the pictures and `signoff/pending`.

Closed:

- Slice sign-off: SIGNOFF PASS (V24), with DRC (on 36 of 156 windows),
  LVS, routing, equivalence, bench, gate-level simulation, coverage and
  mutants among its 28 checks.
- Slice static IR at full load: 0.463% (VDD) and 0.448% (VSS) against
  0.5% (V24; estimates, the SRAMs at their specified power).
- The top's supply points: its grid lands on all 360 (VDD) and 353 (VSS)
  points of the slices' M6 straps, and its 204 VDD and 165 VSS bump
  points stand on its M9 straps (`make ir-sources-build-check` on R21's
  floorplan).
- Top port register skew: 40.3, 41.7 and 43.5 ps against 55.6 ps at SS, TT
  and FF (V25).
- Top static drop at full load: 0.999% (VDD) and 1.406% (VSS) against
  1.9% (V25; estimates).
- Top hold of the drop marks (-66.3 ps at SS on R19): met (V25).
- Top scan ports: every one on the north edge (35 of 35 scan inputs reach
  one scan flop's SI or one slice's scan input only, on which the
  functional mode's multicycle rests; floorplan check on R21's global
  placement, 11 of 11 items).
- Size at synthesis: slice 22,399 cells buffers and ties aside (24,073 in
  all) against 36,000 (V24); the top's own 19,805 (21,264 in all) against
  21,000 (V25).

Open (details in `signoff/pending` and `runs/closure_fourteenth.rst`):

- Top setup: -27.1 ps at SS on 9 endpoints, the drop marks (V25); met at
  TT and FF. Worse than R19's, which met it. Next: two clock buffers
  before each drop mark, which needs an ECO round whose route converges
  (the round's route from the ECO's state stood at 586 violations after
  7 iterations with every net free; with held nets the top's router
  stopped on the slices' access points in earlier passes).
- Top hold: -6.7 ps at SS (2 endpoints) and -5.0 ps at FF (5) (V25),
  better than the figure listed before (-50.7 ps).
- Top slew: 1 pin over 0.32 ns at SS (V25), `input311/A` behind the hold
  buffer `hold18819`; no capacitance miss.
- Top routing: the M6 short between `net15310` and `u_slice3`'s outline
  at (558.5, 94.1) um, which R17's, R19's and R21's routes all left after
  40 iterations: the router ends an M6 wire 59 nm inside the slice's
  outline beside its east edge. The ECO stage's route repair is off
  (about an hour an iteration on the top); a keep-out along the slices'
  edges on M6 was not tried.
- Flat timing across both levels: FT-E25 fails on the top's own
  misses above and on setup -4.8 ps at SS into the slices (29 endpoints),
  the worst from the reset control's `core_reset_n` into slice 7's
  policer, which the slice's timing view reads at least 20 ps better than
  the flat session.
- `make signoff` in one piece from a clean checkout, and the hand-off of
  this layout (`make handoff`), were not run in this pass.
- Top hold buffers: 2,645 of R13's 30,459 cells (8.7%) against 5%.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 8 results/cycle, 7.2 G/s | 8.0 results/cycle, 7.2 G/s (bench `workload`) | V24, V25 |
| Latency | at most 13 cycles | 11 cycles | V24, V25 |
| Bench on the RTL, both levels | every run passes | 14 of 14 items pass at the slice, 15 of 15 items pass at the top | V24, V25 |
| Mutants, top | 85% of 30, 70% of 20 | 93% (28 of 30), 100% (20 of 20) | V25 |
| Mutants, slice | 85% of 30, 70% of 20 | 97% (29 of 30), 95% (19 of 20) | V24 |
| Coverage, both levels | 90% of lines and branches | 100% of lines and branches | V24, V25 |
| Slice size | about 24,000 cells (size bar 36,000, buffers and ties aside) | 24,073 cells at synthesis, 22,399 buffers and ties aside, `POLICER_PROFILES` = 26 | V24 |
| Top's own size | about 14,000 cells (size bar 21,000, buffers and ties aside) | 21,264 cells at synthesis, 19,805 buffers and ties aside | V25 |
| Placed timing, SS, 5% OCV | WNS no worse than -56 ps | slice +17.3 ps, top -174.0 ps (first pass +28.0 ps) | P5, T4 (T3) |
| Setup and hold, every mode and corner, with parasitics | met | slice on E24: setup +0.9 ps (SS), hold +12.9 ps (FF), met in both modes; top on E25: setup -27.1 ps at SS on 9 endpoints, the drop marks behind the fill inputs, met at TT and FF; hold -6.7 ps (SS, 2 endpoints) and -5.0 ps (FF, 5), met at TT (open) | V24, V25 |
| Port register skew | at most 5% of the period (55.6 ps) | slice 44.0 ps at SS; top on E25 40.3, 41.7 and 43.5 ps at SS, TT and FF | V24, V25 |
| Slew and capacitance | Liberty's and 0.32 ns | slice none over (worst 0.281 ns); top on E25 one pin over 0.32 ns at SS (0.338 ns), none at TT and FF, no capacitance miss (open) | V24, V25 |
| Routing, DRC, LVS | clean | slice clean (DRC on 36 of 156 windows); top on R21: one M6 short left by the route at `u_slice3` (open), DRC clean on 360 of 1,800 windows, LVS clean | V24, V25 |
| Pins by side | AXI and scan on the north, descriptors west, traffic manager east | met, every scan port on the north edge | floorplan check on R21's global placement |
| SLVT share | at most 28% of cells | slice 11.1% (3,339 of 30,008), top 6.8% (2,020 of 29,904) | C-E25 (`make cells-report`, E25 over E24) |
| Flops behind clock gates | at least 92% | 99.7% (49,971 of 50,129), both levels | C-E25 |
| Channels | at most 12 um | 8.208 um between columns, 11.868 um between rows | C-E25, floorplan check on R21's global placement |
| Static IR drop at full load | top 1.9%, slice 0.5% | slice VDD 0.463%, VSS 0.448% at the full-load window's 23.52 mW; top VDD 0.999%, VSS 1.406% (estimates: SRAMs at their specified power) | V24, V25 |
| Static IR drop, both levels added, 1.25 x full load | 3% per supply | VDD 1.16% (top) + 0.58% (slice) = 1.74%, VSS 1.62% + 0.55% = 2.17%, with the bench's full-load activity (estimates) | W-E25 (`make workload-summary`) |
| Idle standard-cell power | at most 15% of full load | 3.5% (4.40 of 124.5 mW, typical corner) | W-E25 |
| Two pipes busy, six idle | at most 38% of full load | 27.3% (33.9 of 124.5 mW) | W-E25 |
| SRAM selects | none in idle, no masked bank under load | none of 72 selected in idle; neither masked bank (slice 7, banks 3 and 5) under full load | W-E25 |
| Scan shift through every chain | passes | 35 of 35 chains, 2,782 shift cycles, on the routed netlists of E25 over E24 | SC-E25 (`make scan-shift`) |
| No unknown control output after reset (Icarus) | none | none on the RTL and the synthesized netlists, and each slice's response valid at 0 after every edge of its core reset (`make reset-x`) | RX-C2, RX-N1 (`runs/bench.rst`) |
| Flat timing across the hierarchy | met | E25 over E24, port budgets from the top's registers: the top's own paths as sign-off reads them (setup -27.1 ps at SS, hold -6.6 ps at SS and -5.0 ps at FF); setup -4.8 ps at SS on 29 endpoints into the slices, the worst from the reset control into slice 7; inside the slices met (open) | FT-E25 (`make flat-timing FLAT_RUN=routed`) |

The own checks and the workload reports of this pass ran on E25 over E24
(W-E25, C-E25, SC-E25, FT-E25 and FF-E25, and the floorplan check on R21's
global placement); the reset simulation's row gives the RTL's and the
synthesized netlists' figures (RX-C2 and RX-N1, bench and netlists of
commit `b199759`, whose RTL and synthesis this pass keeps).

The routed slice R20 (as R18) is shown in `doc/images/policy_slice_routed.png`.

The ECO stage's decap step (`ECO_DECAPS_OUT`), which no level sets now,
stays in `flow/scripts/eco.tcl`; it ran at commit `c68e2ac`. Its route
repair (`ECO_ROUTE_REPAIR`), off at both levels, ran only as the scratch
run E21r at commit `352e5f7`. Its rounds, off at the top, ran there last
as E26 at commit `26096ca`, whose route did not converge.

On a clean clone of commit `d85f241`, `.ci/run` (`make ci`) passed all
sixteen of its steps in 10 minutes 53 seconds with an empty home folder.
The commits after it change the documents and `signoff/pending` only.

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
