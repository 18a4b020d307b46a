l1d_prefetch interface
======================

The block sits between the core's retire unit, the L1 data cache, the L2 and the configuration fabric. Every core-side port is synchronous to ``core_clk``, and the AHB-Lite port is synchronous to ``fabric_clk``. The two clocks are asynchronous to each other. Every output is driven by a flop. Every input is registered before any logic, except clocks, resets, scan, the two ready inputs (``l1_probe_ready``, ``l1_fill_ready``), which drive only the load enables of the two-entry output stages at their ports, and the AHB-Lite address phase, which is decoded ahead of its flops so that reads need no wait state (the fabric clock leaves over a nanosecond inside the block for it).

Cycle numbers below count rising edges of ``core_clk``. A transfer is "in cycle n" when it is on the ports during cycle n and is sampled at the edge that ends it.

Ports
-----

Commit
~~~~~~

Two committed loads can arrive per cycle. Lane 0 is older than lane 1 in program order, and either lane can be valid alone (lane 1 with lane 0 idle, for example). There is no ready: a valid lane is always taken (it may be dropped inside, as stated under the pipelines, but is never stalled).

===================== ===== ===== ==================================================
port                  dir   width meaning
===================== ===== ===== ==================================================
``commit{i}_valid``   in    1     a committed load on lane i
``commit{i}_pc``      in    48    its program counter
``commit{i}_base``    in    48    value of its base register
``commit{i}_value``   in    48    value that it loaded (low 48 bits)
``commit{i}_offset``  in    12    signed displacement of its address mode
===================== ===== ===== ==================================================

Demand lookup
~~~~~~~~~~~~~

The L1 asks whether a line is held in the prefetch buffer. Each lane takes one lookup a cycle. The answer of a lookup in cycle n is on ``demand{i}_hit`` and ``demand{i}_entry`` in cycle n + 3, and both are zero in every cycle that answers no lookup or a miss.

===================== ===== ===== ==================================================
port                  dir   width meaning
===================== ===== ===== ==================================================
``demand{i}_valid``   in    1     a lookup on lane i
``demand{i}_line``    in    42    line address (byte address bits 47:6)
``demand{i}_hit``     out   1     the lookup of three cycles earlier hit
``demand{i}_entry``   out   5     the buffer entry that holds the line
===================== ===== ===== ==================================================

A hit means that the line will be promoted to the L1 through the fill port, once, though the fill traffic and the request order can delay the promote without bound (see "A fill against a promote at the buffer SRAM" and "Request order"). The L1 must not fetch a line that hit from the L2.

L1 probe
~~~~~~~~

=========================== ===== ===== =============================================
port                        dir   width meaning
=========================== ===== ===== =============================================
``l1_probe_valid``          out   1     a probe is offered
``l1_probe_line``           out   42    line to look up in the L1 tags and MSHRs
``l1_probe_tag``            out   4     prefetch queue entry of the probe
``l1_probe_ready``          in    1     the L1 takes the probe in this cycle
``l1_resp_valid``           in    1     a response
``l1_resp_tag``             in    4     tag of the probe that it answers
``l1_resp_status``          in    2     0 miss, 1 hit, 2 MSHR hit, 3 reserved
=========================== ===== ===== =============================================

A probe is transferred in a cycle with both ``l1_probe_valid`` and ``l1_probe_ready`` high. Valid does not depend on ready, and an offered probe stays unchanged until it is taken. The L1 answers every transferred probe exactly once, in any later cycle and in any order, with at most one response a cycle. Status 3 is never sent, and the block handles it as hit. A response whose tag names no outstanding probe is ignored.

The L1 keeps two rules on which the buffer's "no line held twice" depends:

- From the cycle in which it makes a demand lookup of line X, and until the fill or promote that serves that lookup is installed, the L1 answers a probe of X with hit or MSHR hit. A response in the same cycle as the lookup counts.
- From the cycle in which it accepts the first promote beat of X, the L1 answers a probe of X with hit or MSHR hit.

