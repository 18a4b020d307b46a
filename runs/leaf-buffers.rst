Leaf buffers and the ECO's slew margin
======================================

Two items kept the ECO of run R13b (run E4) from signing off: clock pin slew of 62.3 ps at TT on five registers of one leaf (limit 60), and data slew of 321.7 ps at SS on seven pins of the pair table (limit 320). This record gives the cause of each, the fix, and the runs that judged it.

Clock pin slew: cause
---------------------

The worst clock pins of R13 and E4 hang on ``clknet_leaf_70_core_clk_regs``. Its buffer stood at (90.2, 64.8) um and its 21 registers at y 80 to 88 um, 19 um away. The registers lie in the inner corner's capped area (x 64.9 to 114.9 um, y 65.1 to 89.9 um, and the west arm's strip above it), where the floor plan blocks three rows of every four. The tree builder keeps its buffers out of placement blockages, so it put the leaf buffer on the capped area's south edge. The same happened to most leaves of that area: in R13's clock tree stage, 207 leaf buffers (tree buffers whose loads are two or more sinks and no buffer) stood 10 to 44 um from the centre of their sinks, 64 of them 20 um or more. Most sat in rows at y 64.8 um or x 63.7 to 64.9 um, the edges of the capped area, and the ``age_clk`` leaves on the east die edge at x 212.8 um. The routed wire from such a buffer to its registers is long, and the edges at its far end are slow: 60.2 ps at TT in R13, 59.2 ps in R13b after its driver went to SLVT, and 62.3 ps under the update's wire capacitance in E4.

Clock pin slew: fix
-------------------

``flow/cts.tcl`` (commit ``c228414``) moves each leaf buffer that lies more than 10 um (setting ``leaf_buffer_max_offset``) from the centre of its sinks to that centre, unless a macro covers the centre, right after the tree is built and before the SRAMs are hung on it, the long clock nets are buffered and the port registers are trimmed. The repair's detailed placement then puts each moved buffer on the nearest free site; the capped area leaves one row in four open. The stage writes ``reports/leaf_buffers.rpt``.

Run C1 is the clock tree stage of ``flow/cts.tcl`` with the move, run from the working tree before ``c228414`` on R13's placed database (its ``3_place.odb``), and measured with the tree's placement wire estimate, one corner a session. R13's own clock tree stage is the reference.

============================================ ================== ==================
figure                                       R13                C1
============================================ ================== ==================
leaf buffers moved (kept: centre on a macro) -                  203 (4)
SS setup WNS / TNS after repair              -8.2 / -43.3       -6.0 / -34.3
SS hold WNS after repair                     -54.1              -43.1
FF hold WNS after repair                     -55.4              -41.3
worst register clock pin slew, SS / TT / FF  46.1 / 42.3 / 41.9 41.9 / 37.5 / 36.6
port registers from the mean, SS             -29.0 to +18.4     -26.5 to +37.4
port registers from the mean, TT             -17.7 to +19.7     -17.3 to +35.3
port registers from the mean, FF             -14.5 to +23.5     -13.0 to +34.0
trim buffers                                 53                 58
============================================ ================== ==================

Timing in ps. The port register window is 58.8 ps either side of the mean. The late side grew: the L1 probe and response registers (``l1_probe_valid``, ``spare_valid``, ``probe_count``, ``response_status``) hang on ``clknet_leaf_65_core_clk_regs``, whose buffer moved from y 65.1 to 86.9 um, 22 um further from its feed, and the long-net buffering then put one more buffer on that feed. They arrive 24 ps later than in R13 (478.8 against 454.6 ps at SS). That is inside the window with 21 ps to spare at the estimate; R13 gained about 5 ps from the estimate to the routed wires.

The figures of the routed block are those of run R14 below.

ECO slew: cause and fix
-----------------------

The seven pins are the loads of ``u_pair_table/_03030_``, driven by an AOI21x1 over 53 um of wire (20.5 fF), and two loads of ``u_producer_window/_15808_``. On the frozen database's extraction under the update, which the ECO's repair reads, the first net stood at 314.6 ps and the second at 315.8 ps, under the limit, so the repair left them. After the ECO routed 113 nets again, the extraction gave 321.7 and 320.2 ps: the rerouted neighbours changed their coupling. The ECO's ``repair_design`` now repairs slew to 4% under the limit (``-slew_margin``, setting ``eco_slew_margin`` in the ECO's settings), 307.2 ps, which covers the 7.1 ps shift seen.

