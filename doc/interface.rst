Interface
=========

This page lists what is seen at the ports and registers of ``mfc_pipe`` and
``mfc_top``. The rules behind the values (parsing, keys, the flow cache and
the merge) are in the specification. Every bus uses the usual valid/ready
rule: a transfer happens on a rising edge of ``clk`` at which both valid and
ready are high, and a source never drops valid or changes data before its
transfer. All resets are synchronous and active low.

Pipe ports
----------

The master is drawn in orientation R0 with its spine-facing edge east.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs, chains 0 to 7 of the pipe
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs (tied low in the RTL, driven by the chains after stitching)
   * - ``hdr_valid``
     - in
     - 1
     - header beat valid
   * - ``hdr_ready``
     - out
     - 1
     - header beat accepted on this edge if ``hdr_valid`` is high; driven by a flop
   * - ``hdr_sop``
     - in
     - 1
     - first beat of a header
   * - ``hdr_eop``
     - in
     - 1
     - last beat of a header
   * - ``hdr_bytes``
     - in
     - 6
     - valid bytes in the last beat, 1 to 32; read only with ``hdr_eop``, where 0 and values above 32 count as 32
   * - ``hdr_ts``
     - in
     - 64
     - header timestamp in ns; read only with ``hdr_sop``
   * - ``hdr_data``
     - in
     - 256
     - beat data; byte ``k`` of the beat is ``hdr_data[8k+7:8k]`` and beat ``b`` holds header bytes ``32b`` to ``32b+31``
   * - ``reg_req``
     - in
     - 1
     - register request, one cycle
   * - ``reg_we``
     - in
     - 1
     - write when high, read when low; valid with ``reg_req``
   * - ``reg_addr``
     - in
     - 8
     - word index within the pipe page; valid with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - write data; valid with ``reg_req``
   * - ``reg_ack``
     - out
     - 1
     - one-cycle acknowledge, two cycles after ``reg_req``
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack`` and zero otherwise
   * - ``evt_valid``
     - out
     - 1
     - event entry valid (a miss event or a progress marker)
   * - ``evt_ready``
     - in
     - 1
     - event entry taken
   * - ``evt_data``
     - out
     - 128
     - event entry, format below
   * - ``res_valid``
     - out
     - 1
     - result valid
   * - ``res_ready``
     - in
     - 1
     - result taken
   * - ``res_data``
     - out
     - 96
     - result, format below

Every pipe output comes straight from a flop, and every pipe input goes
straight to one, with two exceptions that the port budgets allow for.
``res_ready`` and ``evt_ready`` also pass one gate into the load enables of the
output registers, because a source whose valid and data come from flops
cannot take a registered ready without repeating or losing an entry.
``rst_n`` drives the synchronous resets of the pipe's flops. ``reg_req`` is
issued at most once until its ``reg_ack`` has been seen.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - port
     - dir
     - bits
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 ns
   * - ``clk_reg``
     - in
     - 1
     - register clock, 2.0 ns, divided from ``clk`` outside the subsystem with rising edges on every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - 1
     - register reset, synchronous to ``clk_reg``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - chains ``8p`` to ``8p+7`` run through pipe ``p``; chains 32 to 38 are the top's ``clk`` flops and chain 39 its ``clk_reg`` flops
   * - ``hdrN_valid`` ... ``hdrN_data``
     - 
     - 330
     - header bus of port ``N`` (0 to 3), each as the pipe's header group
   * - ``res_valid``, ``res_ready``, ``res_data[95:0]``
     - 
     - 98
     - merged results in timestamp order, with the pipe number in ``res_data[95:94]``
   * - ``evt_valid``, ``evt_ready``, ``evt_data[127:0]``
     - 
     - 130
     - merged miss events in timestamp order, with the pipe number in ``evt_data[127:126]``; progress markers never leave the top
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``, ``axi_awprot[2:0]``
     - 
     - 
     - AXI4-Lite write address on ``clk_reg``; ``axi_awprot`` is ignored
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - 
     - 
     - write data; ``axi_wstrb`` is ignored and every write writes the whole word
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 
     - 
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``, ``axi_arprot[2:0]``
     - 
     - 
     - read address; ``axi_arprot`` is ignored
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - 
     - 
     - read data and response

