..
   ============================================================================
   top.rst : the top level dle_top
   ============================================================================

2.1 Top level ``dle_top``
-------------------------

The top takes the stream, steers each message to a lane, collects the
lanes' results into the histogram banks, the counters and the event
output, and holds the APB registers. Its ports and behaviour are those of
sections 1 to 7 of the Sitarel-DLE interface specification. It runs on
``core_clk`` except the APB slave and the APB ends of the crossings, which
run on ``apb_clk``.

Every top input is registered within a few cells of its pin and every
output is driven by a register. Three inputs pass one or two gates before
their register: ``s_axis_tvalid`` is ANDed with the ready register into the
write enables of the input skid, ``m_axis_tready`` enables the event output
register and the queue's read, and the APB inputs pass the address decode
of the 8 ns APB cycle. ``scan_en``, ``test_mode`` and ``scan_in`` are test
controls and are not registered.

2.1.1 Units
~~~~~~~~~~~

The table below lists the units, one module a file in ``rtl/top`` and
``rtl/common``.

=================  ===========================================================================
Unit               Function
=================  ===========================================================================
dle_top            Instances, reset synchronisers, one reset register per lane
dle_dist           Input skid, message framing, endpoint compare, tuple key, credits, beat register
dle_tbus           Time register and one time register per lane
dle_coll           Result queue of 4 records per lane, round-robin pick, result register
dle_hist           Init pass, service slots, window read, clear engine, update decode
dle_hist_bank      One ``fakeram7_256x256`` bank and its read-modify-write (four instances)
dle_evt            Event register, event queue of 8, ``m_axis`` output register
dle_stats          Twelve 32-bit core counters and their snapshot
dle_config         Core configuration registers, reload flag, ``core_ready``
dle_regs           APB3 slave, register map, held data of the crossings (``apb_clk``)
dle_cdc_handshake  Toggle request and acknowledge of one crossing (four instances)
dle_sync           Two-stage synchroniser of one bit
dle_reset_sync     Two-stage reset synchroniser with ``test_mode`` bypass
dle_sram_256x256   Wrapper of ``fakeram7_256x256``
=================  ===========================================================================

Widths, record fields, result kinds and ``mix64`` are in ``dle_top_pkg``.
SVA assertions check the credit bounds, the result queues, one operation
per bank in flight and the free bank at each service slot. Synthesis
removes them (yosys ``chformal -remove``).

2.1.2 Distributor
~~~~~~~~~~~~~~~~~

``s_axis_tready`` is a register gated by the synchronised core reset, so
it is 0 from the assertion of ``core_rst_n``. A two-entry skid (main and skid entries)
holds each accepted beat with its ``tkeep``, ``tlast``, ``tuser`` and
``time_us[23:0]`` of the acceptance cycle, which becomes the stamp of a
first beat. The skid entries are the pin registers of the stream and of
the stamp. The ready register falls when the skid entry fills, which
happens only when the head waits for a lane credit, and while
``core_ready`` is 0.

The table below gives the pipeline of a beat accepted in cycle 0.

=====  =============  ===============================================================================
Cycle  Register       Logic in the cycle
=====  =============  ===============================================================================
0      Pins           ``s_axis_tvalid`` and ``s_axis_tready``: the beat enters the main or skid entry
1      Main entry     First-beat flag and discard; 144-bit endpoint compare; fold of the canonical
                      tuple in both orders; byte count of ``tkeep``
2      Stage 1        Fold chosen by the direction bit; ``mix64`` gives the key
3      Stage 2        Lane: ``key[63:62]`` for a first beat, else the lane of its message; credit check
4      Beat register  Drives ``in_data``, ``in_bytes``, ``in_first``, ``in_last``, ``in_key``, ``in_dir``
                      and ``in_stamp`` of all four lanes, and ``in_valid`` of one
=====  =============  ===============================================================================

The compare and the fold run side by side in cycle 1; ``mix64``, five
XOR levels behind one 2:1 multiplexer, runs alone in cycle 2. Folding both
orders avoids a 288-bit canonical tuple register. A beat in stage 2 whose
lane has no credit holds stages 2 and 1 and the main entry; every stage
moves one beat a cycle otherwise.

