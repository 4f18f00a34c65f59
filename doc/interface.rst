Policy mapper interface
=======================

The policy mapper (``policy_mapper``) takes one 96-bit descriptor per cycle
from each of eight ingress pipes and returns one 64-bit colored result per
descriptor to the traffic manager (TM), a fixed number of cycles later. Each
pipe is served by one copy of the partition ``policy_slice``. Software
configures the design through a 32-bit AXI4-Lite slave on ``axi_clk``.

This document gives everything that is seen at the ports and registers. You
can verify the design from it and from the reference model
(``model/policy_model.py``), which implements the same rules.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 900 MHz (1.111 ns).
   * - ``axi_clk``
     - AXI clock, 450 MHz. Its rising edges coincide with every second
       rising edge of ``clk``. The two clocks are synchronous.
   * - ``rst_n``
     - Core reset, active low, sampled on ``clk``.
   * - ``s_axi_aresetn``
     - AXI reset, active low, sampled on ``axi_clk``.

Both resets are synchronous. There is no asynchronous reset anywhere.

Top-level ports
---------------

Pipe ``p`` (0 to 7) occupies bit field ``p`` of each packed bus, for example
``desc_data[96*p+95 : 96*p]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``desc_valid``
     - in
     - 8
     - clk
     - A descriptor is present on pipe ``p`` in this cycle. There is no
       ready signal.
   * - ``desc_data``
     - in
     - 768
     - clk
     - Descriptors, 96 bits a pipe (see `Descriptor format`_).
   * - ``tm_result_valid``
     - out
     - 8
     - clk
     - A result is present on pipe ``p`` in this cycle.
   * - ``tm_result``
     - out
     - 512
     - clk
     - Results, 64 bits a pipe (see `Result format`_).
   * - ``tm_fill``
     - in
     - 32
     - clk
     - TM queue fill level, 4 bits a pipe (``tm_fill[4*p+3 : 4*p]``).
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[19:0]``
     - in, out, in
     -
     - axi_clk
     - Write address channel.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - axi_clk
     - Write data channel.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - axi_clk
     - Write response channel.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[19:0]``
     - in, out, in
     -
     - axi_clk
     - Read address channel.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - axi_clk
     - Read data channel.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35
     - clk, axi_clk
     - Scan chains. Bits ``4*s+k`` (k = 0 to 3) are chain k of slice s,
       bits 32 and 33 are the top's ``clk`` chains, and bit 34 is the
       ``axi_clk`` chain.

Descriptor format
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 4:0
     - ``ssid``
     - SSID, index into the SSID profile table.
   * - 12:5
     - ``client``
     - Client index, address of the client table.
   * - 24:13
     - ``vlan``
     - VLAN of the frame, used when the client has no VLAN pool.
   * - 32:25
     - ``mac_hash``
     - Hash of the client MAC address, picks a VLAN from the pool.
   * - 46:33
     - ``length``
     - Frame length in bytes, charged to the policer.
   * - 54:47
     - ``ip_proto``
     - IP protocol.
   * - 60:55
     - ``dscp``
     - DSCP.
   * - 76:61
     - ``l4_dport``
     - L4 destination port.
   * - 92:77
     - ``l4_sport``
     - L4 source port.
   * - 95:93
     - ``l3_class``
     - L3 class (for example IPv4, IPv6, non-IP), as assigned by the parser.

