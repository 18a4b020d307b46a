l1d_prefetch plan
=================

The block is the L1 data cache's pointer-chase prefetcher, one instance per core. It learns pairs of producer and consumer loads from the committed load stream. A producer is a load whose loaded value a later load (its consumer) uses as its base register. When a trained producer commits again, the block computes its consumers' lines from the new loaded value and probes the L1 for them. A probe that misses fetches the line from the L2 into a 32-line prefetch buffer, so that unused lines stay out of the L1. A probe that hits the L1 or an MSHR moves on to the same producer's next consumer. A demand lookup that hits the buffer is answered with the buffer entry, and the line is then promoted into the L1 through its fill port.

The learning scheme is Roth, Moshovos and Sohi's dependence-based prefetching with the feedback extension described in "Feedback prefetching mechanism for linked data structures" (sections 1.2 and 2.2). The ports, registers and every outcome at the ports are in the interface specification (l1d_prefetch interface). This plan covers the units, the pipelines, the floorplan, clocking and the budgets. The block that the core top level takes is the snapshot ECO, which carries one change of the counter snapshot onto the kit-update ECO's routed database (see Functional ECOs). The promote ECO, with a new request pick, is not delivered.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - contents
     - size
   * - ``producer_window``
     - circular window of committed loads (producer key, loaded value, valid), two writes a cycle, one-cycle search of both base values and youngest-match select
     - WINDOW_ENTRIES = 38 (24 to 48 accepted)
   * - ``pair_table``
     - 2,048 producers in 4 banks x 2 ways x 256 sets, bank arbiter, lookup and training pipelines, forwarding, reset sweep
     - 8 x ``fakeram_256x64``
   * - ``prefetch_queue``
     - 16 producer contexts, lookup adders, duplicate check, oldest-first issue, probe output stage, feedback walker
     - 16 entries
   * - ``prefetch_buffer``
     - 32 line tags and states in flops, three compare ports, victim choice, L2 requests and credits, fill write and promote read, promote output stage
     - 1 x ``fakeram7_64x256``
   * - ``prefetch_regs``
     - AHB-Lite slave on ``fabric_clk``, CTRL, THROTTLE, STATUS, eight event counters and their snapshot handshake
     -
   * - wrappers
     - ``table_sram``, ``buffer_sram``, ``clock_gate``, ``sync_2ff``
     -

Keys and table rows
~~~~~~~~~~~~~~~~~~~

A load's PC is folded into a 23-bit producer key and an 11-bit consumer hash:

