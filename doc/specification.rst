Sevillanas-MFC specification
============================

Sevillanas-MFC classifies MPLS and pseudowire traffic for a 4x100GbE capture
chip. Each of the four ports has its own pipe (``mfc_pipe``), which parses a
header, builds a flow key, looks the key up in a flow cache held in four
256x128 SRAMs and returns a flow ID. The top (``mfc_top``) carries the four
header buses from the MAC down a central spine, merges the pipes' results and
miss events in timestamp order toward host DMA, and holds the AXI4-Lite
register slave. The kit is ASAP7 and the core clock is 1.0 GHz at SS.

Ports, formats and registers are listed in the interface page. This page
gives the rules behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - work
   * - pipe
     - ``mfc_front_window``
     - input register and skid beat, beat slots of the window, framing, the slot rule and the output credits
   * - pipe
     - ``mfc_front_outer``
     - parse buffer, outer Ethernet and VLAN tags, MPLS ethertype
   * - pipe
     - ``mfc_front_walker``
     - label walker over 12 slots and the pseudowire rule
   * - pipe
     - ``mfc_front_inner``
     - decodes at all 14 candidate payload offsets
   * - pipe
     - ``mfc_front_select``
     - choice of one decode and the key register
   * - pipe
     - ``mfc_front_hash``
     - CRC-32C and CRC-32 of the key, the lookup request
   * - pipe
     - ``mfc_cache``, ``mfc_entry_check``, ``mfc_compare``
     - SRAM reads and writes, hit and victim, epochs and the clear after reset
   * - pipe
     - ``mfc_sweeper``
     - background emptying of stale and expired entries
   * - pipe
     - ``mfc_outq``
     - result and event FIFOs
   * - pipe
     - ``mfc_regs``
     - the pipe page
   * - top
     - ``mfc_skid_slice``, ``mfc_spine_chain``
     - spine register slices
   * - top
     - ``mfc_inflight_fifo``
     - timestamps of headers in flight, per pipe and stream
   * - top
     - ``mfc_merge``, ``mfc_merge_lane``
     - the two timestamp-ordered merges
   * - top
     - ``mfc_reg_slave``, ``mfc_reg_bridge``
     - AXI4-Lite slave and global page on ``clk_reg``, and the bridge's ``clk`` half

The floorplan, power grid, clocking and the derivation of the main sizes are
in the floorplan page.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - level
     - die
     - area
     - sized by
   * - ``mfc_pipe``
     - 100.008 x 197.64 um (core 97.848 x 195.48 um)
     - 19,765.6 um2
     - 54% utilization of the recovered cells, taps and SRAMs, 2:1, the bus pins on the east edge in the MAC's order
   * - ``mfc_top``
     - 276.048 x 423.36 um
     - 116,867.7 um2
     - four pipe outlines, a 60 um spine and a north-south channel of 11.832 um

These are release 1.1's outlines. Release 1.0's were 101.412 x 200.88 um and
278.856 x 429.84 um, which the locked die-area goals keep as ceilings; the
sign-off configurations set their own goals at the outlines above. The
outlines are frozen: the pipe's floorplan keeps its core of 724 rows of
1,812 sites whatever size the sizing rule gives for later RTL, and reports
that size beside it.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - notes
   * - core clock
     - ``clk``
     - 1.0 ns
   * - register clock
     - ``clk_reg``
     - 2.0 ns, divided from ``clk`` outside the subsystem; its rising edges fall on every other ``clk`` rising edge and it is timed as synchronous to ``clk``
   * - modes
     - ``func``, ``shift``
     - func holds ``scan_en`` at 0; shift runs every clock at 5.0 ns, where ``scan_en`` is 1 while the chains shift and switches to 0 and back around each capture, and is timed as it switches
   * - core reset
     - ``rst_n``
     - active low, synchronous to ``clk``
   * - register reset
     - ``rst_reg_n``
     - active low, synchronous to ``clk_reg``

The pipe has only ``clk`` and ``rst_n``. Every flop has a synchronous reset or
none, which suits ASAP7's scan flops (none has an asynchronous reset). The top
registers ``rst_n`` once before it uses it, for its own logic and for each
pipe, so the whole core enters and leaves reset one cycle after the port
does. ``hdr*_ready`` therefore falls in the cycle after ``rst_n`` falls, and a
beat taken on that edge is dropped with the other headers in flight.

