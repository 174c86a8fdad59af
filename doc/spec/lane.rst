..
   ============================================================================
   lane.rst : the lane partition dle_lane
   ============================================================================

2.2 Lane partition ``dle_lane``
-------------------------------

A lane takes the beats of the messages steered to it, walks and hashes
the first question name of each, looks the signature up in its pending
table and sends result records to the top. Its ports and behaviour are
those of sections 3, 4 and 5 of the Sitarel-DLE interface specification.
The parameter ``N_CTX`` (1 or 2, default 2) sets the number of walk
contexts; the top never overrides it.

Every input is registered at the pin and every output is driven by a
register, except ``scan_out``, which is tied to 0 until the flow stitches
the chains. ``scan_en``, ``test_mode``, ``scan_in`` and ``in_dir`` are not
used by the logic. ``core_rst_n`` is a synchronous reset; registers of the
data path have no reset.

2.2.1 Units
~~~~~~~~~~~

The table below lists the units, one module a file in ``rtl/lane``.

============  ============================================================================
Unit          Function
============  ============================================================================
dle_ingress   Pin registers of the beat, input queue of 4 beats, header decode, loader
dle_buf       Two message buffers and the sharing of their ports
dle_walk      Name walk of one context (one instance a context)
dle_hash      Name hash and signature of one context (one instance a context)
dle_order     Slots, finished-message records, lane order, exit register
dle_ptab      Pending table: four banks, issue, decide and write stages, init pass
dle_scrub     Scrub request, one table cycle in eight
dle_result    Result queue of 8 records and the credit output to the top
============  ============================================================================

The constants, record formats and hash functions are in
``dle_lane_pkg``.

2.2.2 Ingress and buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

The input queue holds 4 beats, which matches the 4 beat credits of the
top. ``in_credit`` pulses once for each beat that leaves the queue.

A first beat leaves the queue only when a slot is free. It takes a slot
of the context with fewer occupied slots, context 0 on a tie, and pushes
the context number into the order FIFO. The ingress decodes the
transaction ID, QR, RCODE class and QDCOUNT from it. Beat ``k`` of a
message is written to word ``slot x 16 + k`` of the buffer; beats past the
16th are not stored, but their bytes still count in the length. The last
beat sets the slot's walk bound: the stored length, or 0 when QDCOUNT is
0, so that the first hop of such a message ends it as malformed. A length
under 13 bytes gives the same end through the bound.

Each context owns one ``fakeram7_64x256`` of four slots. With
``N_CTX`` = 1 the one context owns the eight slots of both buffers. Slot
``s`` lies in buffer ``s[2]``. A loader write wins the buffer port; a walk
that wanted the port in that cycle issues its read in the next cycle.
With ``N_CTX`` = 1 a write to either buffer holds the walk.

2.2.3 Name walk
~~~~~~~~~~~~~~~

A hop is two cycles. In cycle A the buffer word is read into a 256-bit
read register. In cycle B the byte at the offset is selected, decoded as
root, label, pointer or reserved type, checked, and the next word address
goes back to the buffer. Each hop takes exactly one step of the table of
interface section 3.3.

The walk holds one of three modes:

- ``HEAD``: the byte at the offset is a length byte or the first byte of a
  pointer.
- ``LABEL``: the hop continues a label that crossed into this word.
- ``POINTER``: the hop reads the second byte of a pointer whose first byte
  was the last byte of the previous word.

Cycle A also computes the values that cycle B compares against, so that
cycle B holds only the byte select, the decode and the compares:

- the one-hot byte lane of the offset and of the offset plus 1;
- the bound failure of the offset and of the offset plus 1;
- the bytes left before the bound and before a name length of 255, each
  saturated to 6 bits;
- the bytes left in the word, the next word number and the limit of a
  pointer target;
- whether this hop is the 128th;
- for ``LABEL``, whether the label ends in this word and the next word.

The next word address needs no adder in cycle B. A label that ends in the
word leads to the same word or the next one, a label that crosses leads to
the next one, and a pointer gives its target's word directly.

When the walk ends (root, malformed, or hop 128 without the root), cycle B
issues the read of word 0 of the next loaded slot, so a new walk costs no
cycle. The table below gives the cycles of two hops and a turnover.

=======  =========  ==============================================  ===================================
Cycle    Phase      Buffer port                                     Registers loaded at the edge
=======  =========  ==============================================  ===================================
0        B or idle  Address of word ``n``, read enabled             Walk state (offset, mode, counts)
1        A          Word ``n`` at the SRAM output                   Read register, values for cycle B
2        B          Address of the next word                        Walk state; hop item for the hash
3        A          Next word at the SRAM output                    Read register, values for cycle B
4        B, end     Address of word 0 of the next slot              State of the new walk
5        A          First word of the next slot                     Read register
=======  =========  ==============================================  ===================================

An eight-hop message of two beats holds its context for 16 cycles of hops
and at most 2 cycles in which the loader writes its buffer, 18 in all.
Two contexts give 0.11 messages per cycle per lane.

2.2.4 Name hash and signature
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hash of a context runs beside its walk, off the hop loop. For each hop
that carries label bytes or the root, the walk hands over the first and
last byte lane, the position of the first byte in its label, the label
length and the flags for label start, label end, name start and name end.
The hash reads the word from the walk's read register in the next cycle,
before the next read overwrites it.

