..
   ============================================================================
   design_review.rst : review findings and what answers them
   ============================================================================

#########################
Sitarel-DLE design review
#########################

The plan was reviewed twice by reading, against the requirements, before
the RTL was written. Each finding below has a failing case worked through
the plan, a fix that is now in the specification, and the test or run
that answers it. No finding eases a requirement. The state column gives
what has been run so far: "passes" means that every bench run named there
passes on the RTL (all ten runs, Verilator, core period 1.0 ns); "partly"
means that only part of the answer has run; "open" means that nothing has
run yet.

DR-6: the reset runs pass, and the gate-level runs of both levels pass
from three random starts and from all ones, on the synthesised and final
netlists inside the top's bench, in each whole run of the release run
of commit 50ce1f5 (``dle_lane-a0``, ``dle_top-a0``, and both B0
configurations; ``runs/clean_run.rst``, section 8). DR-9: on lane run
H's final layout 522 data pins exceed B0's 70 ps (top run P: 179) and no
endpoint has less than B0's extra 5 ps of hold. In the release run (continued at commit e2c99be),
lane B0 edits 1,050 cells (81 added, 674 resized, 295 moved), 2.37% of
the lane, and the top's B0 662 (1.55%), inside the 3%; both meet timing
with 10 ps of hold uncertainty and B0's 70 ps in their sign-off runs,
which pass. The pin band below the buffer SRAMs is full of port
registers and the input paths' hold chains, so a repeater or a larger
flop finds no free sites (``runs/lane_final.rst``, sections 15 and 18);
the lane's B0 pushes plain data cells along their rows to make them,
which took 114 pins to 2 (sections 19 and 20), and a swap of two delay
cells took the last net under 70 ps (section 21). Flat timing of B0
then missed hold by 1.3 ps at FF on that net's path in lane 3; a delay
cell at the top in front of that lane pin brings it to +8.5 ps
(``runs/top_final.rst``, section 22). The top's B0 edits 663 cells
(1.56%) with it.
Seven kinds of fix before it missed (sections 10 to 18), and A0's repair
to 55 ps at global route cost 27.1 ps of setup (trial, section 12).
DR-10 and DR-15: lane run H's SRAM clock pins arrive 22.3 to 34.5 ps before their
driving registers' mean; top run P's histogram SRAMs 21.6 and 14.3 ps
before (banks 0 and 2) and 2.8 and 1.4 ps after (banks 1 and 3) at SS
(``make clock-report``), against the planned 30 ps; both levels pass
hold and setup in sign-off. DR-11: the top's final DEF carries the L as
a six-point die, and ``make handoff`` wrote its LEF with the L as an
OVERLAP polygon of six corners for both revisions of the release run
(``scripts/lef_outline.py``). DR-13: the locked limits hold the split
(2% lane, 1% top) and sign-off's ``ir`` judges it: 0.434% in the lane
and 0.492% at the top in the release run's A0 (B0: 0.433% and 0.492%).

1. First review
===============

The table below lists the findings of the first review.

=====  ===========================================  ========  ==============================================  ==================================  ==========
Id     Failing case                                 Severity  Fix                                             Answered by                         State
=====  ===========================================  ========  ==============================================  ==================================  ==========
DR-1   At 50 M queries/s a lane holds 50,000        high      A full set keeps its live entries and counts     bench run ``timeouts`` (full        passes
       outstanding queries against 1,024 entries;             the new query as untracked; only expired         table beyond the envelope)
       evicting the oldest loses nearly every pair            entries are reclaimed; sampling on hash bits
       and counts each loss twice                             (interface 3.5, 3.7, 3.8)
DR-2   A window read of 1,024 words takes over      high      Window reads are read-and-clear operations      bench run ``hotbucket``; bench      passes
       131 us; counts between read and clear are              of the bank; the clear engine uses the same     assertion of the bounded APB wait
       lost; a hot bucket starves APB                         operations; a service slot every 8 cycles