A core reset alone clears the pipes, the spine and the merge, drops every
header in flight and restarts the flow-cache clear. The register block and
its AXI port keep working. A pipe-page access that the slave starts on an edge
at which ``rst_n`` is low ends with SLVERR, as does one that a core reset
meets while it runs, up to two cycles before its response. The interface page
gives the edges. ``hdr*_ready`` stays low during a core reset and during the
cache clear after it (256 cycles, one word of every SRAM a cycle).

A register reset alone clears the AXI slave and the global registers. The
pipes keep classifying with their own configuration, since the per-pipe
enable and every other pipe setting live in the pipe's page on ``clk``. The
AXI ready outputs stay low during a register reset.

The register bridge has a ``clk_reg`` half and a ``clk`` half joined by
toggle handshakes on timed synchronous paths. Each half realigns its
handshake while the other side is in reset, so a reset on one side never
creates or loses a pipe register access. The ``clk`` half stays busy until a
pipe access that it started is acknowledged and then discards that
acknowledge. After a register reset the AXI ready outputs stay low until the
``clk`` half is idle, so a late acknowledge never completes a later access.

Header framing
--------------

The top and the pipe follow one framing rule. A header starts with a beat that
has ``hdr_sop``. Beats before any start are dropped without a result. A start
while a header is open ends the open header as ``MALFORMED``, and the new beat
begins the next header. A beat with ``hdr_eop`` ends the header. Beats past
the window of W bytes are accepted and dropped. Every header that starts gets
exactly one result and exactly one entry on the event bus.

The header's length L is 32 times the number of beats before its last beat,
plus the last beat's ``hdr_bytes`` (0 and values above 32 count as 32), capped
at W. Bytes at or beyond L read as zero during parsing. A header's last beat
is its ``hdr_eop`` beat, or, for a header that a start ended, the beat before
that start.

The timestamp is the ``hdr_ts`` of the start beat, which the source holds from
the first edge at which it offers that beat until the edge that takes it. On
each port the timestamps never decrease from one header to the next, and each
grows by at most the number of ``clk`` cycles between the first offers of the
two start beats. A nanosecond count from a 1 GHz clock, read when the start
beat is first offered, keeps this rule. A testbench that wants a long quiet
gap must let the cycles pass.

Window and slots
----------------

W is the window in bytes (96, 128 or 160; the design uses 128) and S = W/32
is the slot length in cycles. Every header owns one slot in the flow cache,
and the lookups of two headers start at least S cycles apart. The pipeline
starts a header on the edge that takes its last beat, or S cycles after the
previous start, whichever is later. A header that a start ended is complete
only on the edge that takes that start, so its slot starts there at the
earliest. A complete header waits in the window with ``hdr_ready`` low for up
to S - 1 cycles behind the previous header, or S behind one that a start
ended. ``hdr_ready`` comes from a flop, so the window has one skid beat behind
it. A header that needs no lookup still takes its slot.

The pipe accepts the first beat of a header only when the result FIFO and the
event FIFO both have room for every header already started plus this one.

Pipeline
--------

Counted in cycles after the edge that takes the last beat:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - window
     - beats land in the window registers, clock-gated per beat slot
   * - 1
     - outer
     - Ethernet and up to two VLAN tags, MPLS ethertype check; the window is copied to the parse buffer so that the next header can fill the window
   * - 2
     - labels
     - label walker over 12 slots: bottom of stack, entropy labels and GAL removed, every slot range-checked, service and flow labels chosen
   * - 3
     - inner
     - decode at every candidate payload offset, as control word and inner Ethernet, as IPv4 and as IPv6, and keep the classes of the offset that the walker chose
   * - 4
     - select
     - pick the chosen offset's bytes and steer them into the key by the class; key register
   * - 5
     - hash
     - CRC-32C and CRC-32 of the key; this register drives the SRAM addresses
   * - 6
     - read
     - all four SRAMs read one word each (512 bits)
   * - 7
     - compare
     - capture the 512 bits, compare eight signatures, find the hit or the victim
   * - 8
     - write
     - write word registered; the result and its event enter the output FIFOs
   * - 9 to 10
     - port
     - the result at ``res_data``

That is 10 cycles from the last beat to the result, against the limit of 13.
A header that a start ended gets its result 10 cycles after the edge that
takes that start, which is 11 cycles after its last beat when that start
follows at once. Waiting for a slot behind the previous header adds at most S - 1 = 3
cycles, or S behind a header that a start ended, since that header's slot
starts on the edge that takes the next header's first beat. When headers
arrive faster than one a slot for a while, a header can wait behind more than
one. A header that waits for a slot meets contention, which the limit leaves
out, and the measured latency likewise counts only headers that wait for no
slot.

