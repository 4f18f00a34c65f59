Top placement
=============

The first placement of the top (T1) missed by 2.55 ns. Its worst paths ran
from T1 through the SSID table read into T2, with chains of long-wire
buffers::

   slack_ps  depth  startpoint -> endpoint
    -2554.4     41  pipe[6].u_ingress_stage.t1_desc[1]$_DFF_P_/QN -> pipe[6].u_ingress_stage.t2_tuple_enable[5]$_DFF_P_/D

Placement had run without timing drive, which put the SSID read logic in
the east strip, and the ``scan_en`` tree was timed at 1.1 ns. The runs that
followed each changed one cause:

- Fences for the strips (run B) left 1,233 cells that detailed placement
  could not legalise (DPL-0036), so the fences were dropped.
- Timing-driven placement was restored (run C) with ``scan_en`` kept out of
  its buffering, which had stopped on the net's 3,300 loads (RSZ-2008). The
  net is buffered from its port after global placement. The TM outputs then
  led at -135 ps, and a hold figure of -8.6 ns came from the scan multicycle
  counted from the launch clock, which ``-end`` corrected.
- The ``desc_*`` and ``tm_*`` pins had stood in one group each, placed before
  any cell. Each pipe's pins are now placed beside the row of its slice
  (run D, -194 ps on the TM outputs).
- The register behind each ``tm_*`` output, with its buffers, is moved next
  to its pin before resizing (T2).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT
   * - T1
     - -2554.4
     - -2,489,434
     - 44,541
     - 4.0%
   * - T2
     - -44.5
     - -73
     - 31,858
     - 2.3%

The worst paths of T2 run from the bridge's registered address in the north
strip through the SSID table's configuration read mux in the west strip and
back into the response register (-44.5 ps, 12 levels), and from ``rst_n``
into the root-gate enables (-18 ps, a long wire from the pin). A register on
the table's configuration read data would remove the first, and placing
``rst_n`` beside ``clk`` at the north centre the second; neither is done yet.

Global routing of T2 reports overflow in the slice footprints, almost all
on M3 and M5, where the abstract blocks M1 to M6: north-south top wires
that are not yet lifted onto M7, which is 1.5% used. Only two gcells
outside the slices overflow, in the row-1 channel beside the SSID table.
This is open and must be solved before detailed routing.

A probe of global routing on the T2 database, with the platform's routing
settings and two congestion iterations, overflowed 81,667 (M3 69,213, M5
11,771). Its route guides put north-south wires that cross a slice on M3,
which the abstract blocks. For example, ``cfg_rsp_rdata[52]`` leaves
u_slice1's M5 pin, jogs west on M4 and runs on M3 from y = 67.8 to 140.2 um
straight over u_slice3. The whole design had only 144 M7 guides, all in the
centre channel, and none over a slice. The overflowing cells report zero
capacity in the router's combined view, so the router seems to count no
vertical room over a slice, M7 included. The M7 power straps are not the
cause, since their via stacks stand in the channels and strips only. The
cause is not confirmed. Per-layer capacity maps over a slice, the CUGR
router and per-region layer adjustments were not tried.