Result format
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:0
     - ``ts``
     - the header's ``hdr_ts``
   * - 83:64
     - ``flow_id``
     - generation (83:75) and location (74:64); zero unless the header was looked up. ID 0 is a valid flow (generation 0 at location 0 after 512 reuses), so software tells flows by ``class`` and ``hit``, never by a zero ID
   * - 87:84
     - ``class``
     - classification code, table below
   * - 88
     - ``hit``
     - the lookup found a live entry
   * - 93:89
     - reserved
     - zero
   * - 95:94
     - ``pipe``
     - zero at the pipe port, the pipe number at the top

At the pipe ports, ``res_data`` and ``evt_data`` read zero after a core reset
until the first entry. At the top they carry no meaning while their valid is
low.

The location of a flow is ``{table, address[7:0], way[1:0]}``, where table 0
is SRAMs 0 and 1, table 1 is SRAMs 2 and 3, and way ``2s + e`` is entry ``e``
of the table's SRAM ``s`` (0 or 1).

.. list-table:: Classes
   :header-rows: 1

   * - code
     - name
     - looked up
     - meaning
   * - 1
     - ``IPV4``
     - yes
     - MPLS with an IPv4 payload, no pseudowire
   * - 2
     - ``IPV6``
     - yes
     - MPLS with an IPv6 payload, no pseudowire
   * - 3
     - ``PW_IPV4``
     - yes
     - pseudowire, control word, inner Ethernet carrying IPv4
   * - 4
     - ``PW_IPV6``
     - yes
     - pseudowire, control word, inner Ethernet carrying IPv6
   * - 5
     - ``PW_ETH``
     - yes
     - pseudowire, control word, inner Ethernet with any other ethertype
   * - 8
     - ``NOT_MPLS``
     - no
     - the outer ethertype after the VLAN tags is not MPLS
   * - 9
     - ``NO_BOTTOM``
     - no
     - no bottom of stack within 12 labels
   * - 10
     - ``TRUNCATED``
     - no
     - a field that the class needs lies beyond the header or the window
   * - 11
     - ``OTHER``
     - no
     - the payload's first nibble fits no decode
   * - 12
     - ``MALFORMED``
     - no
     - the header was ended by a new start
   * - 13
     - ``DISABLED``
     - no
     - the pipe was disabled when the header started

Codes 0, 6, 7, 14 and 15 are never produced.

Event format
------------

Every header produces exactly one entry on the pipe's event bus. A looked-up
header that missed produces a miss event. Every other header produces a
progress marker, which the top uses for ordering and then drops.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:0
     - ``ts``
     - the header's ``hdr_ts``
   * - 83:64
     - ``flow_id``
     - the new flow's ID (zero in a marker)
   * - 103:84
     - ``evicted_id``
     - the evicted flow's ID, zero unless ``evicted`` is set
   * - 104
     - ``evicted``
     - the victim entry held a live flow
   * - 105
     - ``marker``
     - progress marker; every other field but ``ts`` and ``pipe`` is zero
   * - 109:106
     - ``class``
     - the header's class (zero in a marker)
   * - 125:110
     - reserved
     - zero
   * - 127:126
     - ``pipe``
     - zero at the pipe port, the pipe number at the top

Register map
------------

The AXI4-Lite slave decodes byte addresses. Bits 1 and 0 of an address are
ignored. A page is 1 KiB.

.. list-table:: Pages
   :header-rows: 1

   * - address
     - page
   * - 0x0000 to 0x03FF
     - global page, on ``clk_reg``
   * - 0x1000 + 0x1000 p to 0x13FF + 0x1000 p
     - pipe ``p`` page (p = 0 to 3), in the pipe on ``clk``; ``reg_addr`` is address bits 9:2

