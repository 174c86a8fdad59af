..
   ============================================================================
   interface.rst : ports, formats, registers and behaviour of Sitarel-DLE
   ============================================================================

####################################
Sitarel-DLE interface specification
####################################

Sitarel-DLE is the DNS query-response latency and error engine. It takes
DNS-over-UDP messages on a 256-bit AXI4-Stream, pairs each response with
its query, and folds the latency and the response-code class into
histograms and error counters for 1,024 domain buckets. It emits one
128-bit event per transaction and is programmed over APB3. This document
gives everything that is seen at the ports and registers of ``dle_top`` and
of its partition ``dle_lane``, so that the block can be verified from it.
The reference model implements it bit for bit.

Bit 0 is the least significant bit. Byte *k* of a 256-bit beat is
``tdata[8k+7:8k]``, and byte 0 is the first byte of the beat on the wire.
Multi-byte DNS fields are big-endian. ``rotl64(x, n)`` rotates a 64-bit
value left by ``n mod 64``.

1. Clocks and resets
====================

1.1 Clocks
----------

The table below lists the clocks.

============  ===========  ========================================================
Port          Frequency    Use
============  ===========  ========================================================
core_clk      1.0 GHz      Every register of the core, the lanes and the SRAMs
apb_clk       125 MHz      The APB slave and the APB side of every crossing
============  ===========  ========================================================

``apb_clk`` is asynchronous to ``core_clk``. In scan shift (mode ``shift``)
both ports run at 100 MHz and ``test_mode`` and ``scan_en`` are 1.

1.2 Resets
----------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the
ports. Each is synchronised into each domain by two registers that it
clears at once, and then acts as a synchronous reset. The ends of every
crossing handshake reset from either port, so both ends enter reset at
the assertion. On release the core ends leave reset before the APB ends.
With ``test_mode`` at 1 the synchronisers are bypassed and the ports drive
the resets directly.

The minimum assertion of either reset is 64 ns (eight ``apb_clk`` cycles).
That covers two ``apb_clk`` cycles of synchronisation and the clearing of
both ends of every handshake.

``s_axis_tready`` is 0 from the assertion of ``core_rst_n``, and
``apb_pready`` from the assertion of ``apb_rst_n``, so no port takes a
transfer while the logic behind it is in reset.

The table below gives what a reset of one domain alone does.

=============================  ================================================================================
Reset                          Effect
=============================  ================================================================================
``core_rst_n`` alone           Every core register returns to its reset value. Messages, pending entries,
                               histogram counts, events and core counters are lost. ``s_axis_tready`` is 0
                               from the assertion until the init pass and the configuration reload are done.
                               The APB side keeps its register values and reloads them into the core.
                               APB accesses that need the core end at once with ``apb_pslverr`` (section 6.4).
                               A clear in flight ends, since the init pass zeroes every word; a clear written
                               during the reset is kept, ``CTRL`` reads 1, and it runs after the init pass.
``apb_rst_n`` alone            The APB registers return to their reset values. The core keeps its state and
                               traffic, and receives the reset values by a configuration reload once both
                               ends of the handshake are out of reset. An APB transfer in progress does not
                               complete during the reset; a master that holds it has it served as a new
                               transfer after the release. A pending clear is dropped, and a clear in flight
                               stops: the words it has cleared read 0 and the rest keep their counts, and
                               ``CTRL`` reads 0. A ``HIST_SELECT`` write whose word the core has already
                               read and cleared loses those counts; served again, it reads the counts made
                               since. ``s_axis_tready`` and the core's readiness are not affected.
both                           Both of the above.
=============================  ================================================================================

After the release of ``core_rst_n`` the core runs an init pass. It clears
every pending-table valid bit in every lane and zeroes every histogram word,
in 256 cycles with all banks in parallel. ``s_axis_tready`` rises only when
the init pass of the top and of every lane is done and the configuration
reload has completed.

After the release of either reset the APB side requests a full configuration
reload (all configuration registers of section 6) as soon as both ends of the
configuration handshake are out of reset. The core uses its reset values
until the reload lands.

2. Ports of ``dle_top``
=======================

2.1 Stream input
----------------

The stream input is AXI4-Stream. ``s_axis_tready`` is driven by a register
and gated by the synchronised core reset, so it falls at the assertion of
``core_rst_n`` (section 1.2).
A transfer takes place in a cycle with ``s_axis_tvalid`` and
``s_axis_tready`` both 1.

