Hand-off
========

H1 is the first hand-off of both levels. ``make -j2 handoff`` ran on the
routed top R3 over the routed slice R1, with the parasitics that sign-off
extracted in V8 and V6 and the slice views that V8 read. The power scripts
do not yet write ``build/workloads/``, so H1 took six stand-in files from a
folder in the build, and its views hold no real workload report. The run
took 3 minutes 13 seconds with two sessions at a time. Neither
level is signed off, and the manifest says so:

.. code-block:: text

   Hand-off: policy_mapper is not signed off: run V8 gave SIGNOFF OPEN
   Hand-off: policy_slice is not signed off: run V6 gave SIGNOFF OPEN

Read-back
---------

Each level and mode was read back from the hand-off folder in a fresh
OpenROAD session with all three corners. The top links its eight slices to
the hand-off LEF and Liberty.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Cells
     - Nets
     - SDC commands
     - Hand-off warnings
     - Kit warnings
     - Session
   * - ``policy_mapper`` func
     - 25,846 (8 ``policy_slice``)
     - 27,350
     - 4,583
     - 0
     - 124
     - 40 s
   * - ``policy_mapper`` shift
     - 25,846
     - 27,350
     - 4,582
     - 0
     - 124
     - 40 s
   * - ``policy_slice`` func
     - 31,857 (9 SRAMs)
     - 32,338
     - 933
     - 0
     - 124
     - 48 s
   * - ``policy_slice`` shift
     - 31,857
     - 32,338
     - 932
     - 0
     - 124
     - 47 s

The kit's warnings are its own Liberty files' (STA-1212, STA-1111) and the
SRAM views read once for each corner (STA-1140). 273 drivers of the top and
295 of the slice have no parasitics at every corner, and none of them drives
a load; most are the outputs of the tree builder's dummy clock loads. The
slack that the read-back times equals sign-off's at every corner, setup
-955.1 ps and hold -300.1 ps at SS for the top, except where the hand-off
SDC names another reference register than sign-off chose for that corner:
at most 4.9 ps (top, shift, SS setup 1,542.0 ps against V8's 1,546.9 ps).

The first read-back gave the top -10.9 ps of setup at SS. Its SPEF files had
been read with ``read_spef -name``, which this OpenROAD keeps apart from
the corner's timing, so every wire was timed without parasitics while the
annotation report, asked for by the same name, found every net annotated.
The read-back now reads each SPEF without a name and reports the annotation
of each corner in turn.

.. list-table::
   :header-rows: 1

   * - Top, func, SS
     - Named SPEF
     - SPEF of the corner
   * - Setup
     - -10.9 ps
     - -955.1 ps
   * - Hold
     - -113.2 ps
     - -300.1 ps

Checks seen to fail
-------------------

``make handoff-fault`` leaves the slice's fast Liberty out of a copy of the
hand-off and fails on it:

.. code-block:: text

   Hand-off: FAIL, lib/policy_slice_fast.lib is missing or empty

``make handoff-faults`` planted nine more faults, and each failed its check
with its own message: missing workload reports, the slice's GDS as the top's,
a view that differs from its source together with a database that no
sign-off run read, a cell without LEF, a slice Liberty without the cell at
any corner or at the fast corner only, a constraint on a port that does not
exist, a SPEF cut in half and a SPEF without one loaded net.

Not checked
-----------

The LVS netlists and the workload reports are checksummed but not read
back. No abstract or Liberty of ``policy_mapper`` itself is written. The
three SPEF files of each level are equal, because the kit has one set of
extraction rules. H1's views come from the 6_final databases; H2's from the
ECO databases.

H2: the ECO databases
---------------------

H2 is ``make handoff HANDOFF_STAGE=7_eco
HANDOFF_SLICE_VIEWS=build/flow/policy_slice/eco_views`` on the top's E14
over the slice's E7, with the parasitics that sign-off extracted in V16 and
V14 and the workload reports of W-E14, one session at a time (535 s beside
an ECO route, then again in 3 s for the manifest once the run table and the
recorded figures were committed at ``c352606``: the manifest takes its run
names from ``runs/index.rst`` and the commit of the figures from
``runs/signoff.csv``). Its manifest:

.. code-block:: text

   commit c35260676a0efc7a600d84f81045c2be63577b85 (clean), the repository that wrote these views
   sign-off policy_mapper: run V16 (...), SIGNOFF OPEN
   sign-off policy_slice: run V14 (...), SIGNOFF PASS
   NOT SIGNED OFF: policy_mapper did not give SIGNOFF PASS, so these views are not a release.

Read-back, each level and mode in a fresh OpenROAD session with all three
corners:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Cells
     - Nets
     - SDC commands
     - Hand-off warnings
     - Worst slack read back (ps)
     - Session
   * - ``policy_mapper`` func
     - 30,798 (8 ``policy_slice``)
     - 32,220
     - 4,586
     - 0
     - setup -4.5 (SS), hold -46.8 (SS), -48.3 (TT), -50.4 (FF)
     - 53 s
   * - ``policy_mapper`` shift
     - 30,798
     - 32,220
     - 4,583
     - 0
     - setup 636.2 (SS), hold as func
     - 49 s
   * - ``policy_slice`` func
     - 29,961 (9 SRAMs)
     - 30,427
     - 935
     - 0
     - setup 5.2 (SS), hold 0.3 (FF)
     - 64 s
   * - ``policy_slice`` shift
     - 29,961
     - 30,427
     - 932
     - 0
     - setup 2,867.2 (SS), hold 0.3 (FF)
     - 59 s

The top's read-back differs from V16 by up to 0.6 ps (setup -4.5 against
-3.9 ps, hold at FF -50.4 against -50.7 ps), the kind of difference that
H1 showed where the hand-off SDC names another reference register than
sign-off chose for a corner (not read further for H2); the slice's equals
V14's. The planted faults of ``make handoff-fault`` and
``make handoff-faults`` were not run again on H2.