Any other address answers DECERR, changes nothing and reads as zero. Inside a page, a word
that the tables below do not name reads as zero and ignores writes, with an
OKAY response. Writes to read-only registers are ignored with OKAY.

.. list-table:: Global page
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D464331
     - design identifier
   * - 0x004
     - ``VERSION``
     - RO
     - 0x00010000
     - major (31:16) and minor (15:0) version
   * - 0x008
     - ``CONFIG``
     - RO
     - see contents
     - window bytes W (7:0), pipes = 4 (11:8), slot cycles S (15:12)
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 0
     - free for software

The global page is reset by ``rst_reg_n`` alone.

.. list-table:: Pipe page
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x1
     - enable (0)
   * - 0x04
     - ``PW_LOW``
     - RW
     - 0
     - lowest pseudowire label (19:0)
   * - 0x08
     - ``PW_HIGH``
     - RW
     - 0
     - highest pseudowire label (19:0), inclusive
   * - 0x0C
     - ``AGING``
     - RW
     - 0x000A0000
     - timeout in ticks (11:0), 0 turns aging off; stamp shift (21:16), 0 to 52; a write with a shift above 52 is refused
   * - 0x10
     - ``HEADERS``
     - RO
     - 0
     - headers that produced a result, modulo 2^32
   * - 0x14
     - ``HITS``
     - RO
     - 0
     - lookups that hit
   * - 0x18
     - ``MISSES``
     - RO
     - 0
     - lookups that missed
   * - 0x1C
     - ``EVICTIONS``
     - RO
     - 0
     - misses whose victim was live
   * - 0x20
     - ``STATUS``
     - RO
     - 1 during the clear
     - cache clear in progress (0)

The pipe page is reset by ``rst_n`` alone. Unused bits read as zero. A write
to ``AGING`` is taken only if its new timeout T and shift H leave
``3 T + P(H) < 4096``, where ``P(H) = (8192 >> H) + 2`` is one sweeper pass
in ticks, or if T is 0. Otherwise ``AGING`` keeps its old value (the
response is still OKAY), so software reads it back to see what is in force. A
taken write that changes either field empties the flow cache. So the largest
timeout is 681 ticks at H = 2, 1,023 at H = 3 and 1,193 at H = 4, and with any
timeout that ``AGING`` takes a flow that comes back T ticks or more after its
entry was last written misses, however long its header or an earlier one
waited for ``hdr_ready``.

A write to ``CONTROL``, ``PW_LOW``, ``PW_HIGH`` or ``AGING`` takes effect on
the edge that raises its ``reg_ack``. Every header whose first beat the pipe
takes on or after the edge that takes that ``reg_ack`` sees the new value. At
the top, that is every header whose first beat enters the subsystem on or
after the edge that raises the write's ``axi_bvalid``. A header already in the
pipe reads each setting once, at the point that the table below gives, and so
sees either the old or the new value of each setting on its own. Software that
changes the pseudowire range writes two registers, and a header between the
two writes sees the new bound with the old one.

.. list-table::
   :header-rows: 1

   * - setting
     - read by a header
   * - ``CONTROL`` enable
     - when its first beat moves from the pipe's input register into the window, on the edge after the port takes it or later if the beat waits there. The header keeps this value for all its beats, also when a start ends it.
   * - ``PW_LOW``, ``PW_HIGH``
     - when its labels are walked (pipeline cycle 2)
   * - ``AGING``
     - when its lookup reads the SRAMs (pipeline cycle 6). A taken write that changes either field empties the cache at the first looked-up header that reads the new value.

