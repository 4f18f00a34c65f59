Policy mapper verification
==========================

The top-level testbench ``policy_mapper_tb`` (``tb/policy_mapper_tb.sv``) drives
``policy_mapper`` through its ports only and checks every result and every AXI
response against vectors that the reference model has computed. The model
(``model/policy_model.py``) implements the rules of the policy mapper interface
document in plain Python, and the generator (``model/gen_cases.py``) turns a
short script per run into the vectors in ``tests/cases/``. The bench has eleven
runs, chosen with ``+test=<run>``. A passing run ends with the line
``BENCH PASS``. A failing run prints ``BENCH FAIL`` with the first error, then
stops with ``$error``.

Running the bench
-----------------

You regenerate the vectors, and check that the committed ones are current,
with::

   python3 model/gen_cases.py
   python3 model/gen_cases.py --check

The check writes every file into a scratch folder and fails when any file in
``tests/cases/`` differs. Each file starts with a comment line that names the
generator.

You build and run the bench from the project's root with Verilator. The
clock period is read from ``+period_ns`` and ``axi_clk`` gets twice that
period, with its rising edges on every second rising edge of ``clk``::

   verilator --binary --timing -j 4 --top-module policy_mapper_tb \
       <ICG cell model> models/*.v rtl/*.v tb/policy_mapper_tb.sv -o tb
   obj_dir/tb +test=workload +period_ns=1.111

Sign-off builds and runs the bench itself with
``signoff run signoff/policy_mapper.toml --only design,bench``.

How the bench works
-------------------

Each run is a list of phases. A phase holds a descriptor stream and an AXI
stream that start together on an ``axi_clk`` edge. The descriptor stream gives,
cycle by cycle, the descriptors of each pipe, the ``tm_fill`` level for each
result and any core reset. The AXI stream gives the accesses, each with its
allowed responses and its expected read data, and may tie an access to a
cycle of the phase. A phase ends when both streams have ended, every result has
left and every response has arrived. The bench prints the name of each phase
as it starts.

The bench drives all inputs on the falling edge of ``clk``, samples the results
on the same edge, and samples the AXI channels a quarter period later so that a
ready that follows a valid in the same cycle is seen. It checks the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Results
     - A descriptor presented in cycle c gives exactly its expected result in
       cycle c + 11, on its pipe, and ``tm_result_valid`` is low in every
       other cycle.
   * - Results around an operation
     - While a configuration operation waits for a slot, each result of its
       slice may be the old one, the new one or the lost result. Old results
       come first and new ones last, with at most one lost result between them
       (for a clear, one for each step, at least 65 slots apart). The lost
       results and the change must fall in the slots that the interface
       allows, and their number must lie within the bounds that the model
       gives.
   * - Results around a profile write
     - While an ``SSID_PROFILE`` word may change, each result that uses it may
       be the old one or the new one. All eight pipes switch at one slot, because
       every row copy takes the word at the same edge: no old result may come in
       a slot at or after the first new one on any pipe.
   * - Lost results
     - ``LOST_COUNT`` of a slice equals the lost results seen since the last
       core reset.
   * - AXI responses
     - Each response is in the allowed set, and read data matches under the
       register's mask. ``BVALID`` and ``RVALID`` hold their payload until
       ready. A response with no access outstanding is an error.
   * - One access at a time
     - The slave takes no read while a write is outstanding, and the other way
       round.
   * - Resets
     - No AXI output is high while ``s_axi_aresetn`` holds the slave in reset.
       No ready is high when the core has been in reset for three edges. An
       access that is outstanding when the core enters reset is answered with
       SLVERR. After an AXI reset the slave takes no access before the orphaned
       operation has taken its slot.

Where the interface lets the design choose, the bench accepts exactly the
outcomes that the interface allows. The model enumerates every slot in which
an operation may land, and the generator refuses a stimulus in which that
choice would change a later result. Runs that meet a collision therefore use
clients without policers in the window, or a policer whose state after the
window does not depend on which descriptor lost.

The workload, idle and partial runs print ``FIGURE window_start_ns`` and
``FIGURE window_end_ns`` around their steady window, for power analysis. The
workload prints ``FIGURE results_per_cycle`` (results of all eight pipes over
the window, divided by its length) and ``FIGURE latency_cycles`` (the largest
latency seen). Every run prints ``FIGURE cycles``.

Runs
----

Cycles are ``clk`` cycles of the whole run, configuration included. Seconds are
the wall-clock time of each run in the sign-off tool's Verilator build of the
RTL. All eleven runs take about 10 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Cycles
     - Seconds
   * - ``workload``
     - Tables set up with a broadcast clear and 250 accesses, then 2,048
       cycles with all eight pipes busy: random clients, policed clients on 16
       policers of 8 profiles, tuple hits and misses, fill drops. Pipes 0 to 6
       use SSIDs that enable all six banks, pipe 7 SSIDs that disable banks 3
       and 5.
     - 6,000
     - 1.0
   * - ``idle``
     - Flop registers only (no table access), then 2,048 cycles with no
       descriptor and no result.
     - 3,100
     - 0.4
   * - ``partial``
     - The workload's tables, pipes 0 and 1 at full rate and six idle.
     - 6,100
     - 0.5
   * - ``core_reset``
     - ``rst_n`` in mid-traffic with a table write waiting at a slice, a
       one-cycle ``rst_n`` on each ``axi_clk`` phase with an idle slice,
       descriptors and an AXI access in the first cycles after each reset,
       results in flight, tables kept after reset, and writes and reads
       taken just before or at a reset. Every slice drains a policer just
       before the first reset, with stamps that leave it short of a refill
       afterwards, and must meter it full after the reset.
     - 6,500
     - 0.8
   * - ``axi_reset``
     - ``s_axi_aresetn`` with a write and with a read waiting at a slice, and
       with a write queued behind a clear at full load. An access in the first
       cycle after each reset, orphaned writes taking effect, traffic going on.
     - 5,900
     - 0.9
   * - ``collisions``
     - At full load: client read and write, tuple read and write, a tuple
       write to a bank that the slice's SSIDs disable (no loss), a policer
       set-up, a clear, and a torn-entry attempt. A lost descriptor on a
       policer charges nothing, which a probe frame shows.
     - 5,400
     - 0.9
   * - ``policer``
     - A set-up under full load on a policer that gets a descriptor every
       cycle, a set-up that lands in a deliberate idle slot, a flood of frames
       larger than the burst, descriptors on one policer at distances 1 to 5,
       two clients on one policer, and a set-up with profile 40. Then the
       bucket cases on every slice (see below).
     - 4,900
     - 0.5
   * - ``keys``
     - Two keys on one index with different tags, masks in both key formats,
       priority merge and ties, defaults, client misses, VLAN pools with
       wrap, a deny on a policed client, a disabled bank, and ``fill_drop``
       at thresholds 8, 0 and 16.
     - 2,500
     - 0.4
   * - ``wrap``
     - Every policer of every slice: the policer sweep (see below), then
       ``TIME_NOW`` loads that cross half wraps with the policers idle. Each
       frame has the policer's committed burst, so it is green only from a
       full bucket. A drained policer left idle for 300 cycles far from a
       half wrap must stay short. Four half wraps are each followed by a
       frame at age 1 with a small elapsed time, then two more by one at
       age 2 (full). The even slices are kept awake by traffic through the
       first two wraps and the odd ones through the next two, and every
       slice sleeps through two wraps with its policers written on edges of
       opposite parity. Last, every policer is drained with stamps just below
       the wrap of ``time_now`` and must be full after a core reset, and 16
       more resets each find a different drained policer of each slice as
       the last one metered.
     - 17,100
     - 1.7
   * - ``registers``
     - Reset values, read-back of every kind of RW register, masks of the
       defined bits, SLVERR cases, unmapped addresses and aliases, reads of
       write-only and writes of read-only registers, busy during a clear,
       table and broadcast access, a write and a read taken together, and
       delayed ready on both response channels. Broadcast writes to the
       slice offsets that differ from ``CLEAR`` in one bit leave every client
       table as it was. Every ``KEY_MASK`` and profile word is written with
       a distinct pattern and read from all eight slices, then the same with
       the complements, and so is one entry of the client table and of each
       tuple bank.
     - 36,300
     - 2.4
   * - ``ssid``
     - Every ``SSID_PROFILE`` entry written with a distinct pattern and read
       back, then looked up from all eight pipes, then the same with the
       complements, each read back right after its write. Six templates hit
       one bank each, with the SSID masked out of the ACL keys, so every bit
       of every entry changes a result on every pipe, whichever row's copy
       serves it. Then four entries are written while every pipe looks them
       up in every cycle, the core is reset at each of the first ten edges of
       a write under load (and twice for three cycles) and at eight edges of
       a read, and the AXI slave is reset at six edges of a write under load
       and five of a read. After each reset the lookups on all pipes must show
       one word, and the next access must be answered correctly.
     - 6,400
     - 1.3

Policer sweep and bucket cases
------------------------------

The sweep of the ``wrap`` run writes 26 profiles whose committed bursts all
differ, gives each policer a client (client 128 + policer), sets up all 128
policers of every slice through region 15 and meters each one with four frames:
its committed burst, one byte, the rest of its peak burst, and one byte. Rates
are a few units a cycle, so the frames are green, yellow, yellow and red with
the policer's own profile. The generator checks that no other profile gives the
same colors at the distance used on each pipe (1 to 6 cycles between frames of
one policer). The sweep runs twice, with two mappings of policers to profiles.

The bucket cases of the ``policer`` run each end with a frame that finds its
bucket exactly full enough or one unit short, so an error of one token unit
before it changes the color. A refill of 145 units a cycle for 113 cycles is
16,385 units, one unit over a byte, and one of 129 units for 127 cycles is
16,383 units, one unit under. The rates of profiles 0 and 1 are written from
145 to 129 while their policers are idle, and the refill uses the rate that the
profile holds when a frame is metered.

.. list-table::
   :header-rows: 1

   * - Policer
     - Case
   * - 50, 51
     - A refill that passes the burst by one unit must be capped (peak and
       committed bucket).
   * - 54, 55
     - An odd refill of one cycle on a bucket that the frame does not charge
       (committed and peak bucket).
   * - 53
     - A forwarded value three cycles old keeps its low bit.
   * - 52
     - A rate with exponent 15 over 8 cycles, far from any overflow. Then the
       same policer 2^21 + 100 cycles after its last frame, through two
       ``TIME_NOW`` loads, which shifted by 15 leaves the 36 bits of the
       scaled time and must refill to full.

Reference model and vectors
---------------------------

The model holds the state that the ports and registers show: the SSID
profiles, and for each slice the client table, tuple banks, key masks,
profiles, profile index table, buckets with their stamps, and ``LOST_COUNT``.
Contents that are random after power-up stay unknown until written, and the
model raises an error when a run would read them. A generator script calls
``PolicyMapper.write`` and ``read`` for the register map and
``Slice.process`` for each descriptor. Time is kept as ``time_now`` against
the cycle, so that loads of ``TIME_NOW`` and half wraps give the age of each
policer.

The generator replays each run twice, with short and long gaps between phases
and with fast and slow AXI accesses, and fails when any expected value differs.
A configuration operation under traffic is replayed once for every slot in
which the interface lets it land, which gives the old and new result of each
descriptor and the bounds on lost results.

The bench relies on these bounds where the interface gives no number.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
   * - From presenting an AXI access to its operation waiting at a slice
     - 2,500
   * - Spacing of lost descriptors during a clear at full load
     - 0.3
   * - ``TIME_NOW`` read against the cycle count since its load or reset
     - within 64
   * - Response of an access that a core reset meets
     - SLVERR when the reset began at least 5 cycles before the response

What is not covered
-------------------

The bench does not reach inside the design, so it does not see chip selects,
clock gates or the scan chains. The power scripts count chip selects from the
workload and idle activity. These cases are not run:

- a core reset during a clear,
- a write of a profile, key mask or SSID profile while its users have traffic,
- a write of the low word of one entry followed by the high word of another,
- more than one AXI access waiting at one slice,
- ``LOST_COUNT`` above 32,767, which takes over two million cycles of forced
  slots.

``STATUS`` is read only after the slave has answered the access before it, so
the bench does not see how long a slice stays busy after an operation has left
its slot. The interface gives no cycle count for it.

A write and a read that the slave takes in different cycles are checked only
in the order that the slave chose.

Reset and scan simulations
--------------------------

Two short simulations in Icarus Verilog cover what the bench and sign-off do
not see: unknown values after reset, and the scan chains. Both run on the
netlists with cell models that ``make verify-cells`` generates under
``build/verify/cells`` from the kit's typical Liberty files. Yosys skips the
clock gates, whose Liberty view is a state table, so their models are in
``tb/asap7_clock_gates.v``. Tap, filler and decap cells get empty modules.

The reset simulation (``make reset-x``) runs ``tb/reset_x_tb.v`` on the RTL
and on the synthesized netlists of both levels, with ``scan_en`` at 0. Both
resets are held for eight ``axi_clk`` cycles from power-up. The bench then
clears the tables, sends 32 descriptors on every pipe, resets the AXI slave
alone and the core alone (for one cycle and for eight) under traffic, then
reads ``KEY_MASK[0]`` of each slice k with a two-cycle core reset whose
``rst_n`` falls k falling edges after the slice's request pulse, and
checks at every falling edge of ``clk`` from the sixth edge of the first
reset on. The control outputs are ``tm_result_valid``, the AXI ready and
valid outputs, and ``result_valid``, ``busy`` and ``cfg_rsp_valid`` of every
slice. ``tm_result``, ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_bresp`` and
the slices' ``result`` are data that a valid qualifies, so they are checked
only while their valid is high. ``scan_out`` is test data and is not
checked. Besides, after every edge at which a slice takes its ``rst_n``
low, that slice's ``cfg_rsp_valid`` must be 0: the response is a
one-cycle pulse, exactly one for each request (specification, section
Configuration engine), and a core reset clears the slice's configuration
logic. The run ends with ``RESET X PASS`` or ``RESET X FAIL``.

The slices' ports are checked here because the bench cannot see them. A
lost core reset of a slice's ``cfg_rsp_valid`` changes only that port, in
reset: the bridge reads the port only through its outstanding flags, which
the in-reset level keeps at 0 from the slice's first reset edge to its first
edge out of reset, and nothing inside the slice reads it. So no output of the
top shows the fault in the functional mode, while this simulation finds the
port unknown through the power-up reset, and at 1 after the first reset
edge of the read whose reset falls as the slice answers (slice 3's). ``make
ci`` runs the simulation on the RTL (``make reset-x-rtl``) and two planted
faults on the RTL (``make reset-x-rtl-fault`` and ``make
reset-x-response-fault``); the netlists' runs need the synthesized netlists
and the cell models and are not in it.

The scan shift simulation (``make scan-shift``) takes the netlists of both
levels as ``SCAN_TOP_NETLIST`` and ``SCAN_SLICE_NETLIST``, by default the
routed ones. It first traces every chain in the netlists, from ``scan_in``
through buffers, inverters, scan flops and the slices to ``scan_out``, and
fails when a chain branches, ends on the wrong port or leaves a scan flop
out. The trace gives each chain's length and its number of inversions,
because the ``SDFH`` flops have only ``QN``. The top netlist is then
simulated with the slice netlist under each of its eight instances, and
every chain shifts a marker with the chain's number followed by ``0011``
repeated. Each ``scan_out`` must show that stream, inverted when the count is
odd, from the cycle equal to the chain's length.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Inversions
   * - 0 to 31 (chain k of slice s is bit 4s + k)
     - 1,385 each, all in the slice
     - odd
   * - 32 and 33 (``clk``)
     - 1,559 each
     - odd
   * - 34 (``axi_clk``)
     - 125
     - odd

The top's functional constraints give the scan ports nine cycles, which is
safe only if a scan input reaches nothing but a scan flop's SI pin or a
slice's scan input, since those capture nothing while ``scan_en`` is held
at 0. The floorplan and scan check (``make slice-check top-check``, run by
``make signoff``, and the slice's in CI) fails a scan input that reaches any
other pin through its buffers.

The two-cycle read check (``make read-hold``) covers the two other timing
exceptions inside a clock. The slice's constraints give the path from the
configuration request address to the flop-register read data register two
cycles, which is safe only if the address never loads on the edge before
that register does. ``tb/read_hold_check.sv`` is bound into every
``slice_config`` and compares the address, at each edge where the read data
register's clock gate is enabled, with its value one edge earlier. The
script builds the top's testbench with Verilator, runs the ``registers``,
``core_reset`` and ``axi_reset`` tests, and passes when each run ends with
``BENCH PASS`` and all eight checkers report at least one load and no miss.
The first run read 1,943 loads with no miss.

The top's constraints give the path from the slices' response registers to
the bridge's response register two cycles, which is safe only if no
answering slice's read data changes on the edge before the bridge takes it.
``tb/bridge_read_check.sv`` is bound into ``config_bridge`` in the same
build and runs: it notes which slices answered the current request and, at
each edge where the response register's clock gate is enabled in the wait
state, compares each such slice's read data with its value one edge earlier.
The same three tests must end with at least one such load and no miss. The
first run read 2,988 loads with no miss (1,941 slice loads with no miss in
the same run).

Each check has a target that plants a fault in a copy under
``build/verify`` and must fail: ``make reset-x-faults`` removes the AXI
reset of the write response valid in the RTL (``make reset-x-rtl-fault``),
removes the core reset of the slices' ``cfg_rsp_valid`` in the RTL with
that register and the core reset register starting at 0, so that only the
check of the responses in reset can see it (``make
reset-x-response-fault``), and disconnects ``rst_n`` inside the top
netlist, and ``make scan-shift-fault`` ties the scan enable
of one flop of chain 1 low in the slice netlist. ``make read-hold-fault``
loads the read data register one cycle after the request in a copy of
``slice_config``, which gave 1,904 misses, and ``make bridge-read-fault``
takes the slices' read data at the edge of their answer in a copy of
``config_bridge``, which gave 2,177 misses in 2,988 loads (the bench itself
passes on that copy, since its simulation has no wire delay).

The reset simulation takes about 10 s on the RTL and about 1 minute on the
netlists. The scan shift simulation takes about 9 minutes for 1,639 shift
cycles of the placed netlists (about 219,000 cells with the eight slices, tap cells aside).

Workload power and static IR
----------------------------

``make workload-summary`` reports the power and static IR drop of the three
power workloads at both levels. It takes the routed netlists, their OpenRCX
parasitics and the netlist simulations of the power run (``POWER_RUN=routed``
with the two ``6_final.odb`` databases), and makes them first when they are
missing. ``WORKLOAD_SOURCE`` can name the folder of an earlier power run, which
is then only read.

OpenSTA gives every cell's power over each workload's window at the typical
corner. An SRAM that is selected in the window counts the specification's
figure, and one that is not counts nothing. The grid solver then runs on each
routed database, fed at the points of ``signoff/<level>.power.toml``, in four
cases: full load, idle, partial load, and every instance at 1.25 times its
full-load power. At the top each slice is one instance that draws its cells'
power and its SRAMs' figures. At the slice level the slice that draws most in
the workload is analysed. The check fails in these cases:

- idle or partial standard-cell power of both levels over 15% or 38% of full
  load,
- an SRAM selected in the idle run, or a mask-disabled bank selected under
  full load,
- the top's and the slice's drops at 1.25 times full load adding up to more
  than 3% on either supply,
- any input, report or solution that is missing or cannot be read.

Each level's drop at full load is printed against its share in
``signoff/<level>.limits.toml``, which sign-off judges. The reports are
``build/workloads/workload_power.rpt``, ``workload_selects.rpt``,
``workload_ir.rpt`` and ``workload_summary.rpt``, the last with every verdict.
``make workload-faults`` plants four faults (the full-load activity as idle,
the slice at three times its power, no analysis of the top, and the slice's
analysis cut short), and each must fail.

Note that the solver takes an instance's power from its Liberty view whenever
that view gives any, at default activity, and then disregards the power set
for it. The analysis therefore reads only the SRAM views without power
(``make sram-views``), which give the command units.