Outer header
------------

The outer Ethernet header has its ethertype at bytes 12 and 13. An ethertype of
0x8100 or 0x88A8 is a VLAN tag of 4 bytes, and the next ethertype follows it.
At most two tags are skipped (v = 0 to 2). The ethertype after them must be
0x8847 or 0x8848, or the header is ``NOT_MPLS``. All multi-byte fields are
big-endian, as on the wire. The metal-only ECO adds 0x9100 to the two tag
ethertypes (see `The 0x9100 tag`_).

The 0x9100 tag
^^^^^^^^^^^^^^

The metal-only ECO takes 0x9100, the older Q-in-Q ethertype, as a VLAN tag
exactly like 0x8100 and 0x88A8, at the first and at the second tag position.
It is made on the flow-label ECO'd pipe, so this rule holds for the design
with both ECO patches, whose key is the 47-byte key of `Flow label in the
key`_. The frozen design and the flow-label ECO alone take 0x9100 as any other
ethertype, so a header with 0x9100 at byte 12 is ``NOT_MPLS`` there.

Nothing else in the outer header changes. At most two tags are skipped, and
the ethertype after them must be 0x8847 or 0x8848, so a third tag of any of
the three kinds still makes the header ``NOT_MPLS``. The end offset of
``NOT_MPLS`` stays 14 + 4v. The tags are not part of the key, so a flow keeps
its flow ID whichever of the three tags it carries, or none. Values one bit
away from 0x9100, such as 0x9101 and 0x9000, are not tags. Some examples,
with the ethertypes in the order in which they follow the MAC addresses:

.. list-table::
   :header-rows: 1

   * - ethertypes
     - v
     - class
   * - 0x9100, 0x8847
     - 1
     - from the labels at byte 18
   * - 0x8100, 0x9100, 0x8847
     - 2
     - from the labels at byte 22
   * - 0x9100, 0x88A8, 0x8848
     - 2
     - from the labels at byte 22
   * - 0x9100, 0x9100, 0x9100, 0x8847
     - 2
     - ``NOT_MPLS`` (a third tag), ``TRUNCATED`` below 22 bytes
   * - 0x9100, 0x0800
     - 1
     - ``NOT_MPLS``, ``TRUNCATED`` below 18 bytes
   * - 0x9101, 0x8847
     - 0
     - ``NOT_MPLS``
   * - 0x9000, 0x8847
     - 0
     - ``NOT_MPLS``

Results, events, ports, latency and throughput do not change.

Label walker
------------

Label slot i (0 to 11) is the 4-byte entry at byte 14 + 4v + 4i: label in bits
31:12, traffic class in 11:9, bottom of stack (S) in bit 8, TTL in 7:0. The
bottom is the first slot with S = 1. Without one in 12 slots the header is
``NO_BOTTOM``. The payload starts at o = 14 + 4v + 4(b + 1), one of 14
candidate offsets from 18 to 70.

Slots 0 to b are then sorted out. Label 7 (the entropy label indicator) and the
slot right after it (the entropy label, whatever its value) are removed, and so
is label 13 (GAL). An indicator in the bottom slot removes only itself.
The rest are the kept labels. Let k1 be the last kept slot and k2 the one
before it. A label is in the pseudowire range when it is at least 16 and lies
within ``PW_LOW`` to ``PW_HIGH`` inclusive.

* If k2 is in range, the header is a pseudowire, k2 holds the service label
  and k1 the flow label (FAT).
* Otherwise, if k1 is in range, the header is a pseudowire with k1 as the
  service label and no flow label.
* Otherwise the header is not a pseudowire, and the service label is k1's
  (zero if no label is kept).

So two customers whose stacks are 16/1001/1500 and 16/1002/1500, with a range
of 1000 to 1999, keep 1001 and 1002 as their service labels. In 16/7/1500 over
IPv4 the entropy label 1500 is removed before the range test, and the header
is plain IP. The top label is slot 0's label, whatever it is. The frozen
design parses past the flow label and leaves it out of the key. The flow-label
ECO puts it in (see `Flow label in the key`_).

Inner parse
-----------