Result format
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``acl_action``
     - Action of the winning ACL entry, else the SSID default action.
       Bit 0 set means deny.
   * - 15:8
     - ``qos_action``
     - Action of the winning QoS entry, else the SSID default QoS action.
   * - 27:16
     - ``vlan``
     - Resolved VLAN.
   * - 35:28
     - ``client``
     - Client index of the descriptor.
   * - 42:36
     - ``policer``
     - Policer index of the client, 0 when the client is not policed.
   * - 47:43
     - ``ssid``
     - SSID of the descriptor.
   * - 51:48
     - ``role``
     - Role of the client, 0 on a client miss.
   * - 53:52
     - ``color``
     - 0 green, 1 yellow, 2 red. 0 when the descriptor is not policed.
   * - 54
     - ``drop``
     - The TM must drop the frame.
   * - 55
     - ``lost``
     - A lookup of this descriptor was taken by a configuration access.
   * - 56
     - ``client_hit``
     - The client entry is valid.
   * - 57
     - ``acl_hit``
     - An ACL entry matched.
   * - 58
     - ``qos_hit``
     - A QoS entry matched.
   * - 59
     - ``policed``
     - The descriptor was metered by its policer.
   * - 60
     - ``fill_drop``
     - The result was yellow and the pipe's ``tm_fill`` was at or above
       ``DROP_THRESHOLD``.
   * - 63:61
     -
     - 0.

Latency and throughput
----------------------

A descriptor presented in cycle c appears on ``tm_result`` in cycle c + 11,
on the same pipe. The latency L = 11 is the same for every descriptor and
every pipe. Each pipe accepts one descriptor in every cycle, so the design
returns eight results a cycle under full load. Results leave in the order in
which their descriptors arrived, and ``tm_result_valid[p]`` is high exactly in
the cycles that carry a result.

``tm_fill[4*p+3 : 4*p]`` is sampled in cycle c + 10, the cycle before the
result appears.

Processing of a descriptor
--------------------------

The fields below are those of the descriptor and of the tables that it
reads. All sums are taken modulo the field width unless stated.

SSID profile
   ``SSID_PROFILE[ssid]`` gives ``default_action``, ``default_qos`` and the
   6-bit ``tuple_enable`` mask. Bits 0 to 3 enable ACL banks 0 to 3, bits 4
   and 5 enable QoS banks 0 and 1 (banks 4 and 5).

Client
   The client entry at ``client`` is read. If its ``valid`` bit is 0 the
   descriptor is a client miss: ``role`` = 0, the VLAN is the descriptor's
   and the descriptor is not policed. Otherwise ``role`` comes from the
   entry, and the descriptor is policed when the entry's ``policed`` bit is
   set.

VLAN
   If the client hits and its ``use_pool`` bit is set, the VLAN is
   ``(pool_base + (mac_hash & ((1 << pool_log2) - 1))) mod 4096``. Otherwise
   it is the descriptor's ``vlan``.

