..
   ============================================================================
   testplan.rst : bench runs and the case file format
   ============================================================================

#######################
Sitarel-DLE test plan
#######################

The bench of ``dle_top`` is self-checking and reads its stimulus and its
expected results from case files that the reference model writes. The
model's generator is committed beside the model, and the case files are
committed in ``tests/cases/<run>/`` with a line that names the generator.
The bench tests the four lanes where they stand.

1. Runs
=======

Each run is one plusargs entry of the bench (``+test=<run>``). All runs
together stay under 40 seconds of simulation.

=============  ===============================================================================
Run            Content
=============  ===============================================================================
workload       Eight-hop queries and their responses on 512 random five-tuples, spread over the
               lanes by the steering hash, runs of messages to one lane included. Prints
               ``FIGURE msgs_per_cycle``, measured after warm-up over the figure window.
               Histograms and counters checked.
pointers       Compression pointers (legal ones, chains of them, a pointer split across a word
               boundary) and every malformed case of the name walk: bound, reserved label type,
               pointer below 12 or not backwards, name over 255 bytes, hop limit, short message,
               QDCOUNT 0, labels that cross word boundaries, messages over 512 bytes.
timeouts       Timeouts by the scrubber and by insertion into an expired way, a full table
               beyond the envelope (untracked queries, no live entry lost, no transaction
               counted twice), and a root-name flood during which timeouts are still reported.
collisions     Queries and responses that collide on one set, retransmissions, responses to
               expired entries, scrubber and message on one set, and a response that follows
               its query within a few beats while another context walks a long name. Then
               the pending-table issue checks of section 1.1.
hotbucket      A flood into one bucket with APB window reads during traffic. The counts read
               plus the counts left equal the model's totals. The APB wait stays bounded.
apb            Every register, reset values, read-only and unlisted addresses, configuration
               transfers back to back, snapshot reads.
backpressure   ``m_axis_tready`` patterns that fill the event queue. Events received plus
               ``EVENTS_DROPPED`` equal the expected events; histograms and counters exact.
reset_core     ``core_rst_n`` alone in mid-traffic and in mid-message, at minimum length; the
               rest of the interrupted message is discarded; an access in the first cycle after
               the release; a reset in each cycle of a configuration transfer.
reset_apb      ``apb_rst_n`` alone in mid-traffic and in mid-transfer; the configuration reload
               brings the core to the reset values; an APB access in the first cycle after it.
reset_both     Both resets at minimum length, together and overlapping, from a random state.
reset_edges    Each reset at the edge of a crossing's handshake and of a port transfer, and
               ``CTRL.clear`` across both resets: the reset edge checks of section 1.2, with
               no case file.
=============  ===============================================================================

1.1 Pending-table issue checks
------------------------------

The bench runs these checks itself after the collisions run has passed,
with no case file. They load lane 0, the lane that the lane's sign-off
tests. The bench fills two sets of the lane with four live entries each,
so that a query with a fifth tag gives ``UNTRACKED`` and writes nothing.
It then sends 16 such queries on the first set and 48 pairs of a message
between and a query on that set, all one-beat messages with the root name,
and times the ``UNTRACKED`` events of the 48 queries at ``m_axis``. Every
event must come from lane 0 with the bench's tuple key, and the counts must
be exact.

==========================  =====================================  ==========================================================
Check                       Message between                        Limit
==========================  =====================================  ==========================================================
Malformed message between   Query with QDCOUNT 0: malformed        Queries on one set at most 4.5 cycles apart on average:
                            without a walk, it holds no set        4 cycles for one set (design specification 2.2.6), one
                            (design specification 2.2.5)           cycle in 8 for the scrubber (interface specification 3.7)
Query on another set        ``UNTRACKED`` query on the second      The same
between                     set: it does not write the banks
                            (interface specification 3.7)
==========================  =====================================  ==========================================================

The first check fails when a malformed message holds the operations on
the set that its slot held last; the second, when an operation that does
not write the banks holds operations on other sets from the write stage.

1.2 Reset edge checks
---------------------