The framing state ``in_message`` is 0 out of reset. A head beat with
``first`` at 0 while it is 0 is discarded and counted in ``DISCARDS``; a
beat with ``first`` at 1 while it is 1 is a continuation beat. ``MESSAGES``,
``QUERIES`` and ``RESPONSES`` count first beats as they leave stage 2.

Each lane has a credit counter of 3 bits, 4 at reset, decremented when a
beat is sent to it and incremented by the registered ``in_credit``. The
parameter ``BRANCH_STAGES`` (0 or 1, default 0) adds a register stage per
branch between the beat register and the lane pins.

2.1.3 Time bus
~~~~~~~~~~~~~~

``tbus`` registers ``time_us[23:0]`` and drives each lane's ``time_us``
through one more register per lane. Bits 31:24 are not used.

2.1.4 Collector
~~~~~~~~~~~~~~~

Each lane has a result queue of 4 records whose entries are written
straight from ``res_data``; they are the top-end registers of the result
path. The lane starts with 4 result credits, and ``res_credit`` pulses
from a register once for each record that leaves the queue. A round-robin
pick, starting after the lane served last, loads the result register when
it is empty or accepted. The result register feeds ``hist``, ``evt`` and
``stats`` at once: it is taken in the cycle that ``hist`` accepts it. A
result that counts in the histogram (``ANSWERED``, ``TIMEOUT``) waits while
its bank is busy or reserved for a service slot; other results never wait.

2.1.5 Histogram banks
~~~~~~~~~~~~~~~~~~~~~

The four banks hold bucket ``b`` at bank ``b[1:0]``, word ``b[9:2]``. Each
bank runs a two-cycle read-modify-write. The table below gives one
operation issued in cycle 0.

=====  ======  ============================================================================
Cycle  Stage   Bank
=====  ======  ============================================================================
0      Issue   Result register decoded: bank, word, one-hot increments (bin and error)
1      Read    Read-stage register drives ``addr_in``; ``ce_in`` 1, ``we_in`` 0
2      Write   ``rd_out`` holds the word; saturating increments give ``wd_in``; ``ce_in`` and
               ``we_in`` 1. A window read captures ``rd_out`` and writes 0
3      Read    Earliest read of the next operation on the bank (issued in cycle 2)
=====  ======  ============================================================================

A bank issues no operation while one is in its read stage, so it never
reads while its own write is pending. Every read therefore sees the last
write, and the same-bucket bypass of the Sitarel-DLE architecture
(section 3) is not needed. A bank takes one operation every two cycles;
four banks take up to two results a cycle against one result a cycle from
the collector.

The bin is computed from the bit length of the latency minus
``BIN_SHIFT``, clamped to 0 and 11, which equals the bit length of
``latency >> BIN_SHIFT``. The increment logic sits at the bank pins: a
16-bit increment, a compare with 0xFFFF and a multiplexer for each of the
sixteen counters.

Window reads (``HIST_SELECT``) and the clear engine use the same
operation with a write of 0. A three-bit phase counts core cycles. In
phase 7 the pending service operation is armed and updates to its banks
are held, so those banks are free in phase 0, when it issues. A window
read takes the slot ahead of the clear engine, and the clear engine
clears one word of all four banks in each slot it gets. A service request
therefore issues at most 8 cycles after it is seen, and the collector
stalls only for results to the reserved banks. A full clear takes 256
slots, 2,048 cycles. The clear engine stops when the core end of its
handshake enters reset, with either reset: the words already cleared
stay 0 and the rest keep their counts. A later clear runs a full pass of
its own.

After the release of the core reset the init pass writes 0 to words 0 to
255 of all banks in parallel, one word a cycle, 256 cycles. Results,
window reads and the clear engine wait for it.

2.1.6 Events
~~~~~~~~~~~~

Each result taken from the collector becomes the event ``{1'b0, kind,
lane, record[121:0]}`` in an event register, then enters a queue of 8
entries. A full queue drops the event and counts it in
``EVENTS_DROPPED``; the check does not wait for an entry that leaves in
the same cycle. The ``m_axis`` output register loads from the queue when it
is empty or accepted, so up to nine events wait for ``m_axis_tready``. Its
data register loads then whether or not the queue holds an entry, so that
its enable comes from ``m_axis_tready`` and ``m_axis_tvalid`` alone, both
at the port; ``m_axis_tdata`` changes only while ``m_axis_tvalid`` is 0 or
the event is taken.

