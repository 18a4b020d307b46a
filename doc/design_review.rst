l1d_prefetch design review
==========================

The plan was reviewed before design work, from the requirements and the plan alone, by working concrete cases through it. Only faults that a case could show were kept. A second reading of the plan and the requirements added the cases S1 to S4, and the bench's AHB-Lite check added S5. The table keeps each case, its severity, the fix, and the test or run that covers it. Bench runs are named by their plusargs.

Serious
-------

==== ================================================================ ======================================================================== ==========================================
id   failing case                                                     fix                                                                      covered by
==== ================================================================ ======================================================================== ==========================================
R1   Ready inputs registered like the others: the block sees ready a  ``l1_probe_ready`` and ``l1_fill_ready`` drive only the load enable of a  bench ``test=backpressure``
     cycle late, so it loses a probe or halves the rate.              two-entry output stage. The issue decision reads registered state only.
R2   A miss allocation evicts filled line X in the cycle that a       The victim of the compare cycle is masked out of both demand compares,   bench ``test=evict_race``; model test
     demand for X compares: the hit is reported, X is replaced and    and a demand hit sets the entry's hit flag, which the victim choice      ``test_victim_masked_from_demand``
     never promoted.                                                  skips.
R3   A line held twice: (a) new lines never checked against the       The tag check moved to the miss allocation on the shared port, and a     bench ``test=duplicates``; scoreboard in
     buffer; (b) a late allocation after the L1 fetched the line;     line already held counts as a hit. With no free entry the prefetch is    every run; message model
     (c) a probe answered miss between the last promote beat and the  dropped. The L1 answers hit from its first accepted promote beat, and
     L1's tag write.                                                  from the cycle of its own demand lookup (interface rules).
R4   Nothing invalidates a buffered line, so a promote can carry data Added ``l2_inval_valid`` and ``l2_inval_line``, compared on the shared    bench ``test=invalidate``; message model
     older than another core's store.                                 tag port ahead of the allocation check.
R5   ``p = p->next; k = p->key`` in one group: both lanes train one   Both lanes share one read and one merged write, lane 0 first. Both       bench ``test=training``; model test
     row, one is dropped each time, and the second consumer is never  lanes looking up one row share one read, and lane 1's candidate goes     ``test_linked_list_loop_trains_both_slots``
     learned.                                                         first.
R6   A producer 31 or 32 loads back is selected in cycle 1 and        The cycle-2 key mux takes the two overwritten entries from a one-cycle   bench ``test=training``; model test
     overwritten by its own group at the end of cycle 1, so a false   copy. The searched depth is stated in the plan.                          ``test_search_depth``
     pair is trained.
R7   No scan flop has a reset pin, and a flop behind a closed clock   Synchronous reset on every flop, each raw reset through a two-flop       four-state reset simulation (Icarus)
     gate keeps its power-up state (a random tag hits and promotes    synchronizer held 8 cycles or more, and every clock gate open while its
     random data).                                                    domain's reset is asserted.
R8   A counter read during core reset waits for an answer that never  A core-in-reset flag in the fabric domain ends such reads with ERROR,    bench ``test=registers``
     comes, and a short core reset mid-read completes the next read   and the request bit returns to its reset value while the flag is set.
     with the old value.
R9   Banks 2 and 3 do not fit the west arm's tip as four macros in a  Each bank is a facing pair sharing a 12 um channel (45.4 x 42 um), two   floorplan check in CI; ``signoff run
     row, and a 2 x 2 fold closes a channel.                          pairs against the north edge and two against the south edge.             --early`` on the placed database
==== ================================================================ ======================================================================== ==========================================

Minor
-----

==== ================================================================ ======================================================================== ==========================================
id   failing case                                                     fix                                                                      covered by
==== ================================================================ ======================================================================== ==========================================
M1   Two consumers in one line: after a hit the walker probes the     Slot 1 is skipped when its line equals slot 0's.                         bench scoreboard (no line probed twice by
     same line again.                                                                                                                          one entry)