DR-3   Timeout events cannot name their             medium    The stored tag holds the transaction ID         bench: timeout events compared      passes
       transaction                                            and 13 hash bits                                with the model
DR-4   A header beat per message needs six lane     medium    Tuple key and direction travel as sideband      bench run ``workload``;             passes
       beats in four cycles for two short                     of the first beat; one beat register for all    ``FIGURE msgs_per_cycle``
       messages to one lane                                   four lanes
DR-5   Scrubber and message, or two copies of a     high      One operation per set in flight; the issue      bench run ``collisions``; RTL       passes
       query, act on one set a cycle apart                    stage waits, so order is also kept              assertion in the pending table
DR-6   SRAM contents are random after reset         high      Init pass of 256 cycles clears valid bits and   gate simulation from random         partly
                                                              histogram words before ``s_axis_tready``        starts; reset runs
DR-7   A reset of one domain desynchronises         high      Both handshake ends reset from either reset     bench runs ``reset_core``,          passes
       configuration or hangs APB                             port at its assertion, by a reset synchroniser  ``reset_apb``, ``reset_edges``
                                                              in each domain; reload after release;
                                                              ``apb_pslverr`` while the core is in reset;
                                                              ``s_axis_tready`` and ``apb_pready`` 0 from
                                                              the assertion; a clear in flight stops, and a
                                                              clear written in a core reset is kept
DR-8   Root-name floods starve the scrubber         medium    One table cycle in 8 reserved for it            bench run ``timeouts`` (root-name   passes
                                                                                                              flood)
DR-9   B0 does not fit in 3% of cells               high      A0's repair targets cover B0                    A0 run's counts of nets over 70 ps  partly
                                                                                                              and endpoints under B0 hold
DR-10  A 25 fF SRAM clock pin breaks 60 ps; SRAM    high      Own leaf buffer per SRAM clock pin; planned     clock transition at SRAM pins;      partly
       inputs need 50 ps hold                                 arrival (section 4.2 of the specification)      hold-buffer area share
DR-11  A bounding-box outline overlaps the MAC      medium    Every hand-off view carries the L               final DEF and LEF of ``dle_top``    partly
       statistics block
=====  ===========================================  ========  ==============================================  ==================================  ==========

2. Second review
================

The table below lists the cases of the second review and what became of
them.

=====  ===========================================  ========  ==============================================  ==================================  ==========
Id     Failing case                                 Severity  Fix                                             Answered by                         State
=====  ===========================================  ========  ==============================================  ==================================  ==========
DR-12  A response handed to the idle context        high      Messages reach the pending table in lane        bench run ``collisions`` (a         passes
       reaches the pending table before its                   arrival order; a finished walk waits in its     response right behind its query
       query, which is then reported as a timeout             slot; the table's issue stage never reorders    while the other context walks a
                                                                                                              long name)
DR-13  Lane and top can each use 3% of IR drop,     medium    Split of 1% (top) and 2% (lane), held by each   sign-off ``ir`` of both levels      passes
       and the drops add                                      level's configuration; lanes' power loaded
                                                              into the top's analysis
DR-14  Unanswered queries fill the table when       medium    Envelope counts answered share x round trip     interface 3.8; bench run            passes
       the envelope counts only the round trip                plus unanswered share x timeout; sampling on    ``timeouts``
                                                              hash bits apart from set and tag
DR-15  An SRAM clocked late needs more input        high      SRAM clocks planned 30 ps early; the skew       clock tree report at SRAM pins;     partly
       hold delay, not less                                   comes off the hop loop budget                   hold-buffer area share
DR-16  After a core reset in mid-message the        high      First-beat flag in ``s_axis_tuser[288]``;       bench run ``reset_core``            passes
       rest of the message is taken as a new one              beats are discarded until a flagged one
DR-17  An APB reset alone leaves the core on        medium    Full reload after the release of either         bench run ``reset_apb``             passes
       settings that the registers no longer show             reset
=====  ===========================================  ========  ==============================================  ==================================  ==========