For a pseudowire the payload must start with a control word, whose first
nibble is 0. The inner Ethernet header follows at o + 4 (destination MAC at
o + 4, source MAC at o + 10, ethertype at o + 16). An inner ethertype of
0x0800 is ``PW_IPV4`` and 0x86DD is ``PW_IPV6``, with the IP header at o + 18.
Any other inner ethertype is ``PW_ETH``. A pseudowire payload whose first
nibble is not 0 is ``OTHER``.

For other MPLS traffic the payload's first nibble picks the decode: 4 is
``IPV4`` and 6 is ``IPV6``, with the IP header at o. Any other nibble is
``OTHER``.

An IPv4 header gives the protocol (byte 9), source (12 to 15) and destination
(16 to 19). An IPv6 header gives the next header (byte 6), source (8 to 23)
and destination (24 to 39). Ports are read right after the fixed header (at
20 for IPv4, 40 for IPv6; source port first) when the protocol is 6, 17 or
132, and for IPv4 only when IHL is 5 and the header is no fragment (MF clear
and fragment offset zero). Otherwise both ports are zero.

Every class needs the bytes up to an end offset E. When E > L the header is
``TRUNCATED`` instead.

The inner IPv4 decode of a pseudowire follows the inner ethertype alone. Its
version nibble is not checked, and IHL is read from the byte as it stands.

.. list-table::
   :header-rows: 1

   * - class
     - E
   * - ``NOT_MPLS``
     - 14 + 4v
   * - ``NO_BOTTOM``
     - 62 + 4v
   * - ``OTHER``
     - o + 1
   * - ``IPV4``, ``IPV6``
     - IP start + 20 (IPv4) or + 40 (IPv6), plus 4 with ports
   * - ``PW_IPV4``, ``PW_IPV6``
     - as for IP, with the IP header at o + 18
   * - ``PW_ETH``
     - o + 18

A header shorter than 14 bytes is ``TRUNCATED``. When the pipe is disabled
as the header starts, the header is ``DISABLED``, also when a start ends it
early. Otherwise a header ended by a start is ``MALFORMED``. Neither is
parsed.

Key and hashes
--------------

The key is 44 bytes, taken in this order:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0
     - key type (the class code, 1 to 5)
   * - 1 to 3
     - service label, right-aligned
   * - 4 to 6
     - top label, right-aligned
   * - 7 to 22
     - source: IPv6 address, IPv4 address in bytes 19 to 22, or inner source MAC in bytes 17 to 22; other bytes zero
   * - 23 to 38
     - destination, laid out as the source
   * - 39
     - protocol (zero for ``PW_ETH``)
   * - 40 to 41
     - source port
   * - 42 to 43
     - destination port

Hash one is CRC-32C (reflected polynomial 0x82F63B78) and hash two is CRC-32
(reflected polynomial 0xEDB88320), both with an initial value and final XOR of
0xFFFFFFFF, over the key bytes from byte 0, as the usual software routines
compute them. Over the ASCII bytes "123456789" they give 0xE3069283 and
0xCBF43926. Bits 7:0 of hash one index table 0 and bits 7:0 of hash two index
table 1. The signature is bits 31:8 of hash one above bits 31:24 of hash two.
A signature of zero is taken as one, for the key's compare and for the entry
that it writes.

Flow label in the key
^^^^^^^^^^^^^^^^^^^^^

The flow-label ECO lengthens the key to 47 bytes. Bytes 0 to 43 keep their
fields, and bytes 44 to 46 hold the flow label, right-aligned and big-endian
like the other labels. Bit 3 of the key type is set when the header has a flow
label, so a flow label of zero and no flow label give different keys. Without
a flow label, bytes 44 to 46 are zero and the key type is the class code
alone, as before.

The flow label is found by the walker's rule above and by nothing else. Only a
header whose k2 is in the pseudowire range has one, and it is k1, the last kept
slot, after the entropy label indicators, entropy labels and GAL are removed.
Some examples with a range of 1000 to 1999:

.. list-table::
   :header-rows: 1

   * - stack, top first
     - service label
     - flow label
     - key type
   * - 16/1001/1500
     - 1001
     - 1500
     - class code + 8
   * - 16/1001/7/1500/2000
     - 1001
     - 2000 (7 and 1500 are removed)
     - class code + 8
   * - 16/1001/2000/13
     - 1001
     - 2000 (the GAL is removed)
     - class code + 8
   * - 16/1001
     - 1001
     - none
     - class code
   * - 16/1001/1002
     - 1001
     - 1002 (k2 is in range, so k1 is the flow label)
     - class code + 8

