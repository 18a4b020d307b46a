Promote ECO
===========

Release 1.0 let every fill beat win the buffer SRAM, so an L2 that fills in every cycle could hold a promote off for as long as the block kept requesting. The promote hold and the request order of the interface specification ("A fill against a promote at the buffer SRAM", "Requests in turn") fix that. They are carried by a functional ECO on the routed database of the kit-update ECO (E8), as the plan describes under "Promote ECO". This record covers the first run of that ECO, PR1.

Specification, models and bench
-------------------------------

The review of the changed sections found five cases (design review, H1 to H5). H2 is a second fault of release 1.0, not of the hold: the lowest-first request select can leave a pending entry without its request for as long as lower entries are allocated again, so the ECO also sends requests in turn. The pipeline model with the 1.0 rule and an L2 that fills whenever it holds a beat loses more promote reads to fills than there are beats in flight after 12 cycles, and then repeats a 2-cycle loop without end (``make model MODEL_FAULT=no-promote-hold``). With the hold both models pass (plan, "Protocol models").

The bench gains the test ``promote_bound``, run after ``latency`` in the run ``test=latency,then=promote_bound``, so the bench keeps twelve runs. Its L2 returns a beat in every cycle that it holds one and returns credits a cycle later, both lanes commit pointer walks so that the block keeps allocating, and every promote is checked at the ports against max(h + 18, f + 21) + 5k. On the 1.0 RTL the run fails. Its first error is the reference model's request order, since the model follows the new rules:

::

    ERROR core cycle 1045: L2 request of line 1129fe42903 entry 0, expected line 3d2bba300d6 entry 20
    BENCH FAIL: 5 errors in test promote_bound

With the error limit raised, the same run stops on the bound itself:

::

    BENCH FAIL: promote of line 1fbce678734 (entry 1, hit on demand0_hit in cycle 1933, last fill beat in cycle 1935, due from cycle 1937) not offered by cycle 2112, with k = 0 so far: bound exceeded

With the patch it passes. It checked 200 promotes (40 timed from the hit, 160 from the last fill beat). The longest wait from a hit was 144 cycles, on a pending line that waited for its fill. The largest k was 5, and the least margin to the bound was one cycle. In the quiet phase a beat arrived in 400 of 400 cycles (``FIGURE fill_beat_share 1.000``), and in the hit phases in 4,041 of 5,350 cycles, with at most 70 in a row. All twelve runs take 3.5 s of simulation together. On the patched RTL, coverage reads 98.999% of lines and 98.077% of branches, and the mutant draw catches 29 of 30 and 20 of 20 in control logic (survivor 6 as before).

Weaknesses of the test, as found while writing it:

- k reached only 5 of the 31 that the bound allows, and ``l1_fill_ready`` is always high, since the bound holds only then.
- No mutant of either draw falls in the hold or the request pointer, so the evidence that the new checks catch a fault is the 1.0 RTL and the sign-off fault ``promote_rule_1_0``.
- The watch keys a line's last fill by line and entry. A line allocated again to the same entry and hit before its new request would be timed from the old fill, a false failure that cannot pass a fault.
- The case of design review H2 (L2_LIMIT at 1 and a slow L2) is not a test of its own. The reference model predicts every L2 request of every run, which a select out of turn fails.

Patch
-----

The patched RTL was synthesized with the frozen settings and the update's barred cells left out. The patch stage found the changed endpoints and copied their cones:

::

    changed endpoints: 185
    registers added: 6
    cells added: 1794
    cells removed: 1588
    proofs: 1921 equal, 44 differ, 0 undecided

The changed endpoints are the 32 entries' requested, pending, filled and dropping flags, the 42 request line and 5 request id bits, the credit and outstanding counts, ``l2_req_valid`` and the request clock gate's enable. The new registers are ``promote_hold`` and the five bits of ``request_pointer``. Because the pick of the request select changes, the request line multiplexer (42 bits of 32 entries) is copied whole, which is most of the 1,794 cells.

The first version compared simulation words alone. With 256-bit uniform words, ten of the 32 requested flags looked unchanged, since a lowest-first pick past entry 10 is rare under random values. Biased and shared-word segments found them, but the sign-off equivalence check (``signoff run --only equiv`` on the patched database) still failed on 97 registers, then on 41 and on 4: a cut at a database net with an equal word was wrong behind a wide compare. Cuts now stand only on a SAT proof, and a net that reaches a new register is always copied. A refuted proof had also left its miter asserted in the solver, which made later proofs unsound; after that fix the early equivalence check passed on the patched database (6 of 6 items, 46 s).