=====================  =====  ===  ===========================================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ===========================================================
s_axis_tdata           256    in   Message bytes, byte 0 in bits 7:0
s_axis_tkeep           32     in   Valid bytes. All ones except on the last beat, where it is
                                   contiguous from byte 0 (1 to 32 bytes)
s_axis_tlast           1      in   Last beat of the message
s_axis_tuser           289    in   Flow metadata and first-beat flag (section 2.2)
s_axis_tvalid          1      in   Beat valid
s_axis_tready          1      out  Beat accepted
=====================  =====  ===  ===========================================================

2.2 Flow metadata
-----------------

``s_axis_tuser`` is read on the first beat of a message only.

=============  =====================  ================================================
Bits           Field                  Meaning
=============  =====================  ================================================
288            first                  1 on the first beat of every message, else 0
287:160        src_addr               Source IPv6 address (IPv4 as IPv4-mapped IPv6)
159:32         dst_addr               Destination address
31:16          src_port               UDP source port
15:0           dst_port               UDP destination port
=============  =====================  ================================================

Bits 287:0 are ``{src_addr, dst_addr, src_port, dst_port}``. The first-beat
flag lets the distributor find the start of a message after a core reset
that the sender did not see. Out of reset the distributor discards beats
until it accepts a beat with ``first`` at 1. A beat with ``first`` at 0
that arrives between messages is discarded and counted in ``DISCARDS``. A
beat with ``first`` at 1 inside a message is taken as a continuation beat.

2.3 Time bus
------------

``time_us[31:0]`` is a free-running microsecond count synchronous to
``core_clk``. Only bits 23:0 are used. The stamp of a message is
``time_us[23:0]`` as presented in the cycle in which its first beat is
accepted. All time arithmetic is modulo 2^24.

2.4 Event output
----------------

The event output is AXI4-Stream without ``tlast``. ``m_axis_tvalid`` and
``m_axis_tdata`` are driven by registers. An event that finds the event
queue full is dropped and counted in ``EVENTS_DROPPED``. Histograms and
counters are updated whether or not the event is dropped, so
``m_axis_tready`` never stalls the lanes.

==============  =====  ===  ============================================
Port            Width  Dir  Meaning
==============  =====  ===  ============================================
m_axis_tdata    128    out  Event (section 4.2)
m_axis_tvalid   1      out  Event valid
m_axis_tready   1      in   Event accepted
==============  =====  ===  ============================================

2.5 APB, test and clocks
------------------------

===============  =====  ===  ====================================================
Port             Width  Dir  Meaning
===============  =====  ===  ====================================================
core_clk         1      in   Core clock
core_rst_n       1      in   Core reset, active low, asynchronous
apb_clk          1      in   APB clock
apb_rst_n        1      in   APB reset, active low, asynchronous
apb_psel         1      in   APB3 select
apb_penable      1      in   APB3 enable
apb_pwrite       1      in   APB3 write
apb_paddr        12     in   Byte address; bits 1:0 are ignored
apb_pwdata       32     in   Write data
apb_prdata       32     out  Read data, driven by a register
apb_pready       1      out  Ready, driven by a register gated by the synchronised APB
                             reset (section 1.2)
apb_pslverr      1      out  Error, driven by a register
scan_en          1      in   Scan shift enable; also the clock gates' test enable
test_mode        1      in   Reset synchroniser bypass
scan_in          21     in   Scan chain inputs (section 7)
scan_out         21     out  Scan chain outputs
===============  =====  ===  ====================================================

3. Message processing
=====================

3.1 Steering
------------

The distributor forms two endpoints from the first beat's metadata,
``src = {src_addr, src_port}`` and ``dst = {dst_addr, dst_port}`` (144 bits
each, compared as unsigned numbers). If ``src <= dst`` then ``lo = src``,
``hi = dst`` and the direction bit is 0; otherwise ``lo = dst``, ``hi = src``
and the direction bit is 1. A query and its response therefore give the
same canonical tuple ``canon = {lo, hi}`` (288 bits, ``lo`` in bits
287:144).

With ``t_k = canon[64k+63:64k]`` for k = 0..3 and ``t_4 = canon[287:256]``
zero-extended, the tuple key is::

    key = mix64(t_0 ^ t_1 ^ t_2 ^ t_3 ^ t_4)