It also makes no second demand lookup of a line while a lookup, a promote or its own fill of that line is outstanding, except on the two lanes of one cycle.

L1 promote
~~~~~~~~~~

=========================== ===== ===== =============================================
port                        dir   width meaning
=========================== ===== ===== =============================================
``l1_fill_valid``           out   1     a promote beat is offered
``l1_fill_line``            out   42    its line
``l1_fill_beat``            out   1     0 for bytes 0 to 31, 1 for bytes 32 to 63
``l1_fill_data``            out   256   the beat's data
``l1_fill_ready``           in    1     the L1 takes the beat in this cycle
=========================== ===== ===== =============================================

A promoted line goes out as beat 0 and then beat 1, with no beat of another line between them. A beat is transferred with valid and ready high, and an offered beat stays unchanged until it is taken.

L2
~~

=========================== ===== ===== =============================================
port                        dir   width meaning
=========================== ===== ===== =============================================
``l2_req_valid``            out   1     a line request, one cycle per request
``l2_req_line``             out   42    line requested
``l2_req_id``               out   5     buffer entry that the fill must name
``l2_credit``               in    1     returns one request credit
``l2_fill_valid``           in    1     a fill beat
``l2_fill_id``              in    5     buffer entry of the request
``l2_fill_beat``            in    1     beat number
``l2_fill_data``            in    256   the beat's data
``l2_inval_valid``          in    1     back-invalidation of a line
``l2_inval_line``           in    42    the line
=========================== ===== ===== =============================================

The block holds 8 request credits after a core reset and sends a request only while it holds one. The L2 returns each credit with a one-cycle pulse on ``l2_credit``. It answers each request with two fill beats that carry the request's id, in either order, and beats of different requests may interleave. The L2 is inclusive of the buffer: whenever it invalidates a line in the L1 (another core's store), it sends the same line on ``l2_inval_valid`` no later than it sends it to the L1, at most one a cycle.

AHB-Lite
~~~~~~~~

The fabric reaches the registers through an AHB-Lite slave port on ``fabric_clk``: inputs ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``, and outputs ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``. An address phase is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. Every access is handled as a 32-bit access of the word at ``ahb_haddr[11:2]``, whatever ``ahb_hsize`` says. Writes and reads of CTRL, THROTTLE, STATUS and unmapped words, and counter writes, finish with no wait state and an OKAY response, also while the core is in reset. Unmapped words read zero and ignore writes, and writes to STATUS and the counters are ignored. A read right after a write of the same word returns the new value. Only a counter read can end with ERROR, as a two-cycle response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high).

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ======================================================
port                dir   width meaning
=================== ===== ===== ======================================================
``core_clk``        in    1     core clock, 1.176 ns
``core_rst_n``      in    1     core reset, active low, asynchronous
``fabric_clk``      in    1     fabric clock, 2.5 ns
``fabric_rst_n``    in    1     fabric reset, active low, asynchronous
``scan_en``         in    1     scan shift enable, low in functional mode
``scan_in``         in    16    scan chain inputs (chain 15 is on ``fabric_clk``)
``scan_out``        out   16    scan chain outputs
=================== ===== ===== ======================================================

Each reset must be held low for at least 8 cycles of its own clock with the clock running.

Registers
---------

============= ============ ====== ========================================================
offset        name         access contents
============= ============ ====== ========================================================
0x000         CTRL         RW     bit 0 ENABLE, reset 0
0x004         THROTTLE     RW     bits 3:0 ISSUE_GAP, reset 0; bits 11:8 L2_LIMIT, reset 8
0x008         STATUS       RO     bit 0 CORE_RESET; bit 1 TABLE_READY
0x010-0x02C   COUNTER0-7   RO     event counters, 32 bits each, offset 0x010 + 4 x n
============= ============ ====== ========================================================