Both hashes run over all 47 bytes, with the same polynomials, initial value
and final XOR, so the indices and signatures of every flow differ from the
frozen design's. Two flows that differ only in their flow label get two
entries and two flow IDs after the ECO, where the frozen design gives them
one. Results, events, ports, latency and throughput do not change. The event
does not carry the key, so the host computes the 47-byte key itself when it
needs one.

Flow cache
----------

Table 0 is SRAMs 0 and 1 and table 1 is SRAMs 2 and 3. A bucket is the word at
the same address in both SRAMs of a table, so each lookup sees eight entries,
taken in the order table 0 ways 0 to 3, then table 1 ways 0 to 3. A word holds
entry 0 in bits 63:0 and entry 1 in bits 127:64. An entry holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:32
     - signature; zero means empty
   * - 31:23
     - generation
   * - 22:12
     - epoch
   * - 11:0
     - age stamp

A flow's ID is its generation above its location (interface page). The
location is implied by the address, so the stored entry keeps the cache's
epoch in those 11 bits instead.

The stamp is 12 bits of the header timestamp, ``hdr_ts[H+11:H]`` for the stamp
shift H, so one tick is 2^H ns and ages follow the traffic, not the cycle
count. An entry's age is the current header's tick count (``hdr_ts >> H``)
minus the tick count at which the entry was last written. The SRAM keeps only
the 12-bit stamp, and the rules below make the 12-bit difference, modulo
4,096, equal to the age wherever it matters. An entry is live when its
signature is not zero, its epoch is the cache's epoch, and (with aging on,
timeout T not zero) its age is below T. A lookup treats every entry that is
not live as empty. With aging off, ages are taken modulo 4,096 and serve only
to choose the oldest victim.

These rules count on the timestamp rule of `Header framing`_, under which a
port's stamps grow no faster than the cycles between the first offers of its
start beats.

A lookup hits when a live entry's signature equals the key's; the first such
entry in the order above wins. A hit rewrites that entry's stamp. A miss takes
the first empty entry of the eight if there is one, else the live entry with
the greatest age (the first of equals), and writes the new signature, the
current epoch and stamp, and the victim's generation plus one (modulo 512). So
no two live flows ever share an ID. The miss emits a miss event, which names
the evicted flow only when the victim was live. A lookup writes exactly one
word, the one holding its hit or its victim, and also empties (zeroes the
signature of) the other entry of that word if that entry is not live.
Emptying keeps the generation.

Emptying the cache
^^^^^^^^^^^^^^^^^^

Age stamps wrap after 4,096 ticks, so these rules keep the arithmetic exact,
within the bound given at the end of this section.

* After ``rst_n`` the pipe writes every word of every SRAM to zero before it
  raises ``hdr_ready``, and the epoch restarts at 0.
* When a looked-up header's full tick count (``hdr_ts >> H``) is at least T
  past that of the previous looked-up header, the cache is emptied before its
  lookup. The difference is taken on the full 64 bits, modulo 2^64, so a
  timestamp that goes backwards also empties the cache. This rule is off while
  T is 0, and the first looked-up header after a reset has no previous one.
* A write that changes ``AGING`` empties the cache for every header that
  starts after its acknowledge.
* The ``AGING`` register takes only the timeouts that keep every age below the
  wrap, as the argument below shows; the interface page (pipe page) gives its
  rule.

Emptying is done at once, by adding one to the 11-bit epoch at the lookup of
the header that needs it, so that header waits for nothing. One lookup adds at
most one, whatever the number of causes. Entries of an older epoch count as
empty, and the sweeper clears them. An epoch value comes round again only
after 2,048 more emptyings, which take at least 2,048 lookups and so
8,192 cycles at S = 4. The sweeper visits every word well within that (see
Sweeper), so no stale entry survives to see its epoch again.

Why three times the timeout: an entry first found expired by a lookup is
younger than 2T, since the lookup before it was less than T earlier. From then
on the sweeper or a lookup empties it within one pass. A header keeps the
stamp of its start beat's first offer however long it then waits, for
``hdr_ready`` or for its own source, so the next looked-up header can be
almost T ticks ahead only S cycles later; a step of T ticks or more would have
emptied the cache. That header was first offered after the beats of the one
before it were taken, so the lookups in the rest of the pass have stamps at
most P(H) = (8192 >> H) + 2 ticks further on, which bounds one pass of
8,192 cycles in ticks. Every lookup therefore sees the entry at an age below
3T + P(H), which the rule of ``AGING`` keeps below the wrap, whatever the
waits.