Tuple keys
   Every bank b builds a 54-bit key Kb from the descriptor, the role and the
   resolved VLAN, and masks it with ``KEY_MASK[b]``. ACL banks (0 to 3) use
   format A, QoS banks (4 and 5) format Q. Bits above the format's width are
   0.

   .. list-table::
      :header-rows: 1

      * - Format A bits
        - Field
        - Format Q bits
        - Field
      * - 3:0
        - role
        - 3:0
        - role
      * - 8:4
        - ssid
        - 15:4
        - VLAN (resolved)
      * - 16:9
        - ip_proto
        - 21:16
        - dscp
      * - 32:17
        - l4_dport
        - 29:22
        - ip_proto
      * - 48:33
        - l4_sport
        - 45:30
        - l4_dport
      * - 51:49
        - l3_class
        - 48:46
        - l3_class

   The key is mapped to an entry index and a tag::

      tag   = Kb[53:7]                                  (47 bits)
      fold  = tag[6:0] ^ tag[13:7] ^ tag[20:14] ^ tag[27:21]
              ^ tag[34:28] ^ tag[41:35] ^ {2'b00, tag[46:42]}
      index = Kb[6:0] ^ fold                            (7 bits)

   The mapping is invertible (``Kb[6:0] = index ^ fold(tag)``), so a tag match
   at an index proves that the whole masked key matches. For this reason a
   bank's key can never exceed 7 plus the tag width, 54 bits, and both
   formats stay within it.

Tuple lookup
   Bank b is read at ``index`` only when ``tuple_enable[b]`` is set. It hits
   when the entry's ``valid`` bit is set and its ``tag`` equals the key's
   tag. A disabled bank never hits.

Merge
   The ACL result is the hitting ACL bank with the highest ``priority``; on
   equal priority the lower bank number wins. With no ACL hit,
   ``acl_action`` = ``default_action`` and ``acl_hit`` = 0. QoS banks are
   merged the same way, with ``default_qos`` as the fallback.

Policer
   A descriptor is metered when it is policed, its ``acl_action[0]`` is 0
   (permit) and it lost no lookup. It then updates policer ``policer`` of the
   client, as given under `Policers`_. Otherwise ``color`` = 0 and no policer
   is read, charged or written.

Drop
   ``drop`` = ``acl_action[0]`` or ``lost`` or (``color`` = red) or
   ``fill_drop``. ``fill_drop`` = (``color`` = yellow) and
   (``tm_fill`` of the pipe >= ``DROP_THRESHOLD``).

Lost lookups
   A descriptor that loses any lookup to a configuration access (see
   `Configuration against traffic`_) is never granted. Its result has
   ``lost`` = 1 and ``drop`` = 1, ``acl_action``, ``qos_action``, ``role``,
   ``color``, ``policer`` and the hit and ``policed`` bits 0, ``vlan`` the
   descriptor's, and ``client`` and ``ssid`` the descriptor's. It charges no
   policer, and it adds one to ``LOST_COUNT`` of the slice.

Policers
--------

Each slice has 128 policers. Each has a committed and a peak token bucket,
stored in the two bucket arrays, and belongs to one of ``POLICER_PROFILES``
profiles (26 in this build), chosen by a 128-entry profile index table in
flops that only ``POLICER_SETUP`` writes.

Tokens are counted in units of 2^-14 byte in 32 bits. A profile gives, for
each bucket, a rate R = m * 2^x units per cycle (8-bit mantissa m, 4-bit
exponent x) and a burst B = ``burst_bytes`` * 2^14 units. A frame of
``length`` bytes costs c = ``length`` * 2^14 units.

Refill
   Each policer keeps the time stamp of its last write. When a descriptor
   meters policer P, the elapsed time e is:

   - d cycles, when P was last written by the descriptor or set-up d slots
     earlier in the same slice, d = 1 to 4;
   - otherwise ``(now - stamp) mod 2^28``, where ``now`` and ``stamp`` are
     28-bit values of ``time_now``, while P's age is 0 or 1;
   - unbounded (the buckets read full) when P's age is 2, or when P has not
     been written since the last core reset.

   Each bucket is refilled to min(T + e * R, B), where T is its stored token
   count. A forwarded value is capped in the same way as a stored one.

Color (two-rate three-color marker, color blind)
   With Tc and Tp the refilled committed and peak buckets:

   - Tp < c: red. Neither bucket is charged.
   - else Tc < c: yellow. Tp = Tp - c.
   - else green. Tp = Tp - c and Tc = Tc - c.

   Both buckets are then written back with the new time stamp, whatever the
   color.

Age and wrap
   ``time_now`` is a 28-bit counter that advances every cycle. Every
   policer's 2-bit age advances by one, saturating at 2, in each cycle in
   which ``time_now[26:0]`` = 0 (a half wrap). The age counts the half wraps
   since the stamp of the policer's last write: a write sets it to 0, or to
   1 when a half wrap fell between the stamp and the write. The stamp of a
   descriptor is the value of ``time_now`` five cycles after it was
   presented. A half wrap in the cycle of the stamp itself is not counted.
   Age and the bucket-valid bit are in flops and are cleared by core reset,
   so random SRAM contents after power-up are never used.

   Because age 2 reads as full, a profile must fill its bursts within half a
   wrap: R * 2^27 >= B for both buckets. Software must keep to this rule.
   With it, a rate of R = 2 units per cycle (about 0.88 Mb/s) serves bursts
   up to 16 KB.

Set-up
   A policer must be set up before a client uses it, because its profile
   index is not reset and reads as any profile until then.
   ``POLICER_SETUP`` writes the profile index of a policer and fills both of
   its buckets (T = B of the new profile, with the current time stamp). The
   set-up travels down the slice pipeline in a slot, as a bucket write, so
   every descriptor ahead of it is metered with the old state and every
   descriptor behind it with the new one, whatever the distance.

Register map
------------

Addresses are byte addresses on ``s_axi_awaddr`` and ``s_axi_araddr``. Every
access is one aligned 32-bit word. ``addr[19:16]`` selects a region.

.. list-table::
   :header-rows: 1

   * - ``addr[19:16]``
     - Region
   * - 0
     - Top registers.
   * - 1 to 8
     - Slice 0 to 7.
   * - 15
     - All slices (write only; a write goes to every slice, and the response
       comes when all eight have finished).
   * - others
     - Unmapped.

Top registers (region 0):

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``TIME_NOW``
     - RW
     - 0
     - [27:0] ``time_now``. A write loads the counter, which counts on from
       the written value. The counter holds the written value two ``clk``
       cycles before ``BVALID`` is first high, and a read returns the count
       of the third ``clk`` cycle before ``RVALID`` is first high. Intended
       for tests of the wrap.
   * - 0x0004
     - ``DROP_THRESHOLD``
     - RW
     - 16
     - [4:0] Fill level at or above which a yellow result is dropped. 16
       never drops.
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [7:0] ``busy`` of each slice: a clear is running, or a configuration
       operation is waiting for a slot or still in the slice pipeline.
   * - 0x0100 + 4*s
     - ``SSID_PROFILE[s]``
     - RW
     - none
     - s = 0 to 31. [7:0] ``default_action``, [13:8] ``tuple_enable``,
       [23:16] ``default_qos``. Write every entry before its SSID is used:
       an entry never written has no defined value and can differ between
       pipes, and a read of it returns the word that pipes 6 and 7 see.

Slice registers (regions 1 to 8 and 15, offsets within the region):

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``SLICE_STATUS``
     - RO
     - 0
     - [0] ``busy``: a clear is in progress.
   * - 0x0004
     - ``CLEAR``
     - WO
     -
     - Any write zeroes the client table and the six tuple banks. The
       response comes when the clear has started. A write while a clear runs
       starts it again from the first entry. Accesses to this slice's tables
       wait until it has finished.
   * - 0x0008
     - ``POLICER_SETUP``
     - WO
     -
     - [6:0] policer, [13:8] profile. A profile at or above
       ``POLICER_PROFILES`` selects profile 0. The response comes when
       the set-up has taken its slot. A set-up waits for a running clear.
   * - 0x000C
     - ``LOST_COUNT``
     - RO
     - 0
     - [15:0] Descriptors that lost a lookup, saturating.
   * - 0x0040 + 8*b
     - ``KEY_MASK[b]`` low
     - RW
     - none
     - b = 0 to 5. Mask bits 31:0 of bank b's key.
   * - 0x0044 + 8*b
     - ``KEY_MASK[b]`` high
     - RW
     - none
     - [21:0] Mask bits 53:32.
   * - 0x0400 + 16*p
     - ``CIR[p]``
     - RW
     - none
     - p = 0 to ``POLICER_PROFILES`` - 1. [7:0] m, [11:8] x of the
       committed rate.
   * - 0x0404 + 16*p
     - ``CBS[p]``
     - RW
     - none
     - [17:0] Committed burst in bytes.
   * - 0x0408 + 16*p
     - ``PIR[p]``
     - RW
     - none
     - Peak rate, as ``CIR``.
   * - 0x040C + 16*p
     - ``PBS[p]``
     - RW
     - none
     - [17:0] Peak burst in bytes.
   * - 0x0800 + 8*i
     - ``CLIENT[i]``
     - RW
     - random
     - i = 0 to 255. Low word (+0) and high word (+4) of client entry i.
   * - 0x1000 + 0x400*b + 8*i
     - ``TUPLE[b][i]``
     - RW
     - random
     - b = 0 to 5, i = 0 to 127. Low and high word of entry i of bank b.

Bits outside a register's fields read as 0, and writes to them are ignored.

Client entry (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``valid``
   * - 4:1
     - ``role``
   * - 16:5
     - ``pool_base``
   * - 19:17
     - ``pool_log2``
   * - 20
     - ``use_pool``
   * - 27:21
     - ``policer``
   * - 28
     - ``policed``
   * - 63:29
     - reserved, write 0

Tuple entry (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 46:0
     - ``tag``
   * - 54:47
     - ``action``
   * - 58:55
     - ``priority``
   * - 59
     - ``valid``
   * - 63:60
     - reserved, write 0

Table entries are 64 bits wide and the bus is 32. A write of the low word
goes to a staging register of the slice. A write of the high word writes the
whole entry, from the staging register and the new high word, in one access,
so a descriptor sees either the old or the new entry, never half of each.
Each read of either word reads the entry from the table.

Responses and errors:

- OKAY for every access not listed below. Reads of write-only and unmapped
  addresses return 0, and writes to read-only and unmapped addresses are
  ignored.
- SLVERR, with no effect and read data 0, for an access with
  ``addr[1:0]`` other than 0, a write with ``s_axi_wstrb`` other than 4'hF,
  and a read of region 15.
- SLVERR for an access that a core reset ends (see `Resets`_).

Offsets 0x4000 and above in regions 1 to 8 and 15 are unmapped.
``tm_result`` and ``s_axi_rdata`` hold their last value while their valid
signal is low, except that the first edge of a core reset can load
``tm_result`` with the data of a descriptor that the reset drops.

AXI4-Lite slave
---------------

The slave serves one access at a time. It may take a write address, write
data and a read address in the same cycle, and then performs the write
first. It also takes a read address while a write has only its address or
only its data taken, and performs that read first unless the rest of the
write is taken in the same cycle. Each channel keeps to the AXI4-Lite
handshake: a valid signal, once high, stays high with stable payload until
its ready, and the slave holds ``BVALID`` and ``RVALID`` with stable payload
until ``BREADY`` and ``RREADY``.
The slave raises no ready while it has an access outstanding, while the core
is in reset, or while it is in its own reset.

An access waits until it is performed. A table access can wait up to about
65 cycles for a slot under full load, and an access to a slice that is
clearing waits for the clear.

Configuration against traffic
-----------------------------

Configuration reaches the slice memories through the slice pipeline. Each
cycle the slice's first stage takes at most one descriptor and at most one
configuration operation in one slot. An operation is one table read or
write, one step of a clear (one client entry, and for the first 128 steps
the entry of the same index in all six banks), or one policer set-up. A
low-word write only loads the staging register and takes no slot.

.. list-table::
   :header-rows: 1

   * - Operation
     - Resource
     - A descriptor in the same slot uses it when
   * - client read or write
     - client table
     - the descriptor is valid
   * - tuple read or write of bank b
     - bank b
     - the descriptor is valid and ``tuple_enable[b]`` is set
   * - clear step
     - client table and all banks
     - the descriptor is valid
   * - policer set-up
     - bucket arrays and profile index table
     - the descriptor is valid

An operation takes the first slot whose descriptor does not use its
resource. If it has waited 64 cycles without one, it takes the next slot,
and the descriptor in that slot loses its lookups (see `Lost lookups`_). At
most one descriptor loses for each operation, and only while an operation is
waiting. Which descriptor loses is decided by the slot timing and is not
otherwise specified.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Table write and descriptors reading the same entry
     - Descriptors in slots ahead of the write see the old entry, those in
       later slots the new one.
   * - Low-word write, then a descriptor, then the high-word write
     - The descriptor sees the old entry.
   * - Set-up of policer P and descriptors on P at any distance
     - Descriptors ahead of the set-up are metered with the old buckets and
       profile, later ones with full buckets of the new profile.
   * - Write of ``CIR``, ``CBS``, ``PIR``, ``PBS`` or ``KEY_MASK`` under
       traffic
     - Each descriptor sees the old or the new value of each word; the order
       is free. Every descriptor presented once ``BVALID`` is high sees the
       new word. Write them while their users are idle. A rate written while a
       policer is idle applies to its whole refill at its next descriptor,
       and its buckets keep their tokens; set the policer up again to fill
       them.
   * - Write of ``SSID_PROFILE`` under traffic
     - Every pipe changes to the new word at the same slot: descriptors
       taken at T1 before it see the old word, those at or after it the new
       one, and the slot is at or before the one in which ``BVALID`` rises.
   * - Write of ``DROP_THRESHOLD`` under traffic
     - Each descriptor sees the old or the new word; the order is free.
       Every descriptor presented once ``BVALID`` is high sees the new word.
   * - Write of ``TIME_NOW`` under traffic
     - Refill of policers last written before the write is computed from the
       new value. Use it only in tests.
   * - Two descriptors on one policer at distances 1 to 5
     - The later one sees the earlier one's write (forwarding), with the
       refill of d cycles.
   * - Read and write accepted in the same cycle
     - The write is performed first.

Resets
------

Core reset (``rst_n``)
   The core is in reset at a ``clk`` edge when ``rst_n`` was sampled low at
   the previous edge. A descriptor presented in cycle c is accepted when
   ``rst_n`` was high at the edge that started cycle c, and gives a result
   when the core is not in reset at any edge from then until the result
   leaves. So a descriptor presented in the first cycle in which ``rst_n`` is
   sampled high is ignored, and one presented in the next cycle is accepted.
   Descriptors ignored or caught in flight give no result.

   Core reset clears the pipelines, ``time_now``, the bucket-valid bits and
   ages (so every policer reads full), ``LOST_COUNT``, any clear in progress
   and any configuration operation that a slice has not performed, and sets
   ``DROP_THRESHOLD`` to 16. Note that ``time_now`` is 0 in the first cycle
   after the reset, so every age steps to 1 there, which changes nothing
   because the bucket-valid bits are clear. It keeps
   the contents of the tables, the staging registers, the SSID profiles,
   ``KEY_MASK``, the policer profiles and the profile index table.

   The slave samples an in-reset level from the core at each ``axi_clk``
   edge. The level is high from the edge after ``rst_n`` is first sampled
   low until one edge after the last core-reset edge, so the slave sees
   even a one-cycle ``rst_n`` pulse. While it sees the level high, the slave
   lowers its ready signals and answers every access it holds or takes with
   SLVERR. The core's configuration logic stays in reset for
   as long as the slave sees the core in reset, so an access answered with
   SLVERR is never started after the reset. One begun before the reset may
   have taken effect. Even a one-cycle ``rst_n`` pulse on either phase of
   ``axi_clk`` is seen by the slave. The first access after a core reset is
   accepted normally once the slave raises its ready signals.

AXI reset (``s_axi_aresetn``)
   The slave drops any access it holds, gives no response for it, and
   lowers every valid and ready output. The core keeps running and keeps
   its traffic. An access that the core had already begun is finished by
   the core (a write takes effect) and its response is discarded. After the
   reset the slave raises no ready until every such access has finished, so
   no late response can complete a new access. The first access after the
   reset is then accepted normally.

Scan
----

In scan shift (``scan_en`` = 1) every flop is on a chain, the clock gates
pass their clocks, and no SRAM is selected. Slice chains begin and end on
the slice's own scan ports. The ``axi_clk`` flops are on chain 34 only, so
no chain mixes clocks.