M2   Five tag compares were needed against three ports.               Resolved by R3: two demand ports and one shared port.                    cell area of the buffer at synthesis
M3   The fill bus can cross the buffer SRAM only on M6.               M6 strap pitch over that SRAM at least 4.32 um.                          floorplan check; M6 use at global route
M4   The input budgets left out setup, port skew and OCV.             Budget table restated in the plan.                                       port paths in sign-off timing at SS
M5   A 5% trial gate leaves little for the 12% wire capacitance of    30 ps of setup slack kept at sign-off.                                   placed trial also reported with the RC
     the late kit update.                                                                                                                      scaling
M6   A small clock gate reaches the clock slew limit at about 11      ``clock_gate`` uses a drive-2 cell and the tree is buffered behind it.   sign-off ``clocks`` and ``electrical``
     flops.
==== ================================================================ ======================================================================== ==========================================

Second reading
--------------

==== ================================================================ ======================================================================== ==========================================
id   failing case                                                     fix                                                                      covered by
==== ================================================================ ======================================================================== ==========================================
S1   An invalidation drops the fill of a pending line that a demand   An invalidation frees or drops an entry only if no demand has hit it,    bench ``test=invalidate``; model test
     has already hit, so no promote comes and the L1 hangs.           counting a hit in the same compare cycle. A hit entry becomes stale and  ``test_invalidation_after_hit_keeps_promote``
     (serious)                                                        its promote goes out.
S2   The L1 sees the invalidation before it knows of the buffer hit,  Interface rules: the L2 sends an invalidation to the buffer no later     bench ``test=invalidate``; message model
     and installs the promoted line as valid. (serious)               than to the L1, and the L1 applies invalidations from its lookup to the
                                                                      last promote beat.
S3   A lookup made after an invalidation hits a scheduled promote and A matched entry with a hit becomes stale, and later lookups miss it.     bench ``test=invalidate``; model test
     returns data older than a flag it has already read. (serious)                                                                             ``test_invalidation_after_hit_keeps_promote``
S4   The core-in-reset flag reached fabric logic without a            The flag is a two-flop synchronizer of ``core_rst_n`` on the fabric      sign-off ``crossings``; bench
     synchronizer, so a metastable flag could split the AHB response. clock, and the echo passes one flop more than the flag.                  ``test=registers``
     (serious)
S5   An IDLE or BUSY transfer with ``ahb_hsel`` high, right after a   None needed. An address phase is taken only with ``ahb_htrans[1]`` high, bench check of the data phase after every
     write, a read, an ERROR response or a reset, must get a          and the response is a zero-wait OKAY in every cycle that is neither a    IDLE or BUSY phase with ``ahb_hsel`` high,
     zero-wait OKAY. Decoded as a read of a counter, or with the      counter read's data phase nor the second cycle of its ERROR. The RTL     in every run, whose idle cycles drive
     ERROR left on, it would stall the bus or fail a transfer that    passes every case of the bench.                                          both; ``test=registers`` puts each right
     never took place. (serious)                                                                                                               behind a write, a read, a counter read
                                                                                                                                               with wait states, an ERROR, a fabric reset
                                                                                                                                               and the clearing of CORE_RESET
==== ================================================================ ======================================================================== ==========================================

Protocol models
---------------

==== ================================================================ ======================================================================== ==========================================
id   failing case                                                     fix                                                                      covered by
==== ================================================================ ======================================================================== ==========================================
P1   An invalidation frees a pending entry in the cycle that its L2   An invalidation treats an entry whose request is picked in the same      pipeline model (fault ``request-race``);
     request is picked. The entry is reallocated, and the old fill's  cycle as requested: the entry becomes dropping.                          bench ``test=invalidate``
     beats land in it as the new line's data. (serious)