Run E5 is the ECO scripts of ``c228414`` (``flow/eco.tcl`` and the ECO's settings copied into a checkout of ``811792b``) on R13b's frozen database, with ``make eco``. Its figures, from the ECO's finish stage (update RC, extracted):

=============================== ============ ============
figure                          E4           E5
=============================== ============ ============
cells added or changed          72           142
nets routed again               113          234
router time, 4 threads          22 min 36 s  32 min 54 s
threshold swaps after the route 69           73
SS setup WNS                    0.0          +0.2
SS hold WNS                     +11.1        +10.2
FF hold WNS                     +2.0         +0.8
slew misses in the finish check 7            0
=============================== ============ ============

``signoff run`` on E5 with ``--only electrical,clocks`` passed electrical (13 of 13 items) and left clocks open with the same miss as E4, 62.32 ps at TT on five pins of ``clknet_leaf_70_core_clk_regs`` (``runs/excerpts/e5_signoff_partial.txt``): the slew margin does not touch clock nets, and R13b's tree is the one without the moved leaf buffers.

Run R14 and R14b: the frozen block with moved leaf buffers
----------------------------------------------------------

R14 is ``make signoff`` on a clean checkout of ``c228414`` with an empty build folder. Its clock tree stage equals C1 (same placement, same figures). Global route ended with no overflow and +0.1 ps of SS setup after its repair (R13: -16.5 ps). The router took 29 min 54 s on 12 threads to zero markers (peak 14.0 GB). The threshold swap stage then crashed (signal 11 in ``Path::vertex``): its hold swap loop read the path objects of a timing search after a swap had changed the timing graph, which had not happened in R12 and R13. ``5230bf0`` reads the failing paths into endpoint and cell names before any swap. R14b is ``make signoff`` at ``5230bf0`` in R14's build folder; since the stages are redone by the content of their inputs, only the swap stage and the stages after it ran again, so their inputs are those of a build from empty at ``5230bf0``. The stages of R14 and R14b together took 100 minutes after synthesis.

``make signoff`` on R14b gave SIGNOFF PASS for ``l1d_prefetch`` (29 checks passed; ``runs/excerpts/r14b_signoff.txt``), and every own check passed.

===================================== ========================= =========================
figure                                R13b                      R14b
===================================== ========================= =========================
worst register clock pin slew at TT   59.2 ps                   40.3 ps
port skew, ``core_clk``, SS / TT / FF 45.1 / 31.3 / 26.2 ps     35.7 / 32.4 / 32.2 ps
setup at SS / TT / FF, func           +1.5 / +139.9 / +147.3 ps +6.4 / +141.2 / +148.7 ps
hold at SS / TT / FF                  +10.9 / +8.4 / +4.8 ps    +5.6 / +6.5 / +2.0 ps
IR drop, VDD / VSS                    1.55% / 1.71%             1.53% / 1.74%
cell area                             10,014 um2                10,021 um2
wire length                           862,239 um                864,417 um
===================================== ========================= =========================

Run E6: the ECO of R14b
-----------------------

E6 is the ECO within R14b's ``make signoff``. The frozen database read -37.8 ps of SS setup under the update (R13b: -48.9 ps). The ECO added 129 cells, routed 222 nets again in 25 min 34 s on 4 threads and made 67 threshold swaps. It ends at +0.1 ps of SS setup and +1.5 ps of FF hold (``runs/excerpts/e6_eco_report.txt``; ``make eco-report`` passed). ``signoff run`` on E6 ended in SIGNOFF FAIL with 29 checks passed (``runs/excerpts/e6_signoff.txt``). Clocks passed, with 42.6 ps of clock pin slew at TT. Electrical failed: five loads of ``u_pair_table/_03896_`` (an AO32x1 driving 53 um of wire) reached 323.5 ps at SS. On the frozen extraction under the update that net read 297.0 ps, under the 4% margin, and its wire capacitance grew from 17.3 to 18.9 fF once its neighbours were routed again. The margin therefore does not bound the shift.

A stage that would swap the drivers of such nets to SLVT after the route, keeping every wire, was written and tried on E6's databases. As written, it read the slew of every pin of the block one at a time, and it had not finished after an hour. It was stopped and is not in the flow. The miss stays in ``signoff/pending``.

Slew swaps on the routed wires of the ECO
-----------------------------------------

The ECO's last repair before the route reads the frozen wires' extraction, and the route of the touched nets then changes their neighbours' capacitance, so a margin before the route does not bound the slew after it (E4 with none, E5 and E6 with 4%). Commit ``a6ae6be`` adds a stage after the ECO's threshold swaps, ``flow/eco_slew_swap.tcl``: on the extraction of the routed ECO it reads the timer's list of pins over the library's limit tightened by 3% (310.4 ps), and moves the driver of each such net to its fastest flavour, which has the same footprint and metal, so no wire changes; ``flow/apply_swaps.py`` makes the swaps on the routed database. The swaps are judged together. A swapped cell on, or loading a net of, a path that falls below the setup floor (the repair's margin, or the figure before the swaps if lower) or the hold floor (zero, or the figure before if lower) goes back to its flavour, and the stage fails if the floors still do not hold.

The stage was tried on a placed database of the working tree (``3_place.odb``, with placement parasitics in place of the routed extraction and a 10% margin): it swapped 109 drivers, and the pin that led the list went from 352.4 to 310.1 ps at SS. Judged one at a time, as first written, each swap took over a minute of timing update there, hence the judgement of all swaps together. With the hold floor set out of reach in a copy of the script, every swap was taken back and the stage failed with its error, as it should.

Run R15 and E7: one ``make signoff`` from empty
-----------------------------------------------

R15 is ``make signoff`` on a clean checkout of ``9b78c8b`` (the stage above, and ``signoff/pending`` emptied, since sign-off fails a pending row under which nothing fails) with an empty build folder. The flow stages took 96 minutes after synthesis; the detailed router reached zero markers in 27 min 47 s on 12 threads (peak 14.2 GB). No script of the frozen block changed since ``5230bf0``, and every stage runs on a fixed thread count, so R15's frozen database gives R14b's figures: ``signoff run`` gave SIGNOFF PASS for ``l1d_prefetch`` (29 checks passed; ``runs/excerpts/r15_signoff.txt``) with setup +6.4 ps at SS and hold +2.0 ps at FF, and every own check passed. ``signoff run --release`` on it passed (``runs/excerpts/r15_release.txt``).

E7 is the ECO within the same make. It repeats E6 up to the threshold swaps (-37.8 ps of SS setup on the frozen database under the update, 129 cells added, 222 nets routed again in a 26 min 10 s stage on 4 threads, 67 threshold swaps). The slew swap stage then found five pins over 310.4 ps, all five over the limit, the loads of one net at 323.5 ps, and swapped its driver, ``u_pair_table/_08993_``, from AO32x1_ASAP7_75t_R to AO32x1_ASAP7_75t_SL. After the swap no pin was over the tightened limit, and SS setup (+0.1 ps) and FF hold (+1.5 ps) did not move. ``make eco-report`` passed (``runs/excerpts/e7_eco_report.txt``). The ECO's ``signoff run`` within the make was killed by the kernel's out-of-memory killer after its coverage check (221 s), while ``signoff run --release`` on E7 and the ECO's view sessions ran beside it (47 GB in all), and the make ended in an error. ``make eco-signoff`` in the same build folder rebuilt nothing and gave SIGNOFF PASS for ``l1d_prefetch_eco`` with 30 checks passed (``runs/excerpts/e7_signoff.txt``), and ``signoff run --release`` on E7 passed (``runs/excerpts/e7_release.txt``). Electrical passed; every other figure equals E6's: setup +0.1 ps at SS, hold +9.4 / +8.7 / +1.5 ps at SS / TT / FF, clock pin slew 42.6 ps at TT, port skew 37.1 / 34.5 / 34.1 ps, IR drop 1.83%, power 76.2 mW. This is the fourth attempt at the ECO's data slew, after E4, E5 and E6.

Run R16 and E8: ``make signoff`` in one piece
---------------------------------------------

R16 is ``make signoff`` on a clean checkout of ``9b78c8b`` with an empty build folder, started as the only heavy job on the machine; the release runs came after it. The make ended with status 0 after 12,941 s (3 h 35 min 41 s). The flow stages took 5,767 s after synthesis (clock tree 672 s, global route 1,545 s, detailed route 1,809 s); the detailed router reached zero markers in 27 min 33 s on 12 threads, with a peak of 14.0 GB. ``signoff run`` gave SIGNOFF PASS for ``l1d_prefetch``, 29 checks passed (``runs/excerpts/r16_signoff.txt``), and every own check passed: the four-state reset check (300 cycles), scan shift (16 chains, no mismatch), utilization (52.4% at the floor plan, 57.0% routed), SLVT share (17.23%) and the port clock check at SS and FF (417.0 to 487.4 ps against a mean of 453.9 ps at SS, 266.6 to 320.1 ps against 286.0 ps at FF).

E8 is the ECO within the same make; its stages took 2,412 s (the incremental route 1,305 s on 4 threads). The slew swap stage found the same five pins as in E7 and swapped the same driver, ``u_pair_table/_08993_``, to AO32x1_ASAP7_75t_SL. ``signoff run`` gave SIGNOFF PASS for ``l1d_prefetch_eco``, 30 checks passed (``runs/excerpts/e8_signoff.txt``), and ``make eco-report`` passed (``runs/excerpts/e8_eco_report.txt``).

Every figure in the ``figures`` table of the two sign-off reports equals R15's and E7's except ``rtl_simulation_s``, a run time; the ECO report's lines equal E7's line for line. The excerpts differ from R15's and E7's only in the order in which the checks finished and in their run times. ``signoff run --release`` then ran on R16 (1,652 s) and on E8 (1,605 s), one after the other, and passed on both (``runs/excerpts/r16_release.txt``, ``runs/excerpts/e8_release.txt``). ``flow/picture.py`` on E8's final DEF drew the same image as E6 and E7, byte for byte.