2.1.7 Counters
~~~~~~~~~~~~~~

``stats`` holds the twelve counters of 0x040 to 0x06C, 32 bits each,
wrapping, reset by the core reset. Each event is first decoded into an
increment register, so a counter is one cycle behind its event. A
snapshot request copies all twelve counters in the cycle it is seen.
``STALL_CYCLES`` counts cycles with ``s_axis_tvalid`` at 1 and
``s_axis_tready`` at 0 while ``core_ready`` is 1.

2.1.8 Registers and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``regs`` is an APB3 slave on ``apb_clk``. It decides an access in its first
cycle with ``apb_psel`` at 1: an error, a one-cycle access (``apb_pready``
1 in the first access cycle), or a wait on the core for ``SNAPSHOT`` and
``HIST_SELECT`` writes. A transfer seen in its access phase without its
setup phase, as after an APB reset, is served as a new transfer rather than
left to hang. ``apb_prdata`` and ``apb_pslverr`` are registers.
``apb_pready`` is a register gated by the synchronised APB reset, so it is
0 from the assertion of ``apb_rst_n``: the master holds a transfer that
the reset cut short, and the slave serves it after the release.

Configuration, snapshot, window read and clear each cross by a
``dle_cdc_handshake``: the APB end toggles a request, the core end sees it
through a ``dle_sync`` and keeps the request up until the core reports it
done, then toggles an acknowledge that returns through a ``dle_sync``. Data
that crosses is held on its source side from the request to the
acknowledge. The table below lists every crossing.

===============================  ===========  ======  ===============================  ==================================
Signal                           Direction    Scheme  Synchroniser                     Qualifier
===============================  ===========  ======  ===============================  ==================================
``core_rst_n``                   core to APB  Reset   ``u_core_reset_in_apb_sync``     None; resets the APB ends
``apb_rst_n``                    APB to core  Reset   ``u_apb_reset_in_core_sync``     None; resets the core ends
``core_ready``                   core to APB  Level   ``u_regs.u_core_ready_sync``     None; ``STATUS``, access errors
Configuration request            APB to core  Toggle  ``u_config_handshake``           None
Configuration acknowledge        core to APB  Toggle  ``u_config_handshake``           None
``config_data`` (43 bits)        APB to core  Held    None                             Configuration request seen
Snapshot request                 APB to core  Toggle  ``u_snapshot_handshake``         Qualifies its data
Snapshot acknowledge             core to APB  Toggle  ``u_snapshot_handshake``         Qualifies its data
``snapshot`` (12 x 32 bits)      core to APB  Held    None                             Snapshot acknowledge seen
Window request                   APB to core  Toggle  ``u_window_handshake``           None
Window acknowledge               core to APB  Toggle  ``u_window_handshake``           None
``window_bucket`` (10 bits)      APB to core  Held    None                             Window request seen
``window_word`` (256 bits)       core to APB  Held    None                             Window acknowledge seen
Clear request                    APB to core  Toggle  ``u_clear_handshake``            None
Clear acknowledge                core to APB  Toggle  ``u_clear_handshake``            None
===============================  ===========  ======  ===============================  ==================================

Each toggle passes the ``dle_sync`` inside its handshake instance
(``u_request_sync`` in the core domain, ``u_acknowledge_sync`` in the APB
domain).

The snapshot and the window word change only between a request and its
acknowledge, while the APB transfer that made the request waits, so an
APB read never samples them while they change. The one exception is the
core reset, which clears them at once: a read in the two or three APB
cycles before ``core_ready`` falls in the APB domain may return a mixture
of old values and 0. Timing treats the held-data paths as crossings, not
as single-cycle paths.