P2   A second demand lookup of a line whose last promote beat the L1  Interface rule: the L1 makes no second lookup of a line while a lookup,   message model (assumed, not checked)
     takes in the compare cycle is reported as a hit with no promote  promote or fill of that line is outstanding, except the two lanes of
     to follow.                                                       one cycle.
==== ================================================================ ======================================================================== ==========================================

Found during design
-------------------

==== ================================================================ ======================================================================== ==========================================
id   failing case                                                     fix                                                                      covered by
==== ================================================================ ======================================================================== ==========================================
D1   A core reset cuts off a counter read, and the echo of that read  A handshake starts only when the echo equals the request bit.            open, since no legal input shows it. A
     can still be in the fabric synchronizer when the flag clears, so                                                                          stale echo outlives the reset only for
     it ends the next read at once with an earlier snapshot. At the                                                                            core resets under 8.53 ns or fabric resets
     clock periods of the specification this takes a reset shorter                                                                             under 16.03 ns (record "Mutants", section
     than the interface allows. (minor)                                                                                                        "Mutant 6"). Back-to-back counter reads
                                                                                                                                               across 200 resets of each length fail the
                                                                                                                                               RTL before the fix only with core resets
                                                                                                                                               of 5 cycles or fewer and fabric resets of
                                                                                                                                               3, which break the 8-cycle rule, so there
                                                                                                                                               is no bench case. An 8-cycle core reset
                                                                                                                                               would reach the step with a fabric period
                                                                                                                                               above 2.94 ns. Mutant 6 in the step
                                                                                                                                               survives.
==== ================================================================ ======================================================================== ==========================================

Found by the first full pass
----------------------------

==== ================================================================ ======================================================================== ==========================================
id   failing case                                                     fix                                                                      covered by
==== ================================================================ ======================================================================== ==========================================
F1   The buffer tags and demand compare sat at the inner corner, and  The tags moved out of the corner, the area along the buffer SRAM's pin   congestion at global route under the
     the 256-bit fill and promote paths passed the same area east of  edge holds only the fill, skid and promote registers, and the inner      heavier adjustments, and the router's
     the buffer SRAM. Global route overflowed there first and the     corner gets a density cap. (serious)                                     markers and time after its first pass
     router's markers sat there (about 7,500 of 18,287 after its                                                                               (run record "Frozen floor plan")
     third pass).
F2   The notch was 29.6% of the box (111 of 204 um), so the L1D tag   Frozen outline: 212.76 um box, 122.85 um notch (33.34%), 89.91 um arms,  floor plan check (notch share, utilization,
     and MSHR block planned for a third would not fit it.             bank 2 moved to the south-west corner. (serious)                         box limit); ``die_area_um2`` goal
F3   The grid was the kit's (M5 and M6 straps every 5.4 um), 0.61%    M5 and M6 straps at 10.8 um over standard cells, M5 at 5.4 um over each  ``signoff`` ir, and the router's markers
     of drop against a 2% share, while every M2-to-M5 via stack takes SRAM (see V1). (minor)                                                   by layer
     M2 to M4 tracks where the router is short.
==== ================================================================ ======================================================================== ==========================================

Floor plan at RTL freeze
------------------------

The frozen floor plan was reviewed from the requirements and the plan's floor plan section alone, with the kit's LEF and track files to check sizes, before the first routed run.

==== ================================================================ ======================================================================== ==========================================
id   failing case                                                     fix                                                                      covered by
==== ================================================================ ======================================================================== ==========================================
V1   With M5 straps at 10.8 um a table SRAM (16.72 um wide) is        M5 straps keep the 5.4 um pitch over every SRAM and its halo, in the     ``signoff`` ir with each SRAM at 3 mW
     crossed by one or two VDD straps. One 0.12 um strap carrying     SRAM grid, and join M6. (serious)
     3 mW over 42 um with M6 taps every 10.8 um drops about 6.4 mV,
     1% of the supply, against 0.5 mV at 5.4 um.