Bits not listed read zero and ignore writes.

- ENABLE lets committed loads look up and train the pair table. With ENABLE low no new lookup or training starts, while the window keeps its contents up to date and probes, fills, promotes and demand lookups already under way go on.
- ISSUE_GAP is the number of idle cycles that the queue leaves between two probes that it loads into the probe output stage (0: one probe a cycle). With ``l1_probe_ready`` high it is the gap between probes on the port. After back-pressure, two probes already in the stage can go out back to back. The idle count is compared with the current ISSUE_GAP in every cycle, so a new value also applies to a gap already running.
- L2_LIMIT is the most L2 requests outstanding at once (requested, and not both beats filled). Values 0 and 9 to 15 act as 8. The credits bound it too.
- CORE_RESET is high while the core logic is in reset, as seen in the fabric domain.
- TABLE_READY is high once the sweep of the pair table after a core reset has ended.

CTRL and THROTTLE reach the core domain through two-flop synchronizers. The core logic first uses the new value of a write at the third or fourth rising edge of ``core_clk`` after the fabric edge that ends its data phase. A multi-bit field may show a mix of its old and new bits for one core cycle. Each of them is a rate or a bound, so a mixed value for one cycle has no further effect.

Event counters
~~~~~~~~~~~~~~

The counters count in the core domain, wrap at 2^32 and are cleared by a core reset only. Events of both lanes in one cycle add 2.

=== ================ =====================================================================
n   name             counts
=== ================ =====================================================================
0   SEARCH_MATCH     committed loads whose window search found a producer
1   CANDIDATE        lookups that found a trained producer row and offered a line to the queue
2   BANK_DROP        table lookups, training reads and training writes that lost their bank (once for an access that both lanes share)
3   PROBE            probes transferred to the L1
4   L2_REQUEST       L2 requests sent
5   PREFETCH_DROP    candidates dropped (queue full or duplicate line) and miss answers dropped (no buffer entry, or an invalidation used the tag port)
6   DEMAND_HIT       demand lookups that hit
7   FILL_DROP        fill beats dropped (entry not waiting for a fill, or dropping after an invalidation)
=== ================ =====================================================================

A counter read starts a handshake into the core domain: the fabric side toggles a request bit that names the counter, the core side copies the counter into a snapshot register and echoes the request bit, and the fabric side finishes the read when the echoed bit equals its own. ``ahb_hreadyout`` is low while it waits, at most 12 ``fabric_clk`` cycles when the core is running. A handshake starts only when the echo equals the request bit, so a read that starts within 8 ``fabric_clk`` cycles after a reset of either domain ends (for a core reset, the fabric edge that clears the core-in-reset flag) can first wait for the echo of an earlier request to clear, and then waits at most 20 cycles in all. The value read is the counter at one core cycle between the data phase's start and its end, and a counter shows its events one core cycle after they happen. The snapshot is neither loaded nor cleared while the core is in reset, so a read that ends before the core-in-reset flag is seen returns the count from before the reset. When the core-in-reset flag rises in the cycle that the echo arrives, the read ends with ERROR.

This snapshot rule is carried by the snapshot ECO, which is the block that the core top level takes. In it the snapshot keeps its value through a core reset and the counter index through a fabric reset (see "Resets"). The frozen block and the kit-update ECO clear both, so in them a read that ends in the two fabric edges after ``core_rst_n`` falls can return a mix of the old count and zero with OKAY.

Outcomes where requests meet
----------------------------

Two lanes on one line or one table row
    Lookups of both lanes that read one row (same bank and set) share one read, and each lane compares its own tag. When both lanes offer candidates in one cycle, lane 1's candidate is older in the queue and is probed first, because lane 0's consumer may already have committed. Equal candidate lines in one cycle keep lane 1's and drop lane 0's. Training of both lanes into one row shares one read and one write, with lane 0's consumer merged first. Lookups or training of both lanes into different rows of one bank lose by the bank priority below.