A configuration write completes at once and marks a transfer pending. A
transfer starts when none is in flight and carries all three registers. A
write during a transfer leaves a further transfer pending. ``CTRL.clear``
works the same way: a write of 1 during a clear leaves a further clear
pending, and ``CTRL`` reads 1 while either is pending or in flight. A
clear pending while the ends of its handshake are in reset waits for
them: a clear written while the core is in reset is kept, ``CTRL`` reads
1, and the core runs it after its init pass. An APB reset drops a
pending clear.
``STATUS.config_busy`` is 1 while a transfer is pending or in flight.

An access to 0x020 to 0x13C while ``core_ready`` is 0 in the APB domain
ends in its first cycle with ``apb_pslverr``. A ``SNAPSHOT`` or
``HIST_SELECT`` write that is waiting when the core enters reset ends with
``apb_pslverr`` when the APB domain sees the reset, or normally if the
acknowledge arrived first. The wait for a ``SNAPSHOT`` is about 4 APB cycles;
a ``HIST_SELECT`` adds at most 10 core cycles for the slot and the
read-modify-write.

2.1.9 Resets
~~~~~~~~~~~~

``core_rst_n`` and ``apb_rst_n`` each pass a ``dle_reset_sync`` in each
domain, two registers with an asynchronous reset and a ``test_mode``
bypass: ``u_core_reset_sync`` and ``u_apb_reset_sync`` in their own
domains, ``u_core_reset_in_apb_sync`` and ``u_apb_reset_in_core_sync`` in
the other. These eight registers are the only ones with an asynchronous
reset; every other register resets synchronously or has no reset (data
registers). The ends of the four handshakes reset from either reset: the
APB ends from ``u_apb_reset_sync`` and ``u_core_reset_in_apb_sync``, the
core ends from ``u_core_reset_sync`` and ``u_apb_reset_in_core_sync``.
Each port's assertion therefore reaches both ends at once, so neither end
sees the other's toggle move before its own reset holds it. On release
the core ends leave reset first, at most two core cycles after the later
port, and the APB ends at least 8 ns after it, so a toggle moves only
when both ends are out of reset. The configuration registers of each
side reset only with their own domain.

The pending configuration transfer is set by the reset of the APB ends.
After the release of either reset, the APB side therefore requests a full
reload as soon as both ends are out of reset. The core uses the reset
values until the reload lands; ``core_ready`` rises when the init pass,
the init passes of all four lanes (``lane_ready``) and a reload are done.

Each lane takes ``core_rst_n`` from its own top register, driven by the
synchronised core reset.

2.1.10 Scan
~~~~~~~~~~~

Lane ``L`` chain ``k`` connects to ``scan_in[4L + k]`` and
``scan_out[4L + k]``. ``scan_out[20:16]`` are tied to 0 until the flow
stitches the top chains: 16 to 19 for the top's ``core_clk`` registers and 20
for its ``apb_clk`` registers. The lanes take ``scan_en`` and ``test_mode``
from the ports.

2.1.11 Size
~~~~~~~~~~~

The top holds the four ``fakeram7_256x256`` banks. The table below gives
the generic cells and flip-flops of each unit from a yosys run
(``read_slang --keep-hierarchy``, ``synth -top dle_top``, lanes and SRAMs as
black boxes).

===================  ======  ==========
Unit                 Cells   Flip-flops
===================  ======  ==========
dle_dist             4,491   2,357
dle_tbus             48      48
dle_coll             6,180   2,162
dle_hist             2,369   296
dle_hist_bank x 4    5,384   208
dle_evt              2,218   1,284
dle_stats            1,546   780
dle_config           54      49
dle_regs             1,837   136
Handshakes, syncs    50      26
Reset logic          20      9
SRAM macros          4       0 
Total                24,201  7,355
===================  ======  ==========

The flattened run (``synth -top dle_top -flatten``) gives 24,172 cells
besides the eight black boxes, with the same 7,355 flip-flops. Yosys
merges equal registers: the four lane copies of the time (96 flip-flops
written, 24 counted) and the four lane reset registers (4 written, 1
counted). The flow keeps them apart, since each is placed near its lane.

The result queues (2,000 flip-flops), the input skid (1,204) and the event
queue (1,024) follow from the credits and queue depths of the interface.
The top's own logic is therefore about half again the 16,000 cells that
the Sitarel-DLE architecture (section 3) estimates; mapped cell counts come
from the flow.
