Workload power and static IR (run W-R3)
=======================================

W-R3 reports standard-cell power, SRAM power, SRAM selects and static IR
drop for each of the bench's three power workloads, at both levels, on the
routed top (R3) over the routed slice (R1). It read the netlist simulations
and OpenRCX parasitics of run P-R3 and did not simulate again. OpenSTA gave
every cell's power over each workload's window of 2,048 cycles at the
typical corner, and the grid solver (``analyze_power_grid``) ran on both
routed databases with those powers, fed at the points that sign-off uses
(``signoff/*.power.toml``). The commands were these, with ``WORKLOAD_SOURCE``
naming P-R3's power folder and the databases those of R3 and R1::

   make -j 2 workload-summary POWER_RUN=routed POWER_TOP_ODB=... POWER_SLICE_ODB=... WORKLOAD_SOURCE=...
   make workload-faults POWER_RUN=routed POWER_TOP_ODB=... POWER_SLICE_ODB=... WORKLOAD_SOURCE=...

The workloads are full load (``workload``, all pipes busy with random
clients and every bank enabled but the two that the SSID masks disable),
idle (``idle``, no descriptors) and partial load (``partial``, pipes 0 and 1
at full rate and six idle).

Power
-----

.. code-block:: text

   workload   top cells  slice cells       busiest slice  all cells  SRAM model  SRAM spec.  active
   workload      23.135       99.940  u_slice4    12.706    123.075     222.336      80.400   70/72
   idle           3.206        1.020  u_slice0     0.128      4.226      10.320       0.000    0/72
   partial        8.162       25.213  u_slice0    12.230     33.375      63.950      20.600   18/72

   Standard-cell power against full load
   level               idle  partial
   policy_mapper      13.9%    35.3%
   slices              1.0%    25.2%
   both levels         3.4%    27.1%

   PASS idle/full standard-cell power 3.4%, limit 15%
   PASS partial/full standard-cell power 27.1%, limit 38%

Figures are in mW, and the cell figures equal those of P-R3. Both SRAM
columns are estimates. ``SRAM model`` is the power of the abstract macro
views, and ``SRAM spec.`` counts the specification's figure for every SRAM
selected in the window (1.5 mW for the client table, 1.0 mW for a tuple
bank and 1.4 mW for a bucket array). The limits apply to both levels together. The top's
own cells keep 13.9% of their full-load power when idle, mostly in its
clock tree, which runs in every cycle (1.98 of the 3.21 mW).

SRAM selects
------------

.. code-block:: text

   PASS idle: 0 of 72 SRAMs selected after reset
   PASS workload: 0 of 2 mask-disabled banks selected in the window (u_slice7 tuple_bank[3], u_slice7 tuple_bank[5])

   SRAM                        workload (duty)        idle (duty)     partial (duty)
   tuple_bank[3].u_bank            7/8   87.3%        0/8    0.0%        2/8   24.9%
   u_client_table                  8/8   99.9%        0/8    0.0%        2/8   25.0%
   u_committed_array               8/8   83.7%        0/8    0.0%        2/8   18.9%

Under partial load only the SRAMs of slices 0 and 1 are selected, so 18 of
the 72 draw their figure.

Static IR drop
--------------

The top's analysis gives each slice instance its cells' power plus the
figures of its selected SRAMs. The slice's analysis takes the slice that
draws most in the workload (``u_slice4`` under full load, ``u_slice0``
otherwise). The case at 1.25 times full load sets every instance to 1.25
times its full-load power.

.. code-block:: text

   level          case               power mW         VDD drop         VSS drop
   policy_mapper  full load           203.475   2.59%  18.10 mV   3.54%  24.80 mV
   policy_mapper  idle                  4.226   1.22%   8.53 mV   1.66%  11.60 mV
   policy_mapper  partial              53.975   2.38%  16.70 mV   2.40%  16.80 mV
   policy_mapper  1.25 x full load    254.344   3.23%  22.60 mV   4.43%  31.00 mV
   policy_slice   full load            23.006   1.36%   9.51 mV   1.39%   9.73 mV
   policy_slice   idle                  0.128   0.01%   0.08 mV   0.02%   0.11 mV
   policy_slice   partial              22.530   1.35%   9.45 mV   1.37%   9.62 mV
   policy_slice   1.25 x full load     28.758   1.70%  11.90 mV   1.74%  12.20 mV

   supply     top   slice     sum  limit  (1.25 x full load)
   VDD      3.23%   1.70%   4.93%   3.0%
   VSS      4.43%   1.74%   6.17%   3.0%

   FAIL VDD sum of the levels at 1.25 x full load 4.93%, limit 3%
   FAIL VSS sum of the levels at 1.25 x full load 6.17%, limit 3%

The SRAM figures make these drops estimates. Since the sum itself is over
3%, no other split between the levels would meet the target. The split
stays as locked, and each level misses its share at full load (top 2.59%
and 3.54% against 1.9%, slice 1.36% and 1.39% against 0.5%).

Cause
-----

The top's worst points lie at the east edge of the west strip, 2 um from
the west column of slices, at the T1 and T2 clock buffers and flops of the
pipes (``clkbuf_3_6__f_pipe[1].u_ingress_stage.t1_clk`` at 43.7, 56.4 um
for VDD, ``pipe[7].u_ingress_stage.t2_desc[1]`` at 43.9, 248.9 um for VSS),
not at the slices' supply pins. The strips have no M5 or M6 straps, so
their rails reach the grid only through the via stacks to the M7 straps,
one of each net every 10.8 um, where a slice's rails have an M5 strap of
each net every 5.4 um. That is the likely cause, which was not tried with a
changed grid. Even idle, at 4.2 mW, the top reads 1.22% and 1.66%, there at
the clock root buffers of the centre channel
(``clkbuf_4_8_0_clk_register_root_clk_regs`` at 298.2, 190.3 um). The
slice's worst point is the clock buffer beside the third tuple bank column
that V6 also found (``clkbuf_regs_0_clk`` at 144.0, 32.1 um).

Sign-off reads lower drops mostly because it counts less power, 147 mW at
the top (V7) and 17.06 mW in a slice (V6) against 203.5 mW and 23.0 mW
here. The top's own cells draw 23.1 mW in the routed netlist's full-load
simulation, where 147 mW less eight slices at 17.06 mW leaves about
10.5 mW. Scaled to this run's power, sign-off's VDD figures would read
2.52% at the top and 1.42% in the slice, near these, and its VSS figures
2.89% and 1.12%, below these. This run uses the platform's layer
resistances with the M8 and M9 values of the top's flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off (V6, V7)
     - W-R3, full load
     - W-R3, 1.25 x full load
   * - Top power
     - 147 mW
     - 203.5 mW
     - 254.3 mW
   * - Top drop, VDD / VSS
     - 1.82% / 2.09%
     - 2.59% / 3.54%
     - 3.23% / 4.43%
   * - Slice power
     - 17.06 mW
     - 23.0 mW
     - 28.8 mW
   * - Slice drop, VDD / VSS
     - 1.05% / 0.83%
     - 1.36% / 1.39%
     - 1.70% / 1.74%

No fix was made in this run. The strips need straps between their rails
and M7, or a denser M7, and the centre channel a closer feed. The slice
needs the M5 strap nearer its rows beside the SRAM columns, as V6 already
found. The miss stands in ``signoff/pending`` under
``workload-ir``.

Planted faults
--------------

``make workload-faults`` plants four faults, and each fails the check for
its own reason:

.. list-table::
   :header-rows: 1

   * - Planted input
     - Result
   * - Idle given the full-load activity
     - ``FAIL idle/full standard-cell power 100.0%, limit 15%`` (and
       ``FAIL idle: 72 of 72 SRAMs selected after reset``)
   * - Slice analysis at three times its power
     - ``FAIL VDD sum of the levels at 1.25 x full load 8.33%, limit 3%``
   * - No analysis of the top
     - ``FAIL workload check could not run: .../policy_mapper.log is missing``
   * - Slice analysis cut short after two cases
     - ``FAIL workload check could not run: .../policy_slice.log: the analysis did not finish``

Run time and what was not run
-----------------------------

From an empty ``build/workloads``, ``workload-summary`` took 607 s with two
jobs: the three power runs 2 to 3 minutes each, the top's grid analysis
6.5 minutes for its eight solutions and the slice's 1 minute.
``workload-faults`` took 58 s more. The simulations were not made again,
and the path that makes them (``power-netlists`` and ``power-sim`` of
``POWER_RUN=routed``) was only checked with ``make -n``. Only the typical
corner was analysed. The solver sets no power for tap, filler and decap
cells, and an SRAM that is never selected draws nothing, since the
specification gives no idle figure for it. The slice's analysis uses the
west column's feed points, as sign-off does.