The table below gives the stages after cycle B of a hop.

=======  ===================================================================================
Cycle    Stage
=======  ===================================================================================
B + 1    Chunk: XOR over the lanes of ``rotl64({lowercase(byte), 56'b0}, 9 x lane)``
B + 2    Accumulate: rotate the chunk by ``9 x (position - first lane)``, XOR into the label
B + 3    Label hash: ``mix64(acc ^ L)``
B + 4    Name hash and last two labels; at the root, ``mix64(name_h ^ key)`` and the bucket
B + 5    Signature ``mix64(... ^ txid)``: set, tag hash, sample bits, sampling decision
B + 6    The slot's record is complete
=======  ===================================================================================

The chunk stage places byte ``j`` of the word at rotation ``9j``, so one
64-bit rotator per context moves the chunk to the label position. This
equals the sum of interface section 3.4, whatever the alignment.

2.2.5 Message order
~~~~~~~~~~~~~~~~~~~

A slot keeps its record after its walk: header fields, stamp, key, walk
bound, malformed flag, bucket, set, tag hash and sampling decision. The
order FIFO (8 entries, one per slot) holds the context of every message in
arrival order. Within a context, slots are allocated, walked and freed in
the same order, so the head of the lane is the oldest occupied slot of the
context at the head of the FIFO.

The head record leaves only when it is complete:

- a malformed record goes to the pending table as a ``MALFORMED``
  operation, which passes the table without reading it;
- a tracked record goes to the pending table as a query or a response;
- a sampled-out record is dropped.

Its slot is freed when it leaves. A walk that ends early waits in its slot
while its context walks the next one. Because malformed results pass the
table's pipeline too, all results of a lane leave in arrival order, with
the ``TIMEOUT`` results of an operation before its own result.

2.2.6 Pending table
~~~~~~~~~~~~~~~~~~~

The table has four ``fakeram_256x64`` banks, one per way, addressed by the
set. The table below gives the cycles of one operation.

=======  =========  =====================================================================================
Cycle    Stage      Action
=======  =========  =====================================================================================
0        Issue      Scrub request or exit record chosen; the four banks read the set
1        Read       The four entries at the SRAM outputs
2        Decide     Read register: tag compares (29 bits x 4), expiry, lowest way, latency, outcome
3        Write      Write register drives the banks, each with its own write enable; results queued
4        Issue      The earliest cycle in which an operation on the same set may issue
=======  =========  =====================================================================================

The issue stage holds an operation while the read, decide or write stage
holds an operation on the same set, while the write stage uses the banks,
and until the result queue has room for its worst case: 4 results for a
scrub, 2 for a response, 1 for a query or a malformed message. Room is the
free queue entries less those reserved by operations in flight. Nothing
overtakes a held operation, so the lane order of section 2.2.5 holds at
the table. An assertion in ``dle_ptab`` checks that no two stages hold
the same set.

An entry is live if its stamp lies in the window ``[now - TIMEOUT, now]``
modulo 2^24. The window's ends and its wrap flag are registered, so the
decide stage compares each stamp with two values and needs no subtractor
in series with the compare. The window lags ``time_us`` by two cycles.

A scrub request rises every 8 cycles after the init pass and wins the next
issue slot. It visits sets 0 to 255 in turn and invalidates every expired
way of its set, each with a ``TIMEOUT`` result.

After reset the init pass writes 0 to every set of every bank, 256 cycles
with the four banks in parallel. ``lane_ready`` rises when it ends.

2.2.7 Results
~~~~~~~~~~~~~

The result queue holds 8 records. It takes up to four records in one
cycle from the table's write stage: the ``TIMEOUT`` results by way, then
the operation's own result. It sends one record a cycle while it holds a
credit; the lane starts with 4 credits, and ``res_credit`` returns one.

2.2.8 Timing plan of the hop loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hop loop runs in cycle B from the read register to the buffer's
address pins, against the 840 ps of section 5.1. The path is the byte
select (one-hot lanes from cycle A), the pointer target compare, the
failure and end terms, and the address select. After the walk address,
``dle_buf`` selects between the loader and the walk; the loader's write
enable comes from registers of the ingress, so it is ready early.

The first synthesis (yosys with ASAP7 LVT cells, timed by OpenSTA at SS
with no wires and no buffering) gives 12 cells and 458 ps on this path,
of which 105 ps are the last cell driving the 5 fF address pin. The decide
stage of the table gives 13 cells and 871 ps, of which three unbuffered
nets of fanout 16 to 24 take 486 ps. Placement must keep each buffer, its
read register and its walk logic together.

2.2.9 Size
~~~~~~~~~~

The table below gives the first synthesis of ``dle_lane`` with
``N_CTX`` = 2 (yosys, ASAP7 LVT cells, SRAMs as black boxes).

===============================  ========
Item                             Count
===============================  ========
Cells, flip-flops included       41,247
Flip-flops                       7,388
``fakeram7_64x256``              2
``fakeram_256x64``               4
===============================  ========

The table below gives the flip-flops by unit, each unit synthesised alone.

============  ===========  ========
Unit          Instances    Flops
============  ===========  ========
dle_ingress   1            1,782
dle_walk      2            478 each
dle_hash      2            554 each
dle_order     1            1,372
dle_ptab      1            968
dle_result    1            1,140
dle_scrub     1            12
============  ===========  ========