The run ``reset_edges`` has no case file. Its checks drive the ports and
read the results through the registers and at ``m_axis``. Each check
starts from both resets at the minimum length of 64 ns, the init pass and
the reload, so that a failed check does not hide the next: each failed
check prints its own ``BENCH FAIL`` line, and the run then ends without
``BENCH PASS``. The traffic is pairs of a query and its NXDOMAIN response,
with the time standing still, so that each pair adds one count to latency
bin 0 and one to counter 12 of its bucket: 6 counts for 3 pairs. The bench
computes the bucket of each name (interface specification 3.4): the root
name falls in bucket 0, the near bucket lies in word 8 or below and the far
bucket in word 240 or above. A clear pass takes the words from 0 up, one a
slot of 8 cycles, so it clears the near bucket's word within 72 cycles and
the far bucket's word last.

=====================  ====================================================  ========================================================
Check                  Case                                                  Pass
=====================  ====================================================  ========================================================
handshake window       Clear, window and snapshot request toggles at 1 (one  After the reload both buckets read their 6 counts, and
                       ``CTRL.clear`` run to its end, one ``HIST_SELECT``,   ``MESSAGES`` reads the last snapshot's value: no clear,
                       one ``SNAPSHOT``); 6 counts in bucket 0 and in the    window read or snapshot follows from the reset
                       near bucket; ``apb_rst_n`` asserted for 64 ns at
                       1/8, 3/8, 5/8 or 7/8 of the time from the last
                       ``core_clk`` edge before an ``apb_clk`` edge to that
                       edge; four rounds, one phase each
clear restart          6 counts in the far bucket; ``CTRL.clear`` written,   ``CTRL`` reads 0 after the reset and the far bucket
                       and ``apb_rst_n`` asserted about 5 ns after the       keeps its 6 counts (interface specification 1.2); after
                       write completes, for 64 ns; 6 counts in bucket 0      the second write ``CTRL`` reads 1 for at least 2,048
                       from 400 core cycles after the release, then          core cycles, and bucket 0 then reads 0
                       ``CTRL.clear`` again
stream reset edge      ``s_axis_tready`` at 1 after edge n; ``core_rst_n``   Edge n+1 takes no beat; the sender keeps it, and after
                       asserted a quarter period after edge n, for 64 ns;    the reset the query and its response give ``ANSWERED``;
                       the first beat of a two-beat query offered on the     ``DISCARDS`` reads 0
                       falling edge after it
apb reset edge         A ``TIMEOUT`` write decided at ``apb_clk`` edge m;    ``apb_pready`` is 0 at every edge of the reset; after
                       ``apb_rst_n`` asserted in the second half of the      the release the slave completes the write without
                       cycle after m, for 64 ns; the master holds the        ``apb_pslverr``, and ``TIMEOUT`` reads the written value
                       transfer
clear in core reset    ``core_rst_n`` held for 400 ns, ``CTRL.clear``        The write ends without ``apb_pslverr`` and ``CTRL``
                       written 150 core cycles into it; 6 counts in the far  reads 1; ``CTRL`` reads 0 no earlier than 2,304 core
                       bucket after the reload                               cycles (init pass and a full clear) after the release,
                                                                             and the far bucket then reads 0
clear at core release  The same, with the setup phase of the write at the    The same
                       first ``apb_clk`` edge after the release
=====================  ====================================================  ========================================================

The handshake window check finds the phase from the clocks as the bench
sees them: it measures the ``apb_clk`` period over one cycle, walks the
``core_clk`` rising edges up to the predicted ``apb_clk`` edge, takes only
an ``apb_clk`` edge at least 0.1 ns from the ``core_clk`` edges around it,
and checks that the first clock edge after the assertion is that
``apb_clk`` edge.

2. Case file format
===================

A run's folder holds ``stim.hex`` and, where the run needs them,
``events.hex`` and ``hist.hex``. All are read with ``$readmemh``. Unused
lines need not be present; the bench stops at the ``END`` command.

2.1 Commands (``stim.hex``)
---------------------------

One command per line, 160 hex digits (640 bits).

==========  =========  ===============================================================
Bits        Field      Meaning
==========  =========  ===============================================================
639:632     op         Command code (table 2.2)
631:616     gap        Core cycles to wait before the command starts
615:592     time       Value of ``time_us[23:0]`` from the start of this command on
                       (``time_us[31:24]`` is 0)
591:578     --         0
577:289     tuser      ``s_axis_tuser`` (BEAT)
288:257     tkeep      ``s_axis_tkeep`` (BEAT)
256         tlast      ``s_axis_tlast`` (BEAT)
255:0       data       ``s_axis_tdata`` (BEAT), or the command's arguments
==========  =========  ===============================================================