Bank priority
    In each cycle and bank the pair table serves, in this order: lookup lane 0, lookup lane 1, training write lane 0, training write lane 1, training read lane 0, training read lane 1. A request that loses is dropped and counted in BANK_DROP. Nothing stalls.

A table read against a write
    A training read of a set that an earlier training still holds in its pipeline, or writes in the cycle of the read, takes the forwarded set. A lookup that reads a set in the cycle of its write sees the old set.

Demand lookup against an allocation or an eviction
    A miss answer that allocates a buffer entry writes the entry's tag two cycles after the answer is on the ports. A demand lookup compares in the cycle after it is on the ports. A lookup of the allocated line that compares in the allocation's cycle hits the new entry. The entry chosen as victim in that cycle is masked out of both demand compares, so a lookup of its old line misses, and that line is no longer held. The victim is never an entry that a demand has hit.

Demand lookup against a miss answer
    A demand lookup of X on the ports one cycle after a miss answer for X compares in the allocation's cycle and hits the new entry, and a later lookup hits its tag. A lookup in the same cycle as the answer, or earlier, compares before the allocation and can miss. That is why the L1's first rule covers the cycle of its own lookup: it then never answers miss for X, and nothing is allocated.

Probe against a promote
    A probe of a line that is being promoted is answered hit or MSHR hit by the L1's second rule, and the walker moves on. A miss answer for a line that the buffer still holds in any state (pending, filled, promoting, stale or dropping) is treated as a hit and allocates nothing.

Invalidation against a fill, a demand hit or a promote
    An invalidation compares on the buffer's shared tag port in the cycle after it is on the ports, and takes the port ahead of a miss allocation, which is then dropped. Its outcome follows the matching entry's state:

    ============================================ ==========================================================
    entry                                        outcome
    ============================================ ==========================================================
    filled, no demand hit                        freed
    pending, request not yet sent, no demand hit freed
    pending, request sent, no demand hit         dropping: its fill beats are dropped, and it is freed after both
    hit by a demand, pending or filled           stale: it stays, its fill is kept and its promote goes out
    ============================================ ==========================================================

    A demand lookup that compares in the same cycle as the invalidation is ordered first: it hits and the entry becomes stale. Later lookups miss a stale or dropping entry. An invalidation that meets a pending entry in the cycle that its request is sent treats it as sent. The L1 applies every invalidation of X that it receives from the cycle of its own lookup of X until the last promote beat of X to the promoted line: the promoted data serves only the lookups made before the invalidation, and is not kept as a valid L1 line.

A fill against a promote at the buffer SRAM
    A fill beat writes the SRAM in the cycle after it is on the ports and always wins. A promote read waits for a cycle with no fill write. The order of promotes of different lines is free. Requests are picked without regard to promotes, so an L2 that sends a beat in every cycle delays promotes without bound. The promote ECO bounds the wait (see "Promote ECO").

Request order
    Each pick takes the lowest pending entry that is not yet requested. A pending entry therefore waits for its request for as long as lower entries keep being allocated and requested (with L2_LIMIT at 1, or an L2 round trip over 8 cycles, for example), so the request wait, and the promote of a demand hit on that entry, have no bound. The promote ECO sends requests in turn.

A fill for an entry that does not wait for one
    The beat is dropped and counted in FILL_DROP.

Resets
------

Each reset passes a two-flop synchronizer in its own domain. The logic of a domain is in reset from the third rising edge of its clock at which its reset input is sampled low, until the second rising edge at which it is sampled high. The first transfer taken at the domain's ports is the one sampled at the third rising edge at which the reset is high. No port takes a transfer while the logic behind it is in reset: inputs are ignored, and ``l1_probe_valid``, ``l1_fill_valid``, ``l2_req_valid``, ``demand{i}_hit`` and ``ahb_hresp`` are low.