Placement and route
-------------------

PR1 to PR4 ran ``make promote`` on the routed databases of R16 and E8, copied unchanged into a build folder of their own, so that only the promote ECO's stages ran. They differ only in where the new cells start.

PR1 put each new cell at the mean of its placed neighbours. The repair stage then read, at SS under the update:

::

    == patched, 1794 cells added
    ss setup wns -15.3 ps tns -29.1 ps hold wns -10.3 ps tns -30.5 ps
    == repaired and legalized, 2049 cells added or changed
    ss setup wns -3.5 ps tns -6.7 ps hold wns 9.4 ps tns 0.0 ps
    ff setup wns 148.0 ps tns 0.0 ps hold wns 3.6 ps tns 0.0 ps

Setup repair began at -361.5 ps (the request line bits) and ended at -3.5 ps, with 610 cells resized (406 of them threshold swaps) and 56 buffers. The incremental global route of the 4,414 touched nets took most of the stage's 29 minutes. The detailed router's first pass left 33,379 markers, against 2,080 for the kit-update ECO's 222 nets (E8). Of the 12,689 left after its second pass, 4,766 lay in one 20 um square of the tag area (x 40 to 60 um, y 100 to 120 um) and most of the rest in the squares around it, mostly end-of-line keep-outs and shorts on M2 and M3. The mean positions had stacked the copied multiplexer there. The router then stopped on a pin without access (DRT-1231, a scan input of the producer window) and began again from a new session, whose passes read 33,374, 12,480, 10,570, 8,365 and 8,033 markers. It was stopped there, after 86 minutes, for the landing.

PR2 gave each new cell the nearest place that a removed cell had left. That scattered the multiplexer, and setup repair ended at -304.1 ps after inserting 488 buffers, so it was stopped before its route. PR3 gave each new cell the place of the removed cell that shared most of its input nets (773 of the 1,794 found one) and the mean of its neighbours otherwise. Setup repair ended at -153.0 ps, and it was stopped too.

PR4 unplaced the new cells and ran the global placer incrementally at the flow's density (0.60) with every other cell locked. Tried first on PR1's patched database, it moved the new cells by 72 um on average from their mean positions and moved no other cell. In the run, slew repair inserted 1,124 buffers on 452 nets, and setup repair ended at -1,081.9 ps at SS and -340.0 ps at FF, so it was stopped too. The placer spreads the cells to the target density, which is far lower than the tag area's, and the request line paths stretch across the arm.

The scripts went back to PR1's placement, and PR1's router was stopped after the fifth pass of its second session.

===== ==================================================== ============== ===================================================
run   new cells start at                                   SS setup after route
                                                           repair (ps)
===== ==================================================== ============== ===================================================
PR1   mean of placed neighbours                            -3.5           8,033 markers after five passes of the second session
PR2   nearest freed place                                  -304.1         not run
PR3   place of the removed cell with most shared inputs    -153.0         not run
PR4   incremental global placement, other cells locked     -1,081.9       not run
===== ==================================================== ============== ===================================================

What follows from it:

- The request order (design review H2) changes the request select's pick, and with it the function of the whole request line multiplexer, so the patch copies 1,794 cells where the hold alone would copy the counters, flags and the request enable. A patch that keeps the old multiplexer and moves its select inputs to the new pick would avoid the copy; the patch stage does not look for such a substitution.
- Short of that, the copied multiplexer needs a placement with the old one's spread and the new one's wire lengths, for example the global placer held to the tag area's own density, or a region round the old cells.

Rebuilt start databases (R17, E9)
---------------------------------

The build folder was lost with a change of machine, so ``make eco`` ran on a clean checkout of ``ff82cc3`` with an empty build folder, as the only heavy job. It took 2 h 10 min. Every timing figure equals R16's and E8's: the frozen block reads +6.4 ps of SS setup and +2.0 ps of FF hold, the frozen database under the update -37.8 ps, and the ECO +0.1 ps and +1.5 ps, since the stages run on fixed thread counts. ``ff82cc3`` differs from ``9b78c8b`` in the kit-update ECO's scripts (its procedures moved to a shared file, its own equivalence script removed), which changed none of its results.