A counter read takes in every header whose result entered the pipe's result
FIFO before the edge that takes its ``reg_req``, and no later one. During
traffic it can therefore count up to 8 results that have not yet been taken
from ``res_data``. It is exact once the pipe has drained.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a header's write and the sweeper's on one SRAM word
     - the header's write stands; the sweeper drops its own write of that word, since the header's write has already emptied the expired entries. Within the aging rules of the specification's section "Flow cache", results and events never depend on when the sweeper ran.
   * - a header's write and the sweeper's on one SRAM, other words
     - the header writes first and the sweeper writes on the next edge on which no lookup reads or writes that SRAM
   * - a lookup reading a word that the sweeper is about to write
     - the lookup sees the entries as expired or stale and treats them as empty, exactly as after the sweep
   * - a write to ``PW_LOW``, ``PW_HIGH`` or ``AGING`` while a header that reads it is in the pipe
     - the header sees the old or the new value, and every header that the pipe starts after the write's ``reg_ack`` sees the new one (see above)
   * - a write to ``CONTROL`` while a header is open
     - the header keeps the enable that it took with its first beat, and the new value applies from a later header
   * - AXI accesses that arrive while another one runs
     - the slave holds at most one write address, one write data and one read address. Its ready outputs are registered, so it can still take accesses on the first ``clk_reg`` edge after a pipe-page access starts, and takes none from the second such edge up to and including the edge that raises that access's response. On each ``clk_reg`` edge at which it is idle (no access running and no response waiting before that edge), it starts one of the accesses that it took on earlier edges, a complete write before a read.
   * - a complete AXI write (address and data taken) and a read of the same register, both held at an edge at which the slave is idle, also when the write's address and data and the read's address were taken on one edge
     - the write goes first. The read starts once the write's response has been taken, and returns the register as the write left it.
   * - an AXI read held at an edge at which the slave is idle, while the address or data of a write to the same register is still to come
     - the read goes first and returns the value before the write
   * - a pipe-page access that the slave starts on a ``clk_reg`` edge at which ``rst_n`` is low
     - SLVERR, and a read returns zero. The pipe never sees the access. Only the starting edge counts, so an access taken while ``rst_n`` is low and started after it rises is carried out as usual. The global page answers as usual.
   * - ``rst_n`` falls while a pipe-page access runs, which started on edge s with ``rst_n`` high and would have its response raised on edge s + 6 (counted in ``clk`` edges)
     - SLVERR, and a read returns zero, if ``rst_n`` is low on any ``clk`` edge from s + 1 to s + 4. If it is low only from s + 5 on, the access gets its usual response. A write may or may not have been made, and the reset returns the page to its reset values either way.
   * - ``reg_req`` at the pipe port while ``rst_n`` is low, or with ``rst_n`` low at the edge that would raise its ``reg_ack``
     - no ``reg_ack`` and no write
   * - any access while ``rst_reg_n`` is low
     - not accepted: ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low. After ``rst_reg_n`` rises they stay low until the ``clk`` half of the bridge is idle.
   * - ``rst_reg_n`` falls while an AXI access is pending or running
     - the access gets no response, and the global page returns to its reset values. A pipe-page access that the slave had already started still runs in the pipe, so such a write is made although no response comes. One still held in the slave never reaches the pipe.
   * - a register reset while a pipe access waits for ``reg_ack``
     - the ``clk`` half finishes the pipe access, discards its acknowledge and becomes idle; no later AXI access sees it
   * - two merge lanes with equal timestamps
     - the lower pipe number leaves first, in both streams, also when the lower pipe's header is still in flight
   * - a start beat that the top refuses (``hdrN_ready`` low) while another port's header with a later timestamp is on its way out, for example with one output stalled
     - the refused header's result and event leave first, in both streams, if the beat was offered on an edge before the one on which the later entry left its lane (see the specification's section "Merge")
   * - header ``valid`` while ``rst_n`` is low or the cache clear runs
     - ``hdrN_ready`` is low; nothing is taken
   * - a start (``hdr_sop``) while a header is open
     - the open header ends as ``MALFORMED`` and the new beat starts the next header