and the message goes to lane ``key[63:62]``. ``mix64`` is a sequence of
xorshift steps::

    x = x ^ (x >> 33)
    x = x ^ (x << 13)
    x = x ^ (x >> 7)
    x = x ^ (x << 17)
    x = x ^ (x >> 29)

with every shift taken on 64 bits. The first and last steps bring the high
half down, so that the low bits used for the bucket and the set index
depend on every input bit.

The distributor counts each accepted first beat in ``MESSAGES``, and as a
query (``QUERIES``) or a response (``RESPONSES``) by the QR bit, which is
bit 7 of byte 2 of the first beat.

3.2 Header checks
-----------------

The lane reads the DNS header from the first beat: transaction ID
(bytes 0 and 1), QR (byte 2 bit 7), RCODE (byte 3 bits 3:0) and QDCOUNT
(bytes 4 and 5). The length of a message is the sum of its beats' valid
bytes. The lane stores the first 512 bytes (16 beats); the stored length is
``min(length, 512)``. A header field that lies beyond the message's length
is read from the first beat's bytes as driven, so its value, and the choice
of ``QUERIES`` or ``RESPONSES``, is free.

A message is malformed without a walk if its length is under 13 bytes or
its QDCOUNT is 0.

3.3 Name walk
-------------

The walk follows the first question name from offset 12. It holds the
offset of the next byte to read, the name length ``name_len`` (starting
at 1, for the root label), the hop count and a state. A hop reads one
32-byte word of the stored message (word ``offset / 32``) and takes one
step, as follows. ``b`` is the byte at ``offset``.

=================================  ==========================================================================
Case                               Step
=================================  ==========================================================================
``offset >= stored length``        Malformed (bound).
``b == 0``                         Root label. The walk ends and the message is well formed.
``b[7:6] == 01`` or ``10``         Malformed (reserved label type).
``b[7:6] == 11`` (pointer)         The pointer is ``b`` and the next byte. If ``offset + 1 >= stored length``
                                   the message is malformed (bound). If the next byte lies in the next word
                                   (``offset % 32 == 31``), this hop ends and the next hop reads it. The target
                                   is ``{b[5:0], next}``. It must satisfy ``12 <= target < offset``, where
                                   ``offset`` is that of the pointer's first byte, or the message is malformed.
                                   The walk continues at the target.
``b[7:6] == 00`` (label of ``b``   ``name_len += b + 1``; if ``name_len > 255`` the message is malformed.
bytes)                             If ``offset + b >= stored length`` the message is malformed (bound). The
                                   label's bytes are those at ``offset + 1`` to ``offset + b``. Those in the
                                   current word are hashed in this hop; the rest are hashed one word per hop
                                   in the following hops. The walk continues at ``offset + b + 1``.
=================================  ==========================================================================

A hop that continues a label or the second byte of a pointer counts as a
hop like any other. When a hop would be the 129th, the message is
malformed (hop limit 128). Exactly one of the cases above is taken per hop,
in the order of the table. A hop never takes two labels, even if both lie in
one word.

3.4 Name hash and domain bucket
-------------------------------