The bench drives ``time_us`` from each command's ``time`` field as soon as
the command starts, before its gap. Time never decreases in a case file.

2.2 Command codes
-----------------

Arguments are fields of ``data``.

=====  ===========  ==============================================================================
Code   Name         Action
=====  ===========  ==============================================================================
0x01   BEAT         Offer the beat after the gap and hold it until accepted.
0x02   WAIT         Wait the gap only.
0x03   APB_WRITE    Queue an APB write: address ``data[11:0]``, value ``data[63:32]``, expected
                    ``apb_pslverr`` ``data[64]``. The command stream goes on while the APB
                    process runs it.
0x04   APB_READ     Queue an APB read: address ``data[11:0]``, expected value ``data[63:32]``,
                    compare mask ``data[95:64]``, expected ``apb_pslverr`` ``data[96]``.
0x05   APB_SYNC     Wait until every queued APB access has completed.
0x06   DRAIN        Wait until ``data[31:0]`` events (counted from the run's start or the last
                    ``FORGET``) have been received, then the gap. Fails after 200,000 cycles.
0x07   CORE_RESET   Hold ``core_rst_n`` at 0 for ``data[15:0]`` core cycles, starting
                    ``data[31:16]`` core cycles after the command starts, without waiting for
                    it: later commands run while the reset is held.
0x08   APB_RESET    Hold ``apb_rst_n`` at 0 for ``data[15:0]`` ``apb_clk`` cycles, starting
                    ``data[31:16]`` core cycles after the command starts, without waiting.
0x09   MREADY       Drive ``m_axis_tready`` from the 32-bit pattern ``data[31:0]``, one bit a
                    cycle, bit 0 first, repeating.
0x0A   HIST_READ    Queue window reads of buckets ``data[9:0]`` to ``data[25:16]``: write
                    ``HIST_SELECT``, read ``HIST_DATA0..7``, add each counter into the bench's
                    per-bucket totals.
0x0B   HIST_CHECK   Wait for the APB queue; compare the totals of buckets ``data[9:0]`` to
                    ``data[25:16]`` with ``hist.hex``.
0x0C   DROPS_OK     From here on events may be dropped: at ``END`` every received event must be
                    expected, and the events received plus the ``EVENTS_DROPPED`` value read by
                    the last ``APB_READ`` of 0x064 must equal ``data[31:0]``.
0x0D   FIGURE_ON    Start the throughput window.
0x0E   FIGURE_OFF   End the window and print ``FIGURE msgs_per_cycle <value>``: first beats
                    accepted in the window over the cycles of the window.
0x0F   FORGET       Drop every received and expected event so far: events before this point are
                    not compared (used where a core reset loses messages in flight). Expected
                    events from ``events.hex`` line ``data[31:0]`` on stay expected.
0x10   WAIT_READY   Wait until ``s_axis_tready`` is 1 (at most 2,000 cycles), then the gap.
0xFF   END          Check that the received events equal the expected ones as a multiset and
                    print ``BENCH PASS``, or ``BENCH FAIL`` with the first difference.
=====  ===========  ==============================================================================

2.3 Expected events (``events.hex``)
------------------------------------

One 128-bit event per line (32 hex digits), in the model's order. The bench
compares events as a multiset, since events of different lanes interleave
freely; it also checks that the events of each lane keep the model's order
of that lane, except for ``TIMEOUT`` events, whose time is only bounded.

2.4 Expected histogram (``hist.hex``)
-------------------------------------

1,024 lines of 64 hex digits, line ``n`` being bucket ``n``: the total of
every window read of the run plus what remains, that is every count the
run adds.

3. Rules for case generation
============================

The outcome of every case must not depend on timing inside the block.

- A message whose outcome depends on the age of an entry meets it at least
  8 us before or after the entry expires.
- Time advances by at most 1 us every 200 core cycles, except after a
  ``DRAIN``, when nothing is in flight.
- Before ``END`` and before any ``HIST_CHECK`` or counter check, the case
  drains its events and, where entries are due to expire, waits at least
  6,000 cycles at a time past their expiry.
- A core reset in mid-traffic is followed by ``FORGET``; the counters and
  the histogram are checked only for traffic after it.