V2   The buffer SRAM's ``rd_out`` pins span only 12.3 um, so the      Not taken. Turning the SRAM R180 with the promote pins at y 115 to 144   run record "Frozen floor plan"
     promote bus jogs up to 30 um, and about half of the 301 promote  um put 512 read-side flops on one band, and global route overflow under
     pins lie within the 25 um corner zone.                           the heavier adjustments rose from 69 to 665; spreading the registers
                                                                      over the SRAM's height gave 1,130. The SRAM stays mirrored with the pins
                                                                      over its span, and the jogs stay. (minor)
V3   Cells fill 37% of the free area on average, so blocking half     Three rows in every four are blocked round the corner, a 25% cap.        floor plan check (corner density cap)
     the rows round the inner corner caps it above the average and
     keeps nothing free for through routes.
V4   Macro origins given in the plan (y 92.1 um) are off the M4 track The flow snaps each macro so that its pin centres fall on M4 tracks; the floor plan check (macros legal)
     grid, which would put every SRAM pin 0.036 um off its track.     plan now gives the snapped origins. (minor)
V5   The AHB pins (y 145 to 175 um) and the registers, which the      The registers are placed by the placer beside the AHB pins (y 147 to     placed database
     plan put beside bank 3 (y 170 to 212 um), overlapped by 5 um.    169 um on the first run); the plan says so. (minor)
==== ================================================================ ======================================================================== ==========================================

Input register copies after freeze
----------------------------------