Sweeper
^^^^^^^

The sweeper walks the 1,024 words (SRAM 0 address 0 to 255, then SRAMs 1, 2
and 3) in a loop. It reads a word on an edge on which no lookup reads, checks
both entries straight from the SRAM output against the epoch, stamp and
timeout of the last lookup, and writes the word back with the signatures of
stale and expired entries zeroed, on the first later edge on which neither a
lookup read nor a lookup write uses that SRAM. It skips the write when nothing
changed. When a lookup writes the same word after the sweeper has read it, the
sweeper drops its write. Each visit therefore takes at most 2S cycles, and a
pass at most 8,192 cycles at S = 4.

Under the rules of `Emptying the cache`_, results and events never depend
on when the sweeper ran, so the reference model does not contain it.

SRAM schedule
^^^^^^^^^^^^^

Each SRAM is single-ported. At a lookup's read edge r all four SRAMs read.
At r + 3 one SRAM writes the lookup's word. The next lookup reads at r + S,
after that write, so no bypass is needed for S of 4 or more. Every SRAM's
clock is gated to the edges on which it is accessed.

Disabled pipe
-------------

A disabled pipe keeps accepting headers at the normal rate and returns for
each one a ``DISABLED`` result and a progress marker, without a lookup. This
keeps the top's merge moving. The enable is sampled when a header's first
beat is accepted.

Results and events
------------------

Every header's result and event enter the output FIFOs together, in header
order. A hit produces a result with ``hit`` set and a progress marker. A miss
produces a result with the new flow ID and a miss event. A header that is not
looked up produces a result with its class and zero flow ID, and a progress
marker. The counters in the pipe page count results, hits, misses and misses
that evicted a live flow.

Top
---

Spine
^^^^^

The spine registers each header bus at the north edge and again where the bus
runs more than about 250 um, so the north pipes get one input stage and the
south pipes two. Results and events are registered where they leave each pipe:
two output stages for the north pipes and one for the south pipes, so every
pipe spends three spine stages. Each stage is a register slice with a skid
entry, so every ready is driven by a flop.

Merge
^^^^^

Results and events are merged separately, by the same rule. Each stream has a
lane FIFO for each pipe. For each pipe and stream the top also keeps a FIFO of
the timestamps of headers in flight, pushed when a header starts at the
subsystem input and popped when that stream's entry for it reaches the lane.
A lane's horizon is its head's timestamp, else its oldest in-flight
timestamp, else the timestamp of a start beat that the port offers
(``hdr*_valid`` and ``hdr*_sop`` high) and the top has not taken, else
unbounded. Such a start beat counts from the first edge that sees it, whether
the top refuses it for want of room or takes it.

The head of lane i leaves when its timestamp is strictly earlier than the
horizon of every lower-numbered lane and no later than the horizon of every
higher-numbered lane. So entries leave in order of timestamp, then pipe
number, and the result and event streams order any two headers alike. A quiet
port never stalls the merge, and an entry waits only for an earlier header on
another port. The merge drops progress markers after ordering, and writes the
pipe number into every result and event.

A port whose MAC stops in the middle of a header holds back later results of
the other ports until it resumes. The output is sorted by timestamp and pipe
number when every port keeps the timestamp rule of `Header framing`_ and
offers each start beat on an edge before the one on which an entry of another
port's header with a later timestamp, or with an equal timestamp on a
higher-numbered port, leaves its lane in either stream. An entry leaves its
lane at least two cycles before it is valid at ``res_data`` or ``evt_data``,
and more than ten cycles after the edge that takes its own start beat. A MAC
that stamps each header with the nanosecond at which it first offers the
start beat therefore keeps the rule, however long the top refuses that beat.

Latency budget
^^^^^^^^^^^^^^

From a header's last beat at the subsystem input to its result at the
subsystem output the limit is 19 cycles: 13 in the pipe and up to 6 in the
top. The top spends the three spine stages, two merge stages and the output
register.

Register block
^^^^^^^^^^^^^^

The AXI4-Lite slave runs on ``clk_reg`` with 32-bit data and a 16-bit address.
It has one access in progress at a time, and the interface page gives the
order in which it starts the accesses that it holds. The global page is
answered on ``clk_reg``. A pipe-page access crosses the bridge to the pipe's
register bus on ``clk`` and back.