Core reset alone
    The window, the queue, the buffer's tags and states, its replacement pointer (back to entry 0, which decides the ``l2_req_id`` of the first requests), the promote and probe output stages, the credits (back to 8), the snapshot handshake's echo bit and the event counters are cleared. The snapshot register keeps its value (see "Event counters"). Outstanding probes, L2 requests and fills are forgotten, because the L1 and L2 share ``core_rst_n`` and clear their side too. The pair table is then swept, writing every set invalid, since the SRAMs power up with random contents. The sweep takes the 256 cycles that begin with the first cycle in which the ports take a transfer. A commit in the first 255 of them is not looked up, and one in the first 254 trains nothing. Neither drop is counted, and window searches and writes go on. TABLE_READY rises after it. The fabric domain keeps a core-in-reset flag, driven by a two-flop synchronizer of ``core_rst_n`` on ``fabric_clk``. While the flag is set, STATUS.CORE_RESET reads 1, a counter read ends at once with an ERROR response and starts no handshake, a counter read already waiting ends with ERROR, and the fabric side's request bit returns to its reset value. The core side's echo is delayed by one more ``fabric_clk`` stage than the flag, so the flag is seen first. The registers keep their values.

Fabric reset alone
    CTRL, THROTTLE, the fabric side of the snapshot handshake except the counter index (see "Event counters"), and the AHB state return to their reset values. The core logic first uses the reset values of CTRL and THROTTLE at the third or fourth rising edge of ``core_clk`` after the fabric edge at which the fabric logic enters reset. From then on ENABLE is low, so new lookups and training stop while the traffic already under way drains. The counters keep counting. During the fabric reset ``ahb_hreadyout`` is high and ``ahb_hresp`` low, as AHB-Lite requires, and an address phase is ignored.

Scan
----

``scan_en`` high shifts 16 chains: chains 0 to 14 on ``core_clk`` and chain 15 on ``fabric_clk``, from ``scan_in[k]`` to ``scan_out[k]``. The SRAMs' enables are forced off while ``scan_en`` is high, so shift never writes them. Every clock gate passes the clock while ``scan_en`` is high. In functional mode ``scan_en`` must be low and ``scan_out`` is not specified. The chains and their lengths are listed in the scan report of the flow.

Promote ECO
-----------

The promote ECO changes the buffer's request pick so that a promote and a pending entry's request wait a bounded time. It is not part of the block that the core top level takes, and the rules below do not hold at that block's ports.

Promote hold
    An entry is due for promotion from the cycle after it is both filled and hit up to and including the cycle in which the L1 takes its second promote beat. A request picked in the first cycle that an entry is due is still sent, and from the next cycle on no request is picked while any entry is due. When the L1 takes the second beat of the last due line in cycle p, picks resume in cycle p + 2. For a lookup on the ports in cycle n that hits a filled line, ``l2_req_valid`` can therefore be high in cycle n + 3, is low from cycle n + 4, and can be high again from cycle p + 3. Requests picked earlier are filled as usual, and a fill beat still wins the SRAM.

    With ``l1_fill_ready`` high, the first beat of a promote is offered on the fill port by cycle max(h + 18, f + 21) + 5k, where h is the cycle in which its hit is on ``demand{i}_hit`` and f the cycle in which the line's last fill beat is on the ports (for a line filled before its lookup, by h + 18 + 5k). The entry is due from cycle max(h - 1, f + 2), and k is the number of other lines with a promote beat offered from that cycle until this promote's first beat. k is at most 31, so a promote is offered within 173 cycles of its hit or 176 of its last fill beat, whichever is later, and within 18 or 21 when no other line is promoted meanwhile. The plan derives the bound. It holds for every pattern of fill beats that this specification allows, a beat in every cycle included.

Requests in turn
    Each pick takes the first pending entry that is not yet requested, counting round the 32 entries from the one after the entry last sent, and from entry 0 after a core reset. A pending entry is therefore sent after at most 31 other requests.