Each label byte is lowercased (0x41 to 0x5A become 0x61 to 0x7A). The
label byte at position ``i`` (0 for the byte after the length) contributes
``rotl64({c, 56'b0}, 9 x i)`` where ``c`` is the lowercased byte. Since 9 is
odd, the 64 positions of a label get 64 different rotations, and the first
seven bytes of a label do not overlap. For a label of length ``L``::

    acc     = XOR of the contributions of its L bytes
    label_h = mix64(acc ^ L)

The name hash and the hashes of the last two labels start at 0 and take
each label in order::

    name_h  = mix64(rotl64(name_h, 9) ^ label_h)
    prev_h  = last_h
    last_h  = label_h

At the root label::

    bucket  = mix64(prev_h ^ rotl64(last_h, 32))[9:0]

The hash depends only on the label bytes, so neither word alignment nor
compression pointers change it.

3.5 Signature and sampling
--------------------------

With the transaction ID ``txid`` zero-extended to 64 bits::

    sig       = mix64(mix64(name_h ^ key) ^ txid)
    set       = sig[7:0]
    tag_hash  = sig[20:8]
    sample    = sig[28:21]
    tag       = {txid, tag_hash}                 (29 bits)

A well-formed message is tracked if
``((sample ^ SAMPLE.value) & SAMPLE.mask) == 0``. An untracked message is
dropped without an event or a count beyond ``MESSAGES``, ``QUERIES`` and
``RESPONSES``. Query and response give the same signature, so sampling
keeps or drops both.

3.6 Message order in a lane
---------------------------

A lane hands messages to its pending table, and reports malformed ones, in
the order in which their first beats reached the lane. A message whose walk
ends early waits for older messages. The pending table keeps that order:
an operation that meets an operation on the same set still in flight waits
at the issue stage, and nothing overtakes it.

3.7 Pending table
-----------------

Each lane has a 4-way set-associative pending table of 256 sets, one way
per SRAM bank. An entry is 64 bits.

=======  =========  =================================================
Bits     Field      Meaning
=======  =========  =================================================
63       valid      Entry in use
62:34    tag        ``{txid, tag_hash}``
33:10    stamp      Stamp of the query, microseconds
9:0      bucket     Domain bucket of the query
=======  =========  =================================================

``now`` is the lane's copy of ``time_us[23:0]``. An entry is expired if
``(now - stamp) mod 2^24 > TIMEOUT``. A live entry is valid and not
expired. Ways are searched from way 0 upwards. A tracked message is handled
as follows.

==========================================  ==================================================================
Message and table                           Outcome
==========================================  ==================================================================
Query, a valid way holds its tag            Retransmission: the stamp of that way becomes the query's stamp.
                                            No event.
Query, otherwise, a way is not valid        Insert into the lowest such way. No event.
Query, otherwise, a way is expired          Insert into the lowest such way. The entry it replaces gives a
                                            ``TIMEOUT`` event.
Query, otherwise (four live ways)           No change. ``UNTRACKED`` event for the query.
Response, a live way holds its tag          ``ANSWERED``; that way is invalidated.
Response, an expired way holds its tag      That way is invalidated and gives a ``TIMEOUT`` event; the
                                            response gives an ``UNMATCHED`` event.
Response, no valid way holds its tag        ``UNMATCHED`` event.
==========================================  ==================================================================

Latency is ``(response stamp - query stamp) mod 2^24``.

The scrubber visits sets 0 to 255 in turn, one set in every eight table
cycles, and invalidates every expired way of the set it visits, each with
a ``TIMEOUT`` event. A visit issues only when the lane's result queue has
room for four results. The reserved cycle keeps the sweep at 2,048 cycles
(2.048 us) however busy the table is, while the collector takes the lane's
results as they come; while it holds them back, as when one histogram bank
is offered more than one update every two cycles, visits wait and the
sweep stretches by the same time.

A query's entry is written after its last beat is accepted and after the
older messages of its lane (section 3.6): at most 15 older messages, eight
of them in one walk context at the hop limit, about 2.2 us. With the sweep
at 2,048 cycles, a ``TIMEOUT`` event for an entry therefore leaves no
earlier than ``TIMEOUT`` after its stamp, and no later than the later of
``TIMEOUT + 3 us`` after its stamp and 4.3 us after the acceptance of its
last beat. Whichever of the scrubber and an insertion finds an expired
entry first reports it, once.

3.8 Pending-table envelope
--------------------------

An entry is held for the round trip if answered and for the timeout if
not. With a tracked query rate ``r`` per lane, an answered share ``a``, a
round trip ``T_rtt`` and a timeout ``T_out``, the occupancy is
``N = r x (a x T_rtt + (1 - a) x T_out)``. The table has 1,024 entries in
sets of four; with signatures spread evenly, a set fills before the table
does, so ``N`` must stay under about 390 (1.5 entries a set) for fewer than
5% of queries to go untracked. Each set is a loss system of four ways
offered ``N`` / 256 erlangs: Erlang B gives 5.0% untracked at ``N`` = 390
and 9.5% at ``N`` = 512. ``SAMPLE`` divides ``r`` by 2 per mask bit.

For example, 25,000 tracked queries per second in a lane with a 20 ms round
trip and 2% unanswered at a 5 s timeout give
``N = 25,000 x (0.98 x 0.02 + 0.02 x 5) = 2,990``. Three mask bits
(``r / 8``) bring it to 374. The sample bits are separate from the set index
and the tag, so sampling does not empty sets.

3.9 Histograms and error counters
---------------------------------

The top holds a 256-bit word for each of the 1,024 buckets, in four banks
(bank ``bucket[1:0]``, word ``bucket[9:2]``). A word holds sixteen 16-bit
counters, counter ``n`` in bits ``16n+15:16n``. Counters saturate at 0xFFFF.

=========  ===========================================================
Counter    Counted
=========  ===========================================================
0 to 11    Latency bins of ``ANSWERED`` events
12         ``ANSWERED`` with RCODE 3 (NXDOMAIN)
13         ``ANSWERED`` with RCODE 2 (SERVFAIL)
14         ``ANSWERED`` with any other non-zero RCODE
15         ``TIMEOUT``
=========  ===========================================================

With ``v = latency >> BIN_SHIFT``, the bin is 0 for ``v = 0`` and otherwise
``min(11, bit length of v)``. One ``ANSWERED`` event increments its bin and
at most one error counter of the same word.

An APB window read (section 6.3) reads a word and clears it in one
operation of the bank, so no count is lost between the read and the clear.
The clear engine (``CTRL.clear``) zeroes every word through the same
operations. An update and a window read or clear of the same word take
effect in the order in which the bank serves them.

4. Records
==========

4.1 Result record (lane to top)
-------------------------------

=======  ==========  ==================================================================
Bits     Field       Meaning
=======  ==========  ==================================================================
124:122  kind        0 ``ANSWERED``, 1 ``TIMEOUT``, 2 ``UNTRACKED``, 3 ``UNMATCHED``,
                     4 ``MALFORMED``
121:120  rclass      0 RCODE 0, 1 NXDOMAIN (3), 2 SERVFAIL (2), 3 other non-zero:
                     the class of RCODE for every message with QR = 1, ``MALFORMED``
                     included; 0 for QR = 0 and for ``TIMEOUT``
119:110  bucket      Domain bucket; 0 for ``MALFORMED``
109:86   latency     Microseconds; ``ANSWERED`` only, else 0
85:70    txid        Transaction ID
69:46    stamp       Query stamp for ``ANSWERED`` and ``TIMEOUT``; the message's own
                     stamp otherwise
45:0     key         ``key[45:0]`` of the message; 0 for ``TIMEOUT``
=======  ==========  ==================================================================

For ``UNMATCHED`` the bucket is the response's own. For ``UNTRACKED`` it is
the query's. For ``ANSWERED`` and ``TIMEOUT`` it is the query's, held in the
entry.

4.2 Event
---------

An event is ``{1'b0, kind, lane, record[121:0]}``: bits 127:124 hold the
kind (0 to 4), bits 123:122 the lane, and bits 121:0 are bits 121:0 of the
result record. Events of one lane leave in the order of that lane's
results. Events of different lanes interleave in an order that is free.

5. ``dle_lane`` ports
=====================

Every input is registered at the pin and every output is driven by a
register. ``core_rst_n`` here is synchronous, from a register of the top.

==================  =====  ===  ==============================================================
Port                Width  Dir  Meaning
==================  =====  ===  ==============================================================
core_clk            1      in   Core clock
core_rst_n          1      in   Synchronous reset, active low
scan_en             1      in   Scan shift enable
test_mode           1      in   Test mode
scan_in             4      in   Scan chain inputs
scan_out            4      out  Scan chain outputs
in_valid            1      in   Beat valid (one per credit)
in_data             256    in   Beat bytes
in_bytes            5      in   Valid bytes of a last beat, 0 meaning 32
in_first            1      in   First beat of a message
in_last             1      in   Last beat of a message
in_key              64     in   Tuple key, first beat only
in_dir              1      in   Direction bit, first beat only
in_stamp            24     in   Message stamp, first beat only
in_credit           1      out  One beat slot freed
time_us             24     in   Time, microseconds
cfg_timeout         23     in   ``TIMEOUT``
cfg_sample_mask     8      in   ``SAMPLE.mask``
cfg_sample_value    8      in   ``SAMPLE.value``
res_valid           1      out  Result record valid (one per credit)
res_data            125    out  Result record (section 4.1)
res_credit          1      in   One result slot freed at the top
lane_ready          1      out  Init pass done
==================  =====  ===  ==============================================================

The lane's input queue holds 4 beats, so the top starts with 4 beat credits
a lane. The top's result queue for each lane holds 4 records, so the lane
starts with 4 result credits. Both credit counts return to these values at
reset.

6. Registers
============

6.1 Register map
----------------

Registers are 32 bits wide at word addresses. A read of a write-only bit
returns 0. A write to a read-only register or bit, or to a bit outside the
listed fields, changes nothing and ends without an error outside the cases
of section 6.4. Bits outside the listed fields read 0. An access to an
address not listed ends with ``apb_pslverr``.

=======  ================  ====  ================================================================
Offset   Name              Type  Fields
=======  ================  ====  ================================================================
0x000    ID                RO    0x444C4541
0x004    CTRL              RW    bit 0 ``clear``: write 1 to zero every histogram word; reads
                                 1 until the clear engine has finished. A clear written while
                                 the core is in reset runs after the init pass (section 1.2)
0x008    TIMEOUT           RW    bits 22:0, microseconds; reset 5,000,000
0x00C    BIN_SHIFT         RW    bits 3:0; reset 0
0x010    SAMPLE            RW    bits 7:0 ``mask``, bits 15:8 ``value``; reset 0
0x014    STATUS            RO    bit 0 ``core_ready`` (init pass and reload done), bit 1
                                 ``config_busy`` (a reload or update is in flight)
0x020    SNAPSHOT          WO    Any write copies every counter of 0x040 to 0x06C into the
                                 snapshot; the write completes when the copy is taken
0x040    MESSAGES          RO    Snapshot: first beats accepted
0x044    QUERIES           RO    Snapshot: of those, QR = 0
0x048    RESPONSES         RO    Snapshot: of those, QR = 1
0x04C    ANSWERED          RO    Snapshot: ``ANSWERED`` results
0x050    TIMEOUTS          RO    Snapshot: ``TIMEOUT`` results
0x054    UNTRACKED         RO    Snapshot: ``UNTRACKED`` results
0x058    UNMATCHED         RO    Snapshot: ``UNMATCHED`` results
0x05C    MALFORMED         RO    Snapshot: ``MALFORMED`` results
0x060    EVENTS_SENT       RO    Snapshot: events accepted on ``m_axis``
0x064    EVENTS_DROPPED    RO    Snapshot: events dropped with the queue full
0x068    STALL_CYCLES      RO    Snapshot: cycles with ``s_axis_tvalid`` at 1 and
                                 ``s_axis_tready`` at 0 while the core is ready (init
                                 pass and reload done)
0x06C    DISCARDS          RO    Snapshot: beats discarded outside a message
0x100    HIST_SELECT       WO    bits 9:0 bucket: read that bucket's word into HIST_DATA and
                                 clear it; the write completes when the word is taken
0x120    HIST_DATA0..7     RO    Window word, ``HIST_DATAk`` = bits ``32k+31:32k``; at
         (0x120 to 0x13C)        0x120 + 4k
=======  ================  ====  ================================================================

Core counters are 32 bits and wrap. They reset with ``core_rst_n``.

6.2 Configuration transfer
--------------------------

``TIMEOUT``, ``BIN_SHIFT`` and ``SAMPLE`` live in the APB domain. A write
completes at once and starts a transfer of all three to the core, by a
request and acknowledge handshake with the data held. A write during a
transfer is taken by a further transfer when the first ends. The core
applies a transfer to every lane at once. Messages already in a lane may
be handled with either the old or the new values.

6.3 Accesses that wait for the core
-----------------------------------

A write to ``SNAPSHOT`` or ``HIST_SELECT`` holds ``apb_pready`` at 0 until
the core has taken the snapshot or the window word. The histogram bank
serves an APB window read or a clear-engine operation within 8 core cycles
of the request, ahead of updates. The longest wait for either write is
under 1 us, or under 2 us right after the init pass.

6.4 Errors
----------

``apb_pslverr`` is 1 in the completing cycle of an access to an unlisted
address, and of any access to 0x020 to 0x13C while ``STATUS.core_ready``
reads 0: while the core is in reset, its init pass or the configuration
reload after them, and for up to 4 ``apb_clk`` cycles after the release of
``apb_rst_n``. Such an access completes in its first access cycle and
changes nothing. Writes to ``CTRL``, ``TIMEOUT``, ``BIN_SHIFT`` and
``SAMPLE`` never end with an error: they are kept in the APB domain and
reach the core once it is out of reset.

7. Scan
=======

Full scan uses muxed-D scan flip-flops whose chains invert. The chains are
one clock domain each.

==========  ==================================================
Chains      Domain
==========  ==================================================
0 to 15     ``u_laneL`` chain ``k`` at top chain ``4L + k``
16 to 19    Top ``core_clk`` registers
20          Top ``apb_clk`` registers
==========  ==================================================