The buffer's demand and invalidation input registers were copied for each group of eight tags after the RTL freeze (plan, section "Prefetch buffer"). The change was reviewed from the requirements and the plan's buffer and pipeline sections alone. Every use of the old registers was traced to its copy, the bench and the four-state reset check were run on the changed RTL, and four faults were put into single copies by hand (a valid stuck at 0, an invalidation hit stuck at 0, one group comparing against the other lane's line, one group ignoring its invalidation line). Each was caught by three to seven bench tests. No failing case was found in the function. The copies share their inputs, clock and reset and are never gated, so they differ only between scan shift and the next capture.

==== ================================================================ ======================================================================== ==========================================
id   failing case                                                     fix                                                                      covered by
==== ================================================================ ======================================================================== ==========================================
C1   One ``lookup_line`` register drove 32 compare inputs spread over Four copies, each feeding the compares and port selects of eight         bench (all tests); ``signoff`` slack of
     the tag area. The path through the compare missed setup by 143.7 entries. The held line, bypass and queue answer use the first copy. The  the routed run of the copies
     ps at global route in run R10, with a BUFx2 at the end of the    copies carry a keep attribute, since synthesis merges equal registers.
     fan-out driving 67.8 fF. (serious)                               387 flops more.
C2   ``miss_line`` stays one register in the queue and now feeds four None yet. No failing path is shown until a placed run of the copies.     ``signoff`` slack of the routed run
     port selects, both bypass compares and the held line. (minor)
==== ================================================================ ======================================================================== ==========================================

Promote hold and request order
------------------------------

The promote hold (interface specification, "Promote ECO") changes the architecture, so the changed sections of the plan and the interface specification were reviewed from them and the requirements alone. The review worked fills in every cycle with one and with several promotes waiting, credits at zero and returning, invalidations of the promoted line, of a dropping line and of another line during the wait, a core reset during the wait, L2_LIMIT below 8 with a THROTTLE write, and demand hits from three cycles before to one cycle after a line's last fill beat. The bound's arithmetic was recomputed and holds. The pipeline model gave the first row, with the 1.0 rule and an L2 that fills whenever it has a beat.

The fixes below are in the promote ECO's patch, which is not delivered. Their bench tests run in the promote ECO's bench, outside CI. The delivered block keeps the release 1.0 pick, so H1 and H2 stay open there (plan, "Known weaknesses").

==== ================================================================ ======================================================================== ==========================================
id   failing case                                                     fix                                                                      covered by
==== ================================================================ ======================================================================== ==========================================
H1   Release 1.0: an L2 that sends a beat in every cycle takes every  A flop set while any entry is due stops new picks, so only the 16 beats  pipeline model (fault ``no-promote-hold``
     SRAM cycle while the block keeps requesting, and a promote waits of at most 8 outstanding lines can still win. The first beat is offered  fails); bench
     without bound. The pipeline model shows it in 12 cycles, then a  by max(h + 18, f + 21) + 5k. (serious)                                   ``test=latency,then=promote_bound``
     2-cycle loop.
H2   The request select took the lowest pending entry, so with        Requests go in turn from the entry after the last one sent, so a pending bench reference model (predicts every L2
     L2_LIMIT at 1, or an L2 round trip over 8 cycles, entry 31 can   entry is sent after at most 31 others. (serious, in release 1.0 as well) request in every run); the case itself is
     wait for its request for as long as lower entries are allocated                                                                           not a bench test yet
     again, and a demand hit on it is never promoted.
H3   The bound was split into 18 + 5k after the hit or 21 + 5k after  Stated as max(h + 18, f + 21) + 5k, with k counted from the cycle the    bench ``test=latency,then=promote_bound``
     the last fill beat. A lookup 1 to 3 cycles before the last beat  entry is due. (minor)                                                    (lookups from 4 cycles before to 2 after
     is answered after it and offered 19 to 21 cycles after its hit.                                                                           the last beat, both lanes)
H4   The interface forbade a pick in every cycle that an entry is     Stated at the ports: ``l2_req_valid`` can still be high in cycle n + 3   bench ``test=latency,then=promote_bound``
     due, but the hold flop lets one through in the first due cycle,  and is low from n + 4 until the promotes are done. (minor)               (request check at the L2 port)
     and the bound relies on it.
H5   The 16 beats rest on ``outstanding_count`` falling only in the   The plan states when the count falls. (minor)                            pipeline model (bound of 6 lost reads on 3
     cycle of a line's last write, which was not written down.                                                                                 credits)
==== ================================================================ ======================================================================== ==========================================

Counter snapshot across a reset
-------------------------------

A zero-delay simulation shows one of the two whole values, so the case was found in the structure and the timing of the crossing, and the fix was worked through the reset timing of the interface specification ("Resets") at the rated clocks. The fix is carried by the snapshot ECO, and the frozen block and the kit-update ECO keep the release 1.0 snapshot.

==== ================================================================ ======================================================================== ==========================================
id   failing case                                                     fix                                                                      covered by
==== ================================================================ ======================================================================== ==========================================
K1   A counter read whose echo has arrived when a core reset starts   The snapshot and the counter index have no reset, and the snapshot loads assertion snapshot_hold; snapshot ECO
     ends at the second fabric edge after core_rst_n falls, while the only at the edge after a cycle with a request and no core reset, so it   bench test=core_reset,then=snapshot_reset
     core reset clears the snapshot from the third core edge after    holds through a core reset, and the index through a fabric reset.        (192 reads with an 8-cycle core reset at
     the fall. The read data takes a snapshot in mid-change and       (serious, in release 1.0)                                                every offset), which fault
     returns a mix of the old count and zero with OKAY, or a                                                                                   snapshot_reset_1_0 of the snapshot
     metastable bit.                                                                                                                           configuration fails
==== ================================================================ ======================================================================== ==========================================

Not taken
---------

==== ================================================================ ========================================================================
id   finding                                                          reason
==== ================================================================ ========================================================================
N1   The block's 2% IR share leaves the core too little.              The core and the block share 3% of each rail. The block keeps its 2%, and the integration notes give the core's grid and bumps the other 1%, the low end of the 0.9 to 2.5% that the same finding estimates for the core's grid.
==== ================================================================ ========================================================================