Select redrive (PR5, PR6)
-------------------------

The multiplexer that PR1 copied only follows the pick, so the patch was rewritten to leave it in place. The hold now clears the request select's allowed term, so the pick is empty while a promote is due and every use of the pick keeps its 1.0 form (the bench, coverage and mutants pass as before). The patched netlist and a second synthesis of the frozen RTL both keep ``request_pick`` as a net. The patch stage finds the nets of E9 that carry the old pick or its complement, proves each against the reference synthesis, and drives them from a copy of the new pick through a buffer or inverter in the old driver's place. The database is then compared as it will be after that change. On E9, with the snapshot patch in as well:

::

    select nets: 32 patched, 187 in the database
    changed endpoints: 68
    registers added: 6
    cells added: 728
    cells removed: 280
    select nets redriven: 39

The 42 request line and most request id endpoints no longer change, and of the entries' 128 requested, pending, filled and dropping flags only 18 change, so the multiplexer stays where the frozen placement put it. The changed endpoints are the credit and outstanding counts, ``l2_req_valid``, the request clock gate, four id bits, 18 entry flags, and the snapshot's 32 bits, clock gate and index.

PR5 (``36e3174``) ran ``make promote`` in the build folder of R17 and E9. Its repair stage read:

::

    == patched, 728 cells added
    ss setup wns -309.2 ps tns -9894.0 ps hold wns -3.2 ps tns -3.4 ps
    ff setup wns 148.0 ps tns 0.0 ps hold wns -11.8 ps tns -41.2 ps
    == repaired and legalized, 1606 cells added or changed
    ss setup wns -213.9 ps tns -6182.3 ps hold wns 9.4 ps tns 0.0 ps
    ff setup wns 148.0 ps tns 0.0 ps hold wns 5.0 ps tns 0.0 ps

Slew repair took setup from -309.2 to -504.1 ps, and setup repair (1,467 cells resized, 121 buffers, 228 pin swaps) brought it to -213.9 ps with 44 endpoints still failing, all of them request line bits. It was stopped during its incremental global route. PR6 (``0b0a27e``) also maps the copy through the patched netlist's synthesis buffers and inverter pairs, which took the added cells to 645 and the patched figure to -290.1 ps, and was stopped during its setup repair, since the path below shows that the approach cannot close as it stands.

The worst path (``runs/excerpts/pr6_request_line_path.txt``) runs from ``request_pointer[4]`` through the copied pick to the redriven select net and then through E9's own logic to ``l2_req_line[6]``. The new pick takes 483 ps from the pointer's output: the mask from the pointer (79 ps), six levels of OR4 and OR5 for the prefix (292 ps) and the choice between the upper and the whole search (69 ps). From the select net on, E9's chain of four buffers (fanout 10 each, 217 ps) and its multiplexer (525 ps, the last AOI211 driving 15.5 fF with a 250 ps edge) take 742 ps. On E9 itself the same endpoint has 0.1 ps of slack and is the block's worst path. There the late input is the allowed term, from ``outstanding_count``, which reaches the select net 207 ps after the count's output, and no path through the lowest-first search is later. So the request order costs about 280 ps on a path with no slack, whatever the placement of the copied pick. Mapping the patched netlist against a tighter delay target changed nothing: at 500 ps instead of 1,176 ps the synthesis wrote the same netlist byte for byte.

Mask and one-stage select (PR7)
-------------------------------

Two changes followed from that path. The patched RTL keeps the entries after the last one sent as a 32-bit mask instead of a 5-bit pointer, so the pointer's decode and its 22 loads leave the path (the mask's next value is the prefix OR that the search builds anyway; the bench, coverage and mutants pass as before). The patch stage also redrives the old pick's buffers, each from the new pick in its own place, so E9's chains of four buffers become one stage. On E9:

::

    registers added: 33
    cells added: 862
    cells removed: 430
    select nets redriven: 187
    == patched, 862 cells added
    ss setup wns -179.4 ps tns -5770.1 ps hold wns -3.2 ps tns -3.4 ps
    == repaired and legalized, 1282 cells added or changed
    ss setup wns -82.7 ps tns -215.2 ps hold wns 9.4 ps tns 0.0 ps
    ff setup wns 148.0 ps tns 0.0 ps hold wns 3.3 ps tns 0.0 ps

