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

*Routed `policy_mapper` (run R8 in `runs/`, commit `d9589e6`): eight `policy_slice` partitions in
two columns of four rows, the descriptor pins and the SSID lookup in the west
strip, the TM pins and T3 in the east strip, the AXI slave in the north strip.*

## Status

The design is **not signed off**. Run records are in `runs/`; the latest
passes are `runs/closure_fourth.rst`, `runs/closure_fifth.rst`,
`runs/closure_sixth.rst` and `runs/closure_seventh.rst` (commits `c7ac0dd`
to the README's own commit).
Slice figures below come from the fourth pass unless a row says otherwise.
The top's routed figures come from R8 (commit `d9589e6`) and the partial
sign-off run S-R8 on its `6_final`, before the top's ECO, which was not
run; the top's last whole sign-off run is still V7/V8 on R3.

- Slice, fourth pass: the grid beside the SRAMs was the cause of the open
  VSS drop (V11: 0.551% in the first row above `u_committed_array`, whose
  VSS rail reached M5 only through 5 to 7 um of rail; in R6, 0.603% above
  tuple bank 3, where the M6 strap just above the upper banks was cut by the
  macro grid's halo). The macro grid now has no halo above and below the
  macros, and the slice was rebuilt from its floorplan (R7). The ECO's
  setup repair now swaps threshold voltage first, repairs to a margin of its
  own and survives a pin without access (DRT-1231) when no net is held.
  R7 routed with no violation, its ECO (E7) closed setup in two rounds, and
  its sign-off (V13) gives **SIGNOFF PASS** for `policy_slice`: 28 checks
  pass, setup +5.2 ps at SS, hold +0.3 ps at FF, the drop 0.384% on VDD and
  0.489% on VSS (SRAMs at their specified power, estimates).
- Top, fourth pass: hold repair uses the kit's delay cells (HB1xp67 to
  HB4xp67, which the platform bars with every `*xp*` cell), and delay cells
  that cost setup at SS are made shorter afterwards. After the tree (T13, on
  R5's views) 1,710 hold cells (5.9% of the cells) against 4,333 BUFx2 at
  the 12% budget, and hold at FF -51.9 ps (TNS -243 ps) on the tree stage's
  estimate. The flow now repairs on the global routes (T13-R): setup
  -73.6 ps at SS after the repair (T12-R: -119.9 ps), worst the drop marks
  of T3. On the global routes, however, hold reads -217.7 ps at FF on 1,876
  endpoints: the tree is balanced and its hold repaired on an estimate of
  the clock wires that the routes do not follow. The stage's hold repair
  took hold to -58.2 ps (the drop marks) with 2,689 hold cells (8.8%) and
  setup back to -194.8 ps; this run predates the trim. Rebuilt by the
  committed flow on the current slice's views (T19), the top reads setup
  -139.8 ps and hold -76.1 ps at FF after its tree, with 1,753 hold cells
  (6.1%); its global route was not run. The top was not detailed-routed in
  this pass.
- The drop marks of T3 (`tm_fill` through the threshold compare) miss setup
  by 80 ps at SS and hold by 70 ps at FF on the same path: with the top's
  clock 500 to 850 ps deep, the 5% derates take 53 to 76 ps between the
  port budgets' reference register and a port register, and an input path
  gets no reconvergence credit. Delay cells cannot close it; a T3 clock that
  comes earlier at FF only, a shallower tree or a faster compare can.

- Top, fifth pass (`runs/closure_fifth.rst`): the register branch of the
  top's tree now has a clock head in each region (west strip, east strip,
  the rest). On T19's placement (X1) this took the clk registers' spread
  from 238.5 to 97.3 ps at SS and hold at FF after the tree from -76.1 to
  -14.3 ps (setup -156.4 ps, the drop marks). Placing the gates between a
  slice and the east strip in that strip and holding the root gates and
  their enable registers beside the slices' clock pins (X4) took the drop
  marks to -56 to -71 ps and met hold after the tree, but the committed
  flow with them (T20) failed detailed placement on one buffer
  (DPL-0036), so they were taken out again. The stage's slew repair on the
  global routes now repairs only the nets over a limit.

- Top, sixth pass (`runs/closure_sixth.rst`): T20's detailed placement
  failure was one resizer buffer 25 um inside a slice, beyond the
  legalizer's window; a hook before legalization now moves every cell over
  a slice to its edge, and every array cell whose pins lie in an edge strip
  to that strip, which took the descriptor ports' input buffers out of the
  row channels (on T23's global routes, 280 of 390 nets routed over three
  times their span joined a west-strip cell to one in a row channel). The
  root gates' reset term comes from a register of its own at their centre,
  and each gate's enable and drain registers stand beside it (RTL and
  placement; bench, coverage and mutants as before). The repairs on the
  global routes time the nets they change on placement estimates and take
  about a minute (T13-R: 2.8 hours). After the tree (X9) setup reads
  -54.1 ps and hold at FF -13.7 ps; on the global routes (X9) setup
  -193.4 ps, hold met, 130 pins over the slew limit, no overflow; with three
  rounds of slew repair (X10, now in the flow) -158.6 ps. Hold cells
  are about 9% of the top's cells, against 5%. X9 routed as R8 with one
  violation (M4 spacing at `u_slice4`'s west edge); S-R8 read setup
  -289.3 ps at SS on 24 endpoints (a scan input, the drop marks, T2
  descriptor bits into the east column), hold -44.1 ps at FF on 160
  endpoints, 173 slew pins, port register skew 114 ps, and a static drop of
  1.55% (VDD) and 1.34% (VSS), both within the top's 1.9%.

- Top, seventh pass (`runs/closure_seventh.rst`, commit `f143059`): a
  clock report of R8's extracted wires showed the routes parting the tree's
  regions: T3 (the east head's registers) 103 ps and the slices' flops
  44 ps before the `clk` registers' mean at SS, against the tree's
  estimates. `flow/scripts/clock_heads.tcl` now brings a head's registers to
  a reference with copies of the head, on the global routes and again in
  the ECO stage on the extracted wires (specification, section Clocks and
  clock gating, gives the structure, the three balance points and the
  budgets). The top's ECO ran for the first time (E8, one round on R8, east
  head balanced): against S-R8, port registers over the skew limit
  499 -> 9, register clock pins over 60 ps at TT 36 -> 0, hold endpoints at
  FF 160 -> 20 (worst -59.2 ps), slew pins at SS 173 -> 105, the drop marks'
  setup -119.0 -> -30.5 ps (partial sign-off S-E8); its route left two
  spacing violations at the slices' west edges. The ends of the top's own
  scan chains moved to the middle of the west edge, where the chains start
  (S-R8's worst path, -289.3 ps, was `scan_in[33]` from the north-east
  corner). X11 rebuilt the top from its floorplan with both changes: no
  overflow, setup -304.9 ps on the global routes (X9: -193.4 ps), the worst
  a hold delay cell driving a long global route that the slew repair does
  not see; hold cells 8.3% of the cells (R8: 9.2%). X11 is being
  detail-routed as R9; its results are not in this commit.

The next pass must finish R9 (route, final, ECO) and run a whole sign-off
on it, close the top's remaining setup (the T2 descriptor bits into the east
column and the slew pins that only the global routes show, the root gates'
drain registers, the bridge's collection of read data, the slices' reset
inputs), bring the hold cells from 8.3% to 5%, clear the spacing
violations at the slices' west edges, and run `make signoff` from a clean
checkout.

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
| Mutants, top | 85% of 30, 70% of 20 | 93% (28 of 30), 100% (20 of 20) | M3, again on `82d133c` (two-cycle collection) |
| Mutants, slice | 85% of 30, 70% of 20 | 97% (29 of 30), 95% (19 of 20) | V2, again in V11 and V13 |
| Coverage, both levels | 90% of lines and branches | 100% of lines and branches | M3, V2 |
| Slice size | about 24,000 cells | 24,073 cells at synthesis, `POLICER_PROFILES` = 26 | V11 |
| Placed timing, SS, 5% OCV | WNS no worse than -56 ps | slice +17.3 ps, top -174.0 ps (first pass +28.0 ps) | P5, T4 (T3) |
| Setup and hold, every mode and corner, with parasitics | met | slice: met (setup +5.2 ps at SS, hold +0.3 ps at FF); top on R8 before its ECO: setup -289.3 ps (SS, 24 endpoints), hold -44.1 ps (FF, 160 endpoints), output hold -27.9 ps (FF); after one ECO round (E8): setup -302.8 ps (SS, 41 endpoints, the worst the scan input since moved), hold -59.2 ps (FF, 20 endpoints) (open) | V13, S-R8 and S-E8 (partial) |
| SLVT share | at most 28% of cells | slice 11.1%, top 4.7% | R1, R3 (`make cells-report`) |
| Flops behind clock gates | at least 92% | 99.7% (47,444 of 47,586), both levels | R1, R3 (`make cells-report`) |
| Channels | at most 12 um | 11.904 um between columns, 11.868 um between rows | R3 (`make cells-report`) |
| Static IR drop, 1.25 x full load | 3% (top 1.9%, slice 0.5% at full load) | slice VDD 0.384%, VSS 0.489% (both pass); top on R8 VDD 1.55%, VSS 1.34% (both pass, 147.7 mW), at full load, SRAMs at their specified power (estimates). Sum of the two levels' worst figures x 1.25: (1.55 + 0.489) x 1.25 = 2.55% against 3% (met on R8 before its ECO; V7 on R3 read 3.22%) | V13, S-R8 (partial) |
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

The routed slice is shown in `doc/images/policy_slice_routed.png` (run R7),
and the routed top in `doc/images/policy_mapper_routed.png` (run R8): the edge
strips hold the top's logic, M7 carries the north-south wires over the
slices and the row channels the east-west buses.

On a clean clone of commit `f143059`, `.ci/run` (`make ci`) passed all
thirteen of its steps in 16 minutes 49 seconds with an empty home folder,
its three lanes side by side, at low priority beside a detailed route of
eight threads (on `6c56ff3`, with no other run, 12 minutes 24 seconds).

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