- key = pc[22:0] ^ pc[45:23] ^ {21'b0, pc[47:46]}, with bank = key[1:0], set = key[9:2] and tag = key[22:10]
- hash = pc[10:0] ^ pc[21:11] ^ pc[32:22] ^ pc[43:33] ^ {7'b0, pc[47:44]}

A set holds two ways, one SRAM each. A way's 64-bit row is:

====== ============ ====================================================
bits   field        meaning
====== ============ ====================================================
63     valid        the row holds a producer
62:50  tag          producer tag
49:25  slot 0       consumer hash (11), signed offset (12), confidence (2)
24:0   slot 1       same fields
====== ============ ====================================================

Within a slot the hash is the high field and the confidence the low one. A slot is in use when its confidence is not zero.

Producer window
~~~~~~~~~~~~~~~

The window holds the last WINDOW_ENTRIES committed loads as (producer key, loaded value, valid), written in commit order by a circular pointer, lane 0 first. In cycle 1 each lane's base value is compared with every valid loaded value, and lane 1's also with lane 0's loaded value of the same cycle. The youngest match wins. The window holds the loads of earlier groups only, so lane 0 finds a producer 1 to WINDOW_ENTRIES loads back, and lane 1 one to WINDOW_ENTRIES + 1 back. The group's loaded values are written at the end of cycle 1 and its keys one cycle later. The search result is registered as a one-hot select, and the key of the match is read in cycle 2 by an AND-OR, so for the two entries that the group has just overwritten the key read is still the old one. A match below the write pointer wins over one above it, and lane 1's match on lane 0 of its own group wins over both. Every valid commit is written, and searches and writes go on while ENABLE is low and during the table sweep.

Training
~~~~~~~~

A matched consumer trains its producer's set with (consumer hash, consumer offset). Within the set:

1. If a way holds the producer's tag, the consumer is merged into it: a slot in use with the same hash and offset gets its confidence raised by one (saturating at 3). Otherwise the consumer goes into a free slot (slot 0 first) with confidence 1, or, with both in use, replaces the slot of lower confidence (slot 1 on a tie).
2. Otherwise the producer takes a way: an invalid way (way 0 first), else the way whose two confidences add up to less (way 1 on a tie). The new row holds the tag, the consumer in slot 0 with confidence 1, and slot 1 empty.

When both lanes train one set, lane 0's consumer is merged first and lane 1's into the result, in one write.

Lookup and the prefetch queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every valid commit with ENABLE high and the sweep over looks up its own key as a producer. ENABLE and the sweep act at the first table stage (cycle 1 for a lookup, cycle 2 for training), and an operation past that stage finishes. On a tag hit the slots in use give up to two consumer lines, line = (loaded value + sign-extended offset) >> 6, both computed in cycle 3. A candidate carries both lines. It starts at slot 0 if slot 0 is in use, else at slot 1. Slot 1 is skipped when its line equals slot 0's.

A queue entry is free, ready (line waiting to be probed), staged (probe in the output stage) or issued (probe transferred, response awaited). Only an issued entry takes a response. In cycle 4 a candidate's first line is compared with the current line of every entry that is not free, with the other lane's candidate, and with the next line of the entry whose response the walker handles in that cycle, whatever the answer. A match drops the candidate. The walker's compare does not wait for the buffer's answer, so a candidate can be dropped for a line that the walker then does not probe. A candidate without a free entry is dropped. Lane 1's candidate takes a free entry before lane 0's and is older. Free entries are taken lowest first, and an entry that the walker frees is free from the next cycle. Issue picks the oldest ready entry (an age matrix of 16 x 16) when the probe output stage holds fewer than two probes and the issue gap has passed. The issue decision uses only registered state, and ``l1_probe_ready`` only moves the output stage, so the queue issues one probe a cycle while the L1 takes one a cycle.

The walker registers a response at the end of the cycle it is on the ports, selects the entry's line in the next cycle, and handles it in the cycle after that, from registered tag, status and line:

- hit, MSHR hit or reserved status: if the entry is at slot 0 and slot 1 is in use (and not skipped), the entry becomes ready at slot 1's line and keeps its age, so the chain goes on ahead of younger candidates. Otherwise the entry is freed.
- miss: the line goes to the buffer's shared tag port. If an invalidation has the port, the prefetch is dropped. If the buffer holds the line in any state, the walker treats the answer as a hit. Otherwise the buffer allocates a victim for it, or drops the prefetch when there is none. In all these cases except the hit the queue entry is freed.

Prefetch buffer
~~~~~~~~~~~~~~~

Each of the 32 entries has a line tag, a state (free, pending, filled) and the flags requested, beats received (two), hit, stale and dropping. The entry number is the L2 request id, and the entry's two beats are SRAM rows 2 x entry and 2 x entry + 1.

Tag compare ports
    Port 0 and port 1 serve the two demand lanes. Port 2 serves an invalidation or, in a cycle with none, a miss answer's allocation check. A demand lookup matches pending and filled entries that are neither stale nor dropping.

Input register copies
    The demand lines and valids and the invalidation line and valid are registered four times, once for each group of eight entries, and each copy feeds only its group's compares and port 2 selects. With one register for all 32 entries, each lookup bit drove 32 compare inputs spread over the tag area, and the path from that register through the compare was the worst of every routed run (run R10: -143.7 ps at global route, a BUFx2 at the end of the fan-out driving 67.8 fF). The copies load from the same ports in the same cycle, so the demand and invalidation timing is unchanged. The held line's compares, the allocation bypass and the port's effect on the queue use the first group's copy. The copies carry a keep attribute, because synthesis merges equal registers.

Tag write
    An allocated line is written into its tag one cycle after the allocation, from a holding register, so that the tag clock gates are enabled from a flop. In that cycle the holding register stands in for the entry's tag at all three compare ports and at the request select, so the late write is not seen at the ports. With the tag written in the allocation cycle, the gate enable ran from the invalidation flag through the port compare and the victim choice, and missed setup by 45 ps at global route (run R4) and by 21 ps after repair on the routed wires.

Victim choice
    A free entry, else a filled entry with neither hit nor stale. Each kind is searched from a circular replacement pointer that moves past every allocated entry, so entries are reused in allocation order. The victim of a cycle is masked out of both demand compares of that cycle, and a demand lookup of the line being allocated hits the new entry.

Requests and credits
    A pending entry that is not yet requested is requested when the block holds a credit and fewer than L2_LIMIT requests are outstanding, lowest entry first (``request_pick``). The pick takes no account of promotes, so the promote wait has no bound (see Known weaknesses). ``outstanding_count`` counts a request from its pick until the cycle in which its last beat writes the SRAM, and falls at the end of that cycle. The entry is marked requested in the cycle it is picked, one cycle before ``l2_req_valid``, and that is the cycle in which an invalidation treats it as sent. Credits start at 8 after a core reset, and a returned credit can be used two cycles after its pulse.

Fill
    A beat for a pending, requested entry writes its SRAM row in the cycle after it arrives. After both beats the entry is filled, or freed if dropping. A fill and an invalidation of one entry in the same cycle apply the fill first.

Promote
    An entry that is filled and hit is promoted: its two rows are read, beat 0 first, into a two-entry output stage, in cycles with no fill write. The lowest such entry goes first. Only one promote is in progress at a time, and it starts when the output stage is empty, because ``l1_fill_ready`` does not reach the start decision. With ready high that is one line every 5 cycles. The entry is free from the cycle after the L1 takes the second beat.

Promote ECO pick
    The promote ECO changes the request select, and is not delivered (see Functional ECOs). Its pick takes the first pending entry after the one sent last, and wraps to the lowest one when none lies after it, so the entries are served in turn. The entries after the last one sent are held as a 32-bit mask (``request_above``), all ones after a core reset, because the pick lies on the request line's path and a pointer would add its decode to it.

    A flop (``promote_hold``) is set in the cycle after any entry is due, and while it is set no pick is sent and no entry is marked requested. An entry is due while it is filled and hit, up to and including the cycle in which the L1 takes its second promote beat. When the L1 takes the second beat of the last due line in cycle p, the hold clears in cycle p + 2, and a request that waited for it is on ``l2_req_valid`` in cycle p + 3. The fill beats that can still take the SRAM are then those of the lines already requested, and ``outstanding_count`` keeps them to L2_LIMIT, at most 8, the same as the credits. A fill stream therefore ends within 16 beats, and the promote reads get their cycles.

    The bound, for a lookup on the ports in cycle n that hits a filled entry, with ``l1_fill_ready`` high:

    - The entry is hit at the compare in cycle n + 1 and is due in cycle n + 2. A request can still be picked in cycle n + 2, and the hold stops picks from cycle n + 3.
    - Every beat that writes the SRAM from cycle n + 3 on was on the ports in cycle n + 2 or later, so its line was still outstanding after the picks of cycle n + 2. That is at most 8 lines and 16 beats.
    - A promote takes 5 cycles without fill writes: its start, two reads, and two cycles in which its beats leave the output stage. Another line's promote that still has a beat to offer in cycle n + 2 or later costs this one at most 5 cycles besides fill writes, and one whose last beat is offered before cycle n + 2 costs nothing, since the next start can then be in cycle n + 2. This one's first beat is offered two cycles after its first read.
    - With k such promotes, its first read is at most in cycle n + 3 + 16 + 5k, and its first beat is offered at most in cycle n + 21 + 5k, which is 18 + 5k cycles after the hit is on ``demand{i}_hit`` in cycle n + 3.
    - k counts the other lines with a promote beat offered from cycle n + 2 until this promote's first beat, which a testbench sees at the fill port. Each other entry is promoted at most once while this one waits, because an entry freed after cycle n + 2 is allocated again as pending and its request waits behind the hold. So k is at most 31.
    - When the line is still pending at the compare, its last beat on the ports in cycle f writes in cycle f + 1, and the entry is due in cycle max(n, f) + 2. The same steps with max(n, f) in place of n give max(h + 18, f + 21) + 5k, with h = n + 3. A lookup in cycles f - 3 to f - 1 is answered in cycles f to f + 2, and its promote can be offered up to 21 + 5k cycles after f, later than 18 + 5k after the hit.
    - The 16 beats rest on ``outstanding_count`` falling only in the cycle of a line's last write. Were it to fall when the beat is on the ports, a pick in cycle n + 2 could add a ninth line. The credits alone bound nothing here, since the L2 may return a credit before it fills.

    The hold costs nothing while no promote is due. While one is due the L2 requests wait, so under a stream of demand hits the prefetches reach the L2 later, and more pending entries can wait for a request. The probe and search rates do not depend on it.

Registers and the snapshot handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``prefetch_regs`` holds CTRL, THROTTLE and the AHB state on ``fabric_clk`` and the event counters on ``core_clk``. CTRL.ENABLE and the THROTTLE fields cross into the core domain through one ``sync_2ff`` a bit. A counter read crosses by the snapshot handshake of the interface specification. The counter index is loaded only when a read starts, and the snapshot only at the core edge after a cycle in which the synchronized request differs from the echo, so both are qualified by the synchronized toggle. The core-in-reset flag is a two-flop synchronizer of ``core_rst_n`` on ``fabric_clk``, and the echo passes three flops, one more than the flag. A new handshake starts only when the echo equals the request bit. After a short core reset the echo of a read that the reset cut off can still be in the fabric synchronizer when the flag clears, and without that rule it would end the next read at once with an earlier snapshot.

The snapshot ECO, which the core top level takes, also holds the snapshot through a core reset. The fabric side can end a read with the snapshot up to two fabric edges after ``core_rst_n`` falls, before the flag reaches its logic, while the core domain is in reset from the third core edge after the fall. A snapshot that the core reset clears can therefore change under that read and give a mix of the old count and zero with OKAY, which is what the frozen block and the kit-update ECO do. In the snapshot ECO the snapshot has no reset and loads only outside a core reset, and the counter index has no reset either, because a fabric reset can cut off a read while the core samples the index. The assertion ``snapshot_hold`` in its ``prefetch_regs`` fails when the snapshot changes at any other edge. The promote ECO carries the same change.

Pipelines
---------

A commit is on the ports in cycle 0. Every stage ends in a flop. Commit to first probe is 6 cycles, and there is no spare stage.

===== ======================================================== ========================================================
cycle lookup (producer role)                                   training (consumer role)
===== ======================================================== ========================================================
0     input flops at the south edge                            same
1     key, bank arbitration, SRAM address and enable           window search, youngest-match select, the group's two window writes at the end of the cycle
2     SRAM read, tag compare of both ways, slot select         key mux (window or the copy of the overwritten entries), same-set merge of the lanes, bank arbitration, SRAM read address
3     two 48-bit adders per lane, lines                        set read or forward, merge plan of both lanes
4     duplicate check, queue entry write                       merge applied, bank arbitration, SRAM write
5     oldest ready entry to the probe output stage
6     ``l1_probe_valid`` at the port
===== ======================================================== ========================================================

A demand lookup is registered at the end of cycle 0, compared with the 32 tags in cycle 1 (with the allocation being written in the same cycle), carried through a flop placed between the buffer tags and the south edge in cycle 2, and leaves through the output flop in cycle 3.

Training forwarding
    A training read in cycle 2 gets its data in cycle 3. The training one cycle older holds its set in its cycle-4 register, and the one two cycles older wrote in the edge of the read. A training read whose bank and set match either of these does not request the bank, and takes the set in cycle 3 from the younger of the two. The merge is planned in cycle 3 (which way and slot each lane's consumer changes) and applied in cycle 4, which keeps the SRAM read out of the merge logic. A training write that loses its bank is dropped, and its changes travel with the forwarded set into the next training of that set, which writes them. A way is written when a consumer's merge changes it or when it carries the changes of such a dropped write. A training that does neither writes nothing and asks for no bank.

Reset sweep
    After a core reset a set counter writes zeros into all eight SRAMs, one set a cycle for 256 cycles, and then sets TABLE_READY.

Throughput
    Two window searches a cycle always. One probe a cycle while the L1 takes one, limited by ISSUE_GAP. Table accesses that lose their bank are dropped, not stalled. The workload run measures ``search_per_cycle`` (2.0) and ``probe_per_cycle`` (1.0).

Protocol models
---------------

The buffer's line protocol is model-checked in Murphi by ``make model`` (rumur, outside CI), before and beside the RTL. Both models check ownership (no line held twice, no line both in the L1 and demand-visible in the buffer, one outstanding request per line), data (a line version that stores advance), order (every reported hit promoted once, beat 0 first) and deadlock (liveness of hits, pending entries and queue entries). The pipeline model also checks that fill writes take at most as many promote reads as there are fill beats in flight. Core reset is left out of both. Both models include the promote ECO's hold, and the delivered block's pick is the one of the fault ``no-promote-hold`` below, which fails that check.

.. list-table::
   :header-rows: 1

   * - model
     - contains
     - leaves out
   * - ``buffer_messages``
     - two queue entries and the walker, producers on lines 0, 1 and 1, 2 (line 1 shared), the L1 per line with its promote-to-tag delay, the allocation check, two buffer entries with every flag, two credits with late returns, fill beats in any order, invalidations and promotes, no L2 request while a promote is due
     - demands of line 0, the L1's own fill latency (an MSHR answers like a valid line), more than one store at a time, two-lane lookups, the output stage and SRAM priority, the cycle in which the hold flop still lets a request through
   * - ``buffer_pipeline``
     - one cycle per rule: the shared port, allocation check, victim choice and mask, the allocation bypass, the late tag write through the holding register, two demand lanes, the same-cycle demand and invalidation, request select and credits, fill priority over promote reads (a dropped beat writes nothing and leaves the SRAM to a read), the two-entry output stage, the promote hold flop, and a second start state in which the other entries of the buffer keep a line pending and the L2 sends their beats whenever it sends no beat of the two modelled entries
     - the queue beyond the miss answer, the probe port and the report flops, credits returned earlier than a cycle after the last beat, L2_LIMIT (three credits stand for it), demands of the other entries' lines and stores while they run, demands of line 0, more than one store at a time

We model the SRAM port with a count of promote reads that a fill write took since the last read. Rumur's liveness asks only that a state where the property holds stays reachable, and some choice of the L1 or the L2 always opens a gap in the fills, so a promote starved by fills never fails a liveness property. The count must stay at or below 6, which is the most fill beats that three credits leave in flight once the hold flop is set. The bound is tight: the model reaches 6, and a run with a bound of 5 fails.

The earlier pipeline model, with two entries and two credits, could not show the unbounded promote wait of the release 1.0 pick. While one entry waits for its promote, only the other entry fills, and its round trip (allocation, pick, request at the L2) leaves three cycles without a fill write after every two beats. Two credits returned a cycle after the last beat carry at most four beats in five cycles even with more entries. The second start state adds the buffer's other entries and a third credit, which gives a beat in every cycle.

With ``make model MODEL_FAULT=no-promote-hold`` the pick ignores the hold flop, as in the delivered block, and the count passes 6 after 12 cycles. In the trace (cycles of the model, whose inputs are the ports of the cycle before):

- Cycle 1: a miss answer for line 1 allocates entry 0, and a lookup of line 1 in the same cycle hits it through the allocation bypass. The first credit goes to another entry's line.
- Cycles 2 and 3: entry 0 is requested, entry 1 is allocated for line 0 and requested, and the credits are all used.
- Cycles 4 and 5: both beats of entry 0 are written. Entry 0 is due from cycle 6.
- Cycles 6 and 7: both beats of entry 1 are written, and the read waits.
- Cycles 8 to 12: the other entries' beats are written, one a cycle. Every credit returned is used two cycles later for a new line, and the credits and the L2 state at the end of cycle 12 equal those at the end of cycle 10, so the stream and the wait go on without end.

With the hold flop no request is picked from cycle 7, and the reads of entry 0 start once the lines already requested have filled.

The pipeline model found case P1 of the design review (an invalidation in the cycle that the entry's request is picked), which the plan now settles. The message model assumes the L1 rule P2 rather than checking it. Its interleavings can put any request before the fill or hit that makes a promote due, so the hold there removes transitions but no states, and the model shows only that the hold adds no deadlock. A fault option of the runner puts each fixed rule back in its broken form, and each is found:

============================ ================= ==============================================
fault (``MODEL_FAULT=``)     model             found as
============================ ================= ==============================================
``request-race``             pipeline          fill beat for an entry that waits for none
``no-victim-mask``           pipeline          promote with no reported hit
``no-allocation-bypass``     pipeline          line in the L1 and the buffer at once
``demand-after-inval``       pipeline          reported hit never promoted (liveness)
``no-promote-hold``          pipeline          promote read held off by more than 6 beats
``install-window``           message           line in the L1 and the buffer at once
``inval-drops-hit``          message           reported hit never promoted (liveness)
============================ ================= ==============================================

On two threads the message model reaches 2,106,814 states in 81 s and the pipeline model 99,937 states in 62 s, of which 67,820 are without the other entries. Neither model checks the promote bound in cycles (max(h + 18, f + 21) + 5k) or the 16 beats behind it, which need eight credits, nor the request order of the interface specification ("Requests in turn"), which two modelled entries cannot show. The promote ECO's bench checks both.

Clocks and resets
-----------------

``core_clk`` (1.176 ns) clocks every unit except the AHB side of ``prefetch_regs``, which runs on ``fabric_clk`` (2.5 ns). Every flop has a synchronous reset, because the kit's only scan flop (SDFH) has no reset pin. The snapshot ECO leaves the counter index and the snapshot without one (see Registers and the snapshot handshake). Each reset input passes a ``sync_2ff`` in its own domain, and the synchronized reset opens every ``clock_gate`` of its domain while it is asserted, so that gated flops are cleared too. ``clock_gate`` holds an integrated clock gate cell of drive 2 or more, with its test enable on ``scan_en``. Registers are gated by entry: window entries, queue entries, buffer tags, the output stages and the registers.

Crossings
    ======================================== ================================ ====================================
    signal                                   scheme                           from, to
    ======================================== ================================ ====================================
    ``core_rst_n``, ``fabric_rst_n``         two-flop reset synchronizer      pin, own domain
    ``core_rst_n`` (core-in-reset flag)      two-flop synchronizer            pin, fabric
    CTRL.ENABLE, THROTTLE bits               two-flop synchronizer a bit      fabric, core
    request toggle                           two-flop synchronizer            fabric, core
    counter index                            held, qualified by the toggle    fabric, core
    echo toggle                              three-flop synchronizer          core, fabric
    snapshot value                           held, qualified by the echo      core, fabric
    TABLE_READY                              two-flop synchronizer            core, fabric
    ======================================== ================================ ====================================

Scan
    Full scan with 16 chains, 15 on ``core_clk`` and one on ``fabric_clk``. Flops are swapped to SDFH after the floorplan and stitched by location after global placement. No chain ends on a synchronizer's first stage. SRAM enables are forced off while ``scan_en`` is high.

Floorplan
---------

The die is an L: a square bounding box whose north-east third is a notch for the L1D tag and MSHR block. Signals route on M2 to M7, and the supply pins are M7 straps. The zones follow the data flow. The first pass put the buffer tags at the inner corner, where every wire between the arms also passes, and the router spent most of its time there (design review F1).

======================== ======================================================================
zone                     contents
======================== ======================================================================
south arm, west end      table bank 2 in the corner, channel open north; commit input flops on the south edge east of it, producer window and training pipeline above
south arm, middle        demand pins and flops, lookup pipeline between the banks
south arm, east tip      table banks 0 and 1 against the south edge, channels open north; lookup stages and the queue above them, under the probe pins
inner corner             through routes between the arms; three rows in four blocked within 25 um of the corner, no macro within 30 um
west arm, middle         table bank 3 on the west edge, channel open both ways; buffer tags and compare between it and the notch
west arm, north tip      buffer SRAM on the west edge, pin edge facing east; the fill, skid and promote registers along that edge in bit order; promote pins on the notch's west edge
west edge                L2 request and invalidation, clocks, resets and scan below bank 3; AHB pins and the registers between bank 3 and the buffer SRAM; L2 fill pins on M6 level with the SRAM
======================== ======================================================================

Outline
    The frozen netlist holds 15,673 um2 of cells after scan replacement and macros (run R5's floor plan). At 52% that is a 30,140 um2 L. A square box of side a with a notch of a third of its area leaves 2a\ :sup:`2`/3 of L, so a = 212.6 um and the notch side 122.8 um. On the grids (0.054 um sites, 0.27 um rows, both fitting 0.27 um) the box is 212.76 um (788 rows) and the notch 122.85 um (455 rows), which leaves 89.91 um arms. The box is 45,267 um2, inside the 45,300 um2 limit, the notch is 33.34% of it, and the L is 30,175 um2. The outline was fixed at RTL freeze and never grows. The floor plan check holds the notch to a third within half a point, the L to 52% within one point at the floor plan, and the box to the limit.

Table banks
    A bank is a facing pair: way 0 mirrored and way 1 in R0, their pin edges facing a shared 12 um channel, 2 x 16.72 + 12 = 45.44 um wide and 42 um tall. Two pairs side by side (90.9 um) no longer fit across an 89.91 um arm, and a 2 x 2 fold would close the upper pair's channel (design review R9). Banks 0 and 1 therefore stay side by side at the east tip of the south arm (x 120.8 to 211.7 um), bank 2 moves to the south-west corner (x 1.0 to 46.5 um), where its channel opens into the training and lookup logic that it serves, and bank 3 stands alone on the west edge of the west arm (x 1.0 to 46.5 um, y 104 to 146 um), flipped so that its address pins are at the south end of its channel, which opens both ways. At the north tip, against the north edge and the notch as the first frozen floor plan had it (run R6), bank 3 was about 170 um from the lookup pipeline: after repair at the global route estimate its read path to the lookup plan register missed setup by 196 ps and its inputs missed hold by 117 ps, because the hold buffers that its short paths needed broke its long ones. On the west edge the same netlist met setup within 0.4 ps at placement (run R7).

Buffer SRAM and the 256-bit buses
    The buffer SRAM (33.25 x 46.8 um) sits on the west edge at the north tip, from y 164.8 to 211.6 um (its origin snapped so that its pins fall on M4 tracks), mirrored so that its pin edge faces east. The L2 fill pins are on M6 on the west edge over the same span, so the fill bus crosses the SRAM on M6, the only horizontal layer above its M1 to M4 obstruction, to the fill registers at its pins. The fill, skid and promote registers (3 x 256 flops) are placed before global placement in columns from 2.6 um off the pin edge, each bit in the row of the SRAM pin that it serves, and released to the placer after it. A bus's 256 pins stand on every M4 track of a 12.3 um band, so the registers of one bus fill their rows, and the wires between the SRAM edge and the pins on either side jog by up to about 30 um. The promote pins stand on the notch's west edge over the SRAM's span, so most of the promote bus runs east without a turn. Only the entry index and control travel from the tags to the SRAM.

Buffer tags
    The global placer puts the 32 line tags and their compare logic in the west arm between bank 3, the buffer SRAM and the notch, not in the south arm near the demand pins. Placing the tag registers as an array beside the demand pins pushed the producer window into the west arm and overflowed the channels of banks 0 and 2 (run record "Frozen floor plan"), so the tags are left to the placer. The demand round trip then crosses the inner corner twice within its three cycles.

Inner corner
    Every wire between the arms passes the inner corner, so no macro stands within 30 um of it and three rows in every four are blocked within 25 um of it on both arms. Cells fill 37% of the free area on average, so that cap of a quarter keeps the corner clearly below the rest and leaves its tracks to through routes.

Pins
    South edge: commit (314 pins, x 49 to 88 um) and demand (98, x 91 to 118 um), both on M5. West edge, on M4: scan, ``core_rst_n``, ``core_clk``, L2 request and invalidation (y 47 to 88 um), AHB (y 147 to 160.5 um) and above it ``fabric_clk`` and ``fabric_rst_n`` (y 161.5 to 162.5 um), so that the fabric domain and its clock tree stay together; on M6: L2 fill (263, y 166 to 210 um). The notch's south inner edge: probe and response (55, M5). The notch's west inner edge: promote (301, M4, y 166 to 210 um). Each reset synchronizer's first stage is placed before global placement beside the reset pin of the clock that it runs on, so the core-in-reset flag's first stage stands beside ``fabric_rst_n``, and ``core_rst_n`` reaches it across 100 um within its 1,176 ps bound. With all three fabric pins at y 60 um, as in runs R7 and R8, one fabric leaf ran 95 um and three of its clock pins saw 66 ps edges at TT against the 60 ps limit.

Power grid
    M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's supply pins, so the core joins the grid from M8. The SRAMs' M4 supply pins are joined by the M5 straps over each macro. The block's static IR share is 2% of the supply, with each SRAM taken as 3 mW. The kit's 5.4 um pitch on M5 and M6 read 0.61% on the first pass, and every M2-to-M5 via stack takes M2 to M4 tracks where the router is short. The drop of the rails between straps rises with the square of the strap pitch and that of the straps with the pitch, so doubling the M5 and M6 pitch to 10.8 um keeps the drop well inside 2% while it halves the via stacks. M7 stays at 10.8 um. The fill bus takes about 41% of the M6 tracks over the buffer SRAM, so the M6 pitch there must stay at 4.32 um or more, which 10.8 um does.

    The core straps stop at a halo round each SRAM. That halo is 1.46 um, two rows less than the 2 um placement halo, so the rail of every row outside the placement halo crosses a strap end and gets its vias. With both halos at 2 um, the row under the buffer SRAM had its VDD rail on the halo's edge, was fed only from beyond the SRAM's width, and dropped 8.2% in run R7; the rest of the block read at most 1.88%.

    The rows along the buffer SRAM's pin edge hold the fill registers and the hold buffers of the L2 fill inputs, the densest current in the block. With the M5 straps starting 0.3 um from the core's edge, the nearest strap pair stands 8.9 um east of that SRAM's grid halo, those rows are fed from one side only, and run R11 dropped 2.35% (VDD) there against the 2% share. Starting the straps at 4.62 um puts a pair 2.4 um from the halo, and run R12 then read 1.71%. The flow starts them there since run R13.

Implementation flow
-------------------

The flow is a chain of OpenROAD stages under make, each saving its database. A stage is redone when the content of its inputs or of its part of the settings changes.

============== ========================================================================================
stage          work
============== ========================================================================================
synthesis      Yosys with ``read_slang``, SS Liberty, LVT first with RVT and SLVT, hierarchy kept by unit
floor plan     L-shaped die and rows, SRAM pairs, pins by group, scan flop swap, taps and power grid
placement      global placement, scan stitching by location, legalization, a buffer on each input port
               and scan output, repair at SS and FF
clock tree     one tree a clock, SRAM clock buffers, long clock nets buffered, early port registers
               trimmed, the SDC read again, setup and hold repair
global route   route with no overflow allowed, repair on routed wire estimates, incremental route
detailed route M2 to M7 on 12 threads, to the router's limit of 64 passes (run record "Detailed route")
route repair   extraction of the routed wires, slew and hold repair on them with only new and resized
               cells legalized, the touched nets routed again in a session of their own, then a
               second extraction, setup repair by threshold swaps to faster flavours and hold
               repair by swaps to slower ones, both of which keep every wire
finish         fill, database, DEF, netlist, extraction and SPEF, timing at SS and FF, GDS
============== ========================================================================================

Clock trees
    Each clock gets its own tree, built with BUFx12f and BUFx16f buffers, BUFx16f leaves in two clustering levels, and its wires estimated with the M5 values, since the kit's average clock wire is three times as resistive. The tree builder would put the nine SRAMs on a macro tree of their own, clocked apart from the registers around them. Their clock pins are therefore taken off ``core_clk`` before the tree is built. Each SRAM then gets a buffer of its own beside its clock pin, a twin of the nearest leaf buffer of registers on that leaf's feed net, so that it is clocked with its neighbours. The SDC is read again once the tree is built, so that the port budgets count from the mean arrival at the registers. Port registers must sit within 5% of the period of that mean (59 ps for ``core_clk``, 125 ps for ``fabric_clk``), at SS, TT and FF.

Leaf buffers
    The tree builder keeps its buffers out of placement blockages, and the inner corner's capped rows are blockages to it. On the placement of run R13 it left 207 leaf buffers 10 to 44 um from the centre of their sinks, most of them stacked along the edges of the capped area, and one of them, 19 um from its registers, gave 60.2 ps clock edges at TT routed against the 60 ps limit. Each leaf buffer (a tree buffer whose loads are two or more sinks and no buffer) that lies more than 10 um from the centre of its sinks is therefore moved to that centre, unless a macro covers it, before the SRAMs are hung and before the port register trim; the repair's detailed placement puts it on the nearest free site. On R13's placement this moved 203 buffers; the worst clock pin edge at the tree's wire estimate went from 46.1 to 41.9 ps at SS, and the port registers from -29.0 to +18.4 ps of the mean to -26.5 to +37.4 ps at SS: the L1 probe and response registers came 19 ps later, since their leaf now stands 22 um further from its feed and that feed was buffered once more. Routed, in run R14b, the worst clock pin edge at TT is 40.3 ps (59.2 ps in R13b) and the port registers lie within 35.7 ps of the mean at SS, 32.4 ps at TT and 32.2 ps at FF (run record "Leaf buffers and the ECO's slew margin").

Port register trim
    The tree builder stops splitting the register tree when a region holds 15 leaf buffers or fewer, and in the L-shaped outline such a region can span most of an arm. A bottom branch buffer then drives up to 18 leaf buffers over 100 um or more, the leaves at the far end see edges of 180 to 250 ps, and their registers come late. Routing makes those long nets slower still: in run R11 the L2 fill registers were 51 ps after the mean at the tree's estimate and 62.6 ps after it routed. The tree is therefore built with buffers every 60 um along its branches (30 um at branch points), and once it stands every clock net longer than 60 um is buffered. That brings the late registers in, but it moves the mean later, and registers on short branches are then up to 58 ps early. Each port register of ``core_clk`` that is more than 25 ps early at both corners gets a buffer stage of its own behind its leaf, one stage a pass and three passes at most. On the placement of run R12 this held every port register between -25.0 and +20.8 ps of the mean at SS and between -12.6 and +23.3 ps at FF, at the tree's wire estimate (run record "Port register clock"). The 25 ps limit leaves the rest of the 58.8 ps window to routing and to the late kit update.

Scan enable in the flow
    The flow reads the functional SDC with ``scan_en`` left free, so that repair also sees the shift paths and fixes their hold. Its setup is not held to the core period, because ``scan_en`` changes only between shift and capture at the 10 ns shift clock. Sign-off reads the same SDC with ``scan_en`` held low, and the shift SDC with it held high and both raw resets held inactive, as they are while the chains shift.

Wire estimates
    Every estimate before extraction takes the kit's layer capacitance times 1.25. With the kit's own figures the routed block of run R7 read 81 ps better at the placement estimate than after extraction (-29.0 ps against -110.4 ps of SS setup), so repair at global route met setup on paper and left it to the routed wires; with 1.3 the estimate read 25 ps worse. The late kit update's factors multiply this one.

Repair margins
    Setup is repaired to zero slack and hold to 10 ps, after the tree and on global route wires. On the extracted routed wires, slew and hold are repaired first, hold to 5 ps, and each net that this changes is estimated from placement, since the router's guides miss some pins. Every net touched is routed again, and rerouted nets detour round the wires already drawn: in run R9 a repair of 239 cells rerouted 466 nets and took setup from -8.6 ps to -152.6 ps. Setup on the routed wires is therefore repaired last, and only by swapping cells to a faster threshold flavour, which the kit draws with the same metal, so no wire changes (run R9b: -64.7 ps to -0.4 ps with seven swaps). The swaps are chosen in a timing session and made in a session without the router, because the incremental global route that a swap needs in the timing session drops the wires of the nets that it marks. Hold misses left after that route are closed the same way, by moving cells of the failing path to a slower flavour, and a swap stays only if setup holds at every corner (on R12's routed database: -2.1 ps of FF hold to +2.1 ps with four swaps). The SRAM inputs need 50 ps of hold at every corner, which their Liberty hold arcs carry. Hold repair on global route and routed wires may use the kit's hold buffers (HB1xp67 to HB4xp67), which the late kit update leaves allowed. Slew and setup repair may not, since slew repair in R7 took an HB1xp67 as a load buffer and its 913 ps edge cost 330 ps on one path. The flow repairs setup to zero slack and does not hold the 30 ps kept for the late kit update, so the update's ECO carries its whole loss (48.9 ps of SS setup on the extracted database of run R13b, 40.2 ps on R11). The ECO repairs slew, to 4% under the limit, and hold on the frozen database's extraction under the update, routes the touched nets again and then takes setup back by threshold swaps, as the repair on routed wires does. Resizing for setup before that route was tried and lost far more to the detours of the rerouted nets than it gained (run record "Late kit update and its ECO"). The slew margin is meant for the change that the rerouted nets make to their neighbours' extraction: in run E4, repaired to the limit itself, a net read 314.6 ps before the route and 321.7 ps after it, against 320. In run E6 the margin did not cover it: a net read 297.0 ps before the route and 323.5 ps after it. The ECO therefore ends with a slew swap on the routed wires. The driver of each net whose pins lie within 3% of the limit (310.4 ps) on the extraction of the routed ECO moves to its fastest flavour, which the kit draws with the same metal, so that no wire changes. The swaps are judged together, since judged one at a time each took over a minute of timing update in a trial on a placed database. A swapped cell that lies on a path below the setup floor (the repair's margin, or the figure before the swaps if lower) or the hold floor (zero, or the figure before if lower), or that loads a net of such a path, goes back to its flavour, and the stage fails if the floors still do not hold. In run E7 it swapped one driver, an AO32x1 of the pair table whose five loads read 323.5 ps at SS, to its SLVT flavour, and left no pin over 310.4 ps, with SS setup and FF hold unchanged (run record "Leaf buffers and the ECO's slew margin"). A margin of 30 ps at every repair would add buffers and upsized cells across the block, in the areas where the router is already short.

Functional ECOs
---------------

RTL changes made after release 1.0 are carried by functional ECOs on the kit-update ECO's routed database, so the frozen RTL and scripts stay as they are. The stages are one make template (``flow/functional_eco.mk``) with the scripts ``flow/patch_link.tcl``, ``flow/functional_patch.py`` and ``flow/functional_eco.tcl``, and each ECO is an instance of it (``flow/snapshot.mk``, ``flow/promote.mk``). An ECO's patches are applied in order to a copy of ``rtl/`` and ``tb/`` under ``build/``, and the copy is synthesized with the frozen settings and with the update's barred cells left out.

============ =============================== ========================= ===================================
ECO          patches, in order               sign-off configuration    state
============ =============================== ========================= ===================================
snapshot     ``eco/snapshot/snapshot.patch`` ``l1d_prefetch_snapshot`` delivered to the core top level
promote      ``eco/promote/promote.patch``,  ``l1d_prefetch_promote``  not delivered, timing not closed
             ``eco/promote/snapshot.patch``
============ =============================== ========================= ===================================

Patch stage
    The patch stage links the patched netlist and compares it with the database. Every net gets a 4,096-bit simulation word from random values at the registers, macros and input ports. The values are drawn with a probability of one from 1/128 to 127/128, and in some segments as one shared word with a few bits flipped, so that priority chains and wide compares see both outcomes. An endpoint (a data input of a register, clock gate or macro, or an output port) whose word differs has changed. One whose cone reaches a new register or a redriven select stays unchanged only with a SAT proof. A changed endpoint's fan-in cone is copied from the patched netlist back to database nets that a SAT proof (Glucose, over the same register, macro and port variables) shows equal. Where a port's net and its port buffer's output carry the same word, a copied gate takes the buffer's output, so every input port still drives its buffer alone. Gates that no longer drive anything are removed. Each new flop becomes the database's scan flop, takes the clock leaf and scan enable of the first changed register, and joins that register's chain right after it. Each new cell starts at the mean of its placed neighbours. A change that moves no endpoint's word outside the proven cones would be missed by the patch stage, and the sign-off equivalence check of the ECO's configuration then fails.

Kept select
    Where a change is the select of a multiplexer alone, copying every changed cone would copy the whole multiplexer. Such an ECO keeps the select as a net in its synthesis and in a reference synthesis of the frozen RTL, which serves only to find the old select in the database. Only the promote ECO keeps one (``request_pick``), since a copy of every changed cone there takes the whole 42-bit request line multiplexer behind the pick (1,794 cells in run PR1). The database nets that carry the old pick or its complement are found by their words and a SAT proof against the reference synthesis, and each is driven from a copy of the new pick through a buffer or inverter in its old driver's place. The database is then compared as it will be after that change, so the multiplexer, the identifier encoder and the request marks behind the pick stay. The new pick is copied first, and its copy uses no net behind the old pick.

Repair stage
    The repair stage legalizes the new cells with every other cell locked. It then repairs slew, setup and hold under the update, on the start database's extraction for the nets that the patch left alone, and routes the touched nets again. The incremental global route ignores nets made outside its session, so each patch net without guides is made again after the route starts, and the stage stops if any net is left with neither wires nor guides, since the detailed router passes such a net in silence. A patch can lengthen the paths into output port registers, which have hundreds of ps to spare on their output side. A port register that still fails setup after the first repair therefore gets a clock buffer of its own behind its leaf, one stage a pass and two at most, while its latest arrival stays 18 ps or more inside the window of 5% of the period after the mean arrival, and setup is repaired again after each pass. In the promote ECO these are the L2 request's port registers, behind the new pick. The threshold swaps, the slew swap and the finish follow as in the kit-update ECO.

Snapshot ECO
    ``eco/snapshot/snapshot.patch`` changes ``prefetch_regs`` as described under Registers and the snapshot handshake, with the assertion ``snapshot_hold``, and adds the bench test ``snapshot_reset``, which follows the core reset test in the same run (``+test=core_reset +then=snapshot_reset``), since the bench allows twelve runs. The ECO keeps no select, so it has no reference synthesis. ``make snapshot`` builds it, ``make snapshot-views`` writes its views and ``make snapshot-signoff`` runs its sign-off, report and own checks. ``make snapshot-test`` runs the bench, coverage and mutants of the patched RTL, and is part of CI. ``make signoff`` rebuilds the frozen block, the kit-update ECO and the snapshot ECO, each with its sign-off, report and own checks.

Promote ECO
    ``eco/promote/promote.patch`` changes the buffer RTL to the pick under Promote ECO pick and adds the bench test ``promote_bound``, and ``eco/promote/snapshot.patch`` is the snapshot change rebased onto it. The hold clears the request select's allowed term, so every use of the pick keeps its release 1.0 form and only the pick itself changes. ``make promote`` builds it. The promote ECO is not delivered, because its timing does not close yet. Its last run, PR8 at commit ``df85c67``, routes to zero DRC markers with +1.2 ps of SS setup, but misses FF hold by 2.1 ps (TNS -3.4 ps) after the threshold swaps, and 30 of its patch nets have no wires. Both faults lie in the patch and repair stages of that commit (new gates on port nets ahead of their buffers, and patch nets that the incremental global route ignored), which later commits mend. The promote ECO has not been run with the mended stages. Its patches and ``flow/promote.mk`` stay in the tree, outside ``make signoff`` and CI. It runs at ``df85c67``. At later commits ``make promote`` runs the same stages through the template, and no such run has been made to the end.

Sizes and margins
-----------------

Area and outline
    The first estimate is 9,600 um2 of standard cells and 7,174 um2 of macros (8 x 702.2 + 1,556.1). At 52% utilization of the L that needs 32,300 um2: a 220 x 220 um bounding box less a 127 x 127 um notch gives 32,271 um2. Utilization is (synthesized cells after scan replacement + macros) / L area. The outline is corrected after the first synthesis and is fixed at RTL freeze.

    The first synthesis gave 7,369 um2 of cells (7,741 um2 at WINDOW_ENTRIES = 38), far below the estimate, so the 220 um box would have been 47% full. The arms cannot shrink below 93 um, which two facing SRAM pairs need, so the box was made 204 x 204 um with a 111 x 111 um notch (29.6% of the box) and both arms 93 um wide: 29,295 um2 of L. With WINDOW_ENTRIES = 38 the floor plan holds 8,412 um2 of cells after scan replacement and 7,174 um2 of macros (by their LEF sizes), 53.2% of the L. The check allows 52 +/- 2%. The RTL at freeze, with the tag holding register, fills 53.5% of the L at the floor plan, and the outline stays as it is.

Cell count and window size
    The first synthesis (SS Liberty, LVT first, hierarchy kept) gave 48,135 logic cells with WINDOW_ENTRIES = 32, of which the window took 12,311 (385 a entry). WINDOW_ENTRIES = 38 is the size nearest the planned 50,000: it gave 50,184 logic cells and 56,504 cells with buffers (synthesis of the commit that set it; 49,262 logic cells at 36 in a trial run). Logic cells exclude buffers and ties, as the sign-off size check counts them.

    =================== ======== ======== ======= ========
    unit                cells    logic    flops   um2
    =================== ======== ======== ======= ========
    ``producer_window`` 16,501   14,453   3,235   2,493.8
    ``pair_table``      8,360    7,543    1,043   1,026.3
    ``prefetch_queue``  13,323   11,507   1,898   1,726.4
    ``prefetch_buffer`` 16,499   14,983   2,647   2,250.5
    ``prefetch_regs``   1,794    1,688    381     240.7
    top and resets      27       10       4       2.9
    total               56,504   50,184   9,208   7,740.6
    =================== ======== ======== ======= ========

    The macros add 7,021.2 um2 by their Liberty areas.

Clock budget
    1,176 ps less 35 ps setup uncertainty and the 5% OCV derate on the data path. The SRAMs have typical views only and get a 10% derate.

Port budgets inside the block
    (1,176 - outside - 35 uncertainty - 35 setup - 59 port skew) / 1.05:

    =================== ======= ========
    interface           outside inside
    =================== ======= ========
    commit              650     378 ps
    demand              530     492 ps
    L1 probe, promote   470     550 ps
    L2                  590     435 ps
    AHB-Lite            1,250   2,076 ps (of 2,500)
    =================== ======= ========

Tightest stages
    Training cycle 2 (about 925 ps with 170 um of wire) and lookup cycle 1 to the north-west banks (about 830 ps, 117 ps of it SRAM hold buffers). The SRAM stage is 240 ps clock to data (derated), 130 ps of compare, and a flop.

Vt
    LVT first. SLVT is held to at most 28% of the cells, counted by our own script.

Timing margins
    The placed trial netlist must be within 5% of the period at SS, with scan, clock gates, OCV and uncertainty in. The specification keeps 30 ps of setup slack at SS for the late kit update's 12% rise in wire capacitance. The flow does not repair to it, so the update's ECO repairs the whole loss (see Repair margins).

Known weaknesses
----------------

These were found by reasoning, by the protocol models or while writing the bench, and are not yet fixed or bounded.

- Promote reads wait while fill beats arrive in consecutive cycles, and the request pick takes no account of promotes, so an L2 that fills every cycle delays promotes without bound. The bench's L2 leaves a free cycle after three beats. The promote ECO's hold bounds the wait (see Promote ECO pick), but it is not delivered.
- The request pick takes the lowest pending entry, so with L2_LIMIT at 1, or an L2 round trip over 8 cycles, a pending entry can wait for its request for as long as lower entries are allocated again, and a demand hit on it is not promoted meanwhile. The promote ECO's order in turn would send it after at most 31 other requests.
- A promote starts only when its output stage is empty, so promotes run at one line every 5 cycles at best.
- The walker's duplicate compare does not wait for the buffer's answer, so a candidate can be dropped for a line that the walker then does not probe.
- ``ahb_hsize`` is ignored, so a byte or halfword write writes the whole register.
- The line tags stay in the west arm, so the demand round trip crosses the inner corner twice within its three cycles, and every wire between the arms runs through the capped inner corner. The floor plan routes to zero markers in about 33 minutes (runs R13 and R14), but the corner has the least room of the block for any later change.