Five request line bits still fail. Before repair the worst path runs through the held line's override: the pick reaches E9's logic at 1,026 ps, 495 ps after the pending flag's output, and the override's OR tree, its two buffers and the multiplexer's last gates take 629 ps.

Port register clock (PR8)
-------------------------

The request line registers are port registers, and on E9 their clocks arrive 15 to 28 ps before the mean over all registers (437.3 to 450.6 ps against 465.2 ps at SS), inside the window of 58.8 ps on either side. Their output paths have hundreds of ps to spare, since the port budgets count from the mean. The repair stage therefore gives each port register that still fails setup a clock buffer of its own behind its leaf (``BUFx16f``, as the tree's trim uses), one stage a pass and two at most, while its latest arrival stays 18 ps inside the window, and repairs setup again after each pass. The first run of this stage stopped on a script fault (the step overwrote the corner list, so the timing summary failed), and PR8 is the fixed run (``df85c67``):

::

    == patched, 862 cells added
    ss setup wns -179.4 ps tns -5770.1 ps hold wns -3.2 ps tns -3.4 ps
    == after 5 port register clock buffers
    ss setup wns -18.2 ps tns -18.2 ps hold wns 9.4 ps tns 0.0 ps
    ff setup wns 148.0 ps tns 0.0 ps hold wns 1.4 ps tns 0.0 ps
    == repaired and legalized, 1304 cells added or changed
    ss setup wns -18.2 ps tns -18.2 ps hold wns 9.4 ps tns 0.0 ps
    ff setup wns 148.0 ps tns 0.0 ps hold wns 3.3 ps tns 0.0 ps

The first repair ended at -82.7 ps on five endpoints, as in PR7. The first pass of buffers and repair took it to -35.3 ps on two, and the second pass to -18.2 ps on one, ``l2_req_line[40]``.

The incremental route of the 2,290 touched nets then converged, unlike PR1's. The detailed router (4 threads) left 9,684 markers after its first pass and none after its second. On the extracted routed wires:

::

    == routed after repair, extracted
    ss setup wns -19.8 ps tns -35.3 ps hold wns 9.4 ps tns 0.0 ps
    ff setup wns 148.0 ps tns 0.0 ps hold wns -2.1 ps tns -3.4 ps
    == 6 cells swapped to another flavour
    ss setup wns 1.2 ps tns 0.0 ps hold wns 9.4 ps tns 0.0 ps
    ff setup wns 148.0 ps tns 0.0 ps hold wns -2.1 ps tns -3.4 ps

The threshold swaps (six cells moved to another flavour, five of them by the setup repair) took setup from -19.8 to +1.2 ps, but the hold swaps left FF hold at -2.1 ps (TNS -3.4 ps). No pin was near the slew limit. The finish stage followed. PR8's database is therefore routed with no marker and meets setup, but misses FF hold by 2.1 ps. It was not given to sign-off in this session. ``scripts/port_clock.tcl`` at SS on its final database passes, with no port register outside the window after the clock buffers; the FF run of the same check was stopped by its time-out and has no result.

A timing session on PR8's final database with its SPEF at every corner, run later, names the two failing endpoints: the counter index bits 2 and 1 of the snapshot change, at -2.15 and -1.26 ps of FF hold, both from ``ahb_haddr`` ports. It is the cause found in the snapshot ECO (record "Snapshot ECO"): the patch stage hung the new gates on the port nets ahead of their port buffers. The patch stage from ``3c1278a`` on takes the port buffer's output instead. PR8 was not run again with it, since the promote ECO is not delivered.


===== ========== ==================================================== ============== ============== =============================
run   commit     patch                                                cells added    SS setup (ps)  end
===== ========== ==================================================== ============== ============== =============================
PR5   36e3174    select redrive, snapshot patch                       728            -213.9         stopped in global route
PR6   0b0a27e    as PR5, copy through synthesis buffers               645            -290.1         stopped in setup repair
PR7   94b428a    as PR6, request mask, pick buffers redriven          862            -82.7          repair stage
PR8   df85c67    as PR7, port register clock buffers                  862            +1.2 routed    FF hold -2.1 ps
===== ========== ==================================================== ============== ============== =============================

PR6's figure is before repair. PR7's repair stage ended with its incremental global route, and its route was not started. PR8's figure is on its extracted routed wires after the threshold swaps.
