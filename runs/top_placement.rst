Top placement
=============

The first placement of the top (T1) missed by 2.55 ns. Its worst paths ran
from T1 through the SSID table read into T2, with chains of long-wire
buffers::

   slack_ps  depth  startpoint -> endpoint
    -2554.4     41  pipe[6].u_ingress_stage.t1_desc[1]$_DFF_P_/QN -> pipe[6].u_ingress_stage.t2_tuple_enable[5]$_DFF_P_/D

The ``desc_*`` pins of all eight pipes stood in one group in the middle of
the west edge and the ``tm_*`` pins in one group on the east edge, while
every pipe's T2 feeds a slice in its own row. The placer stretched each
pipe's T1-to-T2 path between the pin group and the slice. The TM outputs
(359 ps from T3 to the pin) then failed as well, because T3 was balanced
between the slices and the pins.

For T2, each pipe's ``desc_*`` and ``tm_*`` pins are placed on the west and
east edges beside the row of that pipe's slice, and the register behind
each ``tm_*`` output, with its buffers, is moved next to its pin after global
placement. ``scan_en``, a net of about 3,300 loads, is kept out of the
timing-driven buffering during global placement and buffered from its port
afterwards.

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

The worst paths of T2 run from the bridge's registered address through the
SSID table's configuration read mux into the response register (-44.5 ps,
12 levels) and from ``rst_n`` into the root-gate enables (-18 ps). Both are
configuration or reset paths in the north strip and the centre channel, and
a register stage in the read-back path would remove the first.
