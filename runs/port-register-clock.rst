Port register clock
===================

Sign-off of R11 and R12 failed the port skew check on the L2 fill registers::

    R11  port_skew/func/SS/core_clk  0.062577 ns (at most 0.0588), u_prefetch_buffer/fill_data[188]$_DFF_P_/CLK at 0.4383, mean 0.3758; 100 of 1533 port registers over
    R12  port_skew/func/FF/core_clk  0.074639 ns (at most 0.0588), u_prefetch_buffer/fill_data[0]$_DFF_P_/CLK at 0.3186, mean 0.244; 180 of 1532 port registers over
    R12  slew/func/FF                4 pins over; worst clkbuf_sram_8/A 0.3258 ns (at most 0.32), clkbuf_leaf_33_core_clk_regs/A 0.3231 ns (at most 0.32)

Cause
-----

The capture clock of ``fill_data[188]`` in R11, at SS with the sign-off SPEF, ends like this::

    clkbuf_3_7_0_core_clk_regs/Y (BUFx16f)   fanout 16  57.2 fF   slew 36.2  delay 24.7
    clkbuf_leaf_36_core_clk_regs/A                                slew 240.4 wire 72.3
    clkbuf_leaf_36_core_clk_regs/Y (BUFx16f) fanout 21            slew 24.8  delay 45.7
    u_prefetch_buffer/fill_data[188]$_DFF_P_/CLK                              arrival 401.9

The bottom branch buffer of the register tree drives 16 leaf buffers over most of the west arm, so the far leaf sees a 240 ps edge and 72 ps of wire. The tree builder stops splitting a region once it holds 15 leaf buffers or fewer (``Stop criterion found. Max number of sinks is 15``), and in the L-shaped outline such a region spans much of an arm. At the tree's own estimate those registers were 51 ps after the mean in R11, and routed 62.6 ps, so routing adds about 12 ps on such nets. The SRAM clock buffer of the buffer SRAM hangs on the same kind of net, which is why R12 broke the 320 ps slew limit at its input. The late fill registers also need hold buffers on every L2 fill input, and in R12 four of those inputs then missed SS setup by up to 19.7 ps.

Trees on one placement
----------------------

Each variant below is the tree stage of the flow (tree, SRAM clock buffers, no repair) on the placed database of R12, measured with the tree's M5 wire estimate at SS, one corner loaded. The mean is over every register clock pin, midway between early and late arrival, as sign-off takes it. Deviations are those of the 1,512 ``core_clk`` port registers from that mean.

========================================================== ======= ======= ======= ============ ===================
tree                                                       mean    min     max     over 58.8 ps buffer input slew
========================================================== ======= ======= ======= ============ ===================
flow of R11 and R12                                        372.0   -40.9   +64.7   180          292.2
four or five static H-tree levels (same tree)              374.5   -55.0   +66.9   256          328.7
branch buffers every 40 um, 20 um at branch points         433.3   -33.0   +41.4   0            225.9
branch buffers every 30 um, 15 um at branch points         438.0   -36.0   +41.9   0            225.9
branch buffers every 50 um, 25 um at branch points         434.0   -33.6   +40.8   0            225.9
branch buffers every 60 um, 30 um at branch points         402.7   -35.3   +37.5   0            225.9
the same with level balancing (same tree)                  402.7   -35.3   +37.5   0            225.9
the same with 35 um clusters                               404.2   -35.3   +50.8   0            171.5
the same with clusters of 16 within 40 um                  403.1   -34.3   +32.5   0            221.8
design fanout limit 6 (279 leaf buffers)                   385.2   -26.0   +48.8   0            148.6
design fanout limit 8                                      394.5   -35.7   +48.5   0            182.3
60 um branch buffers, design fanout limit 10               440.8   -38.4   +47.4   0            196.1
60 um branch buffers, then clock nets over 60 um buffered  418.2   -58.1   +22.4   0            79.3
60 um branch buffers, then clock nets over 40 um buffered  449.0   -44.0   +65.2   1            67.6
the same, then early port registers trimmed (the flow)     419.8   -25.0   +20.8   0            79.3
========================================================== ======= ======= ======= ============ ===================

Options of the tree builder move the late end by up to 30 ps but leave a spread of 70 ps or more, and none shortens the bottom branch nets enough to stop the slow edges. Buffering every clock net longer than 60 um after the tree is built does that (buffer inputs at 79 ps at most) and brings the late registers to +22.4 ps, but it is not balanced, so registers on short branches end up to 58 ps early. A buffer stage behind the leaf of each early port register adds about 20 ps at SS and 10 ps at FF.

Fix
---

``flow/cts.tcl`` builds the tree with buffers every 60 um along its branches (30 um at branch points), buffers every clock net over 60 um, and then gives each ``core_clk`` port register that is more than 25 ps early at both corners a BUFx16f stage of its own behind its leaf, placed at the centroid of the registers that it drives, in at most three passes. The port registers are found by tracing each data port, less clocks, resets and scan ports, to its first or last register. The stage writes the registers still outside 25 ps to ``port_register_trim.rpt``. On R12's placement the trim took 53 buffers in the flow and 57 in the trial above, and every port register then sat within the table's figures below, at the tree's estimate:

====== ======= ======= =======
corner mean    min     max
====== ======= ======= =======
SS     419.8   -25.0   +20.8
TT     317.9   -16.6   +22.1
FF     262.0   -12.6   +23.3
====== ======= ======= =======

Clock pin slew at the registers was at most 51.5 ps at SS and 43.3 ps at TT (limit 60 ps at TT), and every clock buffer input at most 81 ps. The mean moved from 372 to 420 ps, which adds that much to the insertion delay given in the integration notes.

These figures are placement estimates. The routed result is run R13 below.

R13: make signoff from an empty build folder
--------------------------------------------

R13 is ``make signoff`` on a clean checkout of ``1cfabc3`` with an empty build folder. Besides the tree, it carries the M5 strap pair beside the buffer SRAM (the grid of R12) and hold repair by threshold swaps on the routed wires. Synthesis to GDS took 99 minutes, of which the detailed router took 33 minutes (30 min 37 s of routing on 12 threads, nine passes to zero markers, 14.0 GB at its peak).

===================================== ============== ============== ==============
stage (SS setup / FF hold, ps)        R11            R12            R13
===================================== ============== ============== ==============
placement, after repair               -1.2 / -10.7   -              -3.2 / -10.6
clock tree, before repair             -              -124.9 / -97.5 -146.5 / -66.6
clock tree, after repair              -13.5 / -65.5  -13.9 / -79.1  -8.2 / -55.4
global route, after repair            -1.0 / -11.6   0.0 / -34.2    -16.5 / -4.1
detailed route, extracted             +7.2 / -15.0   -1.7 / -34.8   -0.3 / -6.8
after route repair and swaps          +7.2 / +2.5    +0.8 / -2.1    +1.5 / +4.8
===================================== ============== ============== ==============

Hold at the tree and at global route is much smaller than in R11 and R12, since the port registers no longer sit 60 ps after the mean and the L2 fill inputs need few hold buffers. The route repair added or resized 46 cells and routed 86 nets again.

``signoff run`` on R13 passed every check but one::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/drop/*: nothing fails under the pending row l1d_prefetch:ir:drop/*: remove the row
    FAIL  clocks       14 of 17 items passed
            fail pending/port_skew/*: nothing fails under the pending row l1d_prefetch:clocks:port_skew/*: remove the row
            fail slew/func/TT: 60.238 ps (at most 60), u_prefetch_buffer/demand1_entry[4]$_SDFF_PP0_/CLK; 2 of 9670 pins over

====================================== ================ ================
figure                                 R11              R13
====================================== ================ ================
port skew, SS / TT / FF (limit 58.8)   62.6 / 64.9 / 68.4 45.1 / 31.3 / 26.2
mean ``core_clk`` arrival at SS        375.8            419.5
IR drop (limit 2%)                     2.35%            1.71%
clock pin slew at TT (limit 60)        63.6             60.2
setup / hold slack, SS                 +7.2 / +4.3      +1.5 / +10.9
hold slack, FF                         +2.5             +4.8
====================================== ================ ================

The two clock pins over the limit hang on one leaf, ``clknet_leaf_70_core_clk_regs``, whose buffer stands at (90.2, 64.5) um while its 20 registers lie between y 80 and 88 um. The tree builder put it there: it keeps its buffers out of blocked rows, and the rows within 25 um of the inner corner are three quarters blocked, so it moved the buffer to the edge of that area, 20 um from its registers. The 67 um leaf net then gives 60.2 ps edges at the far registers at TT and 62.4 ps at SS.

The threshold swap stage now also moves the driver of any clock net whose register clock pins see more than 60 ps at SS, where edges are slower than at TT, to the fastest flavour. On R13 that is this one leaf buffer, and in a timing session at TT with the sign-off's SPEF it took the worst pin from 60.24 to 59.17 ps. This is a small margin, and the cause, the buffer's place, is not removed. Moving displaced leaf buffers back to their registers before the trim would cure it, but it changes the tree and needs a run from the tree stage (about three and a half hours with the sign-off and the ECO), so it is listed as a known weakness.

R13b and the ECO E4
-------------------

R13b is ``make signoff`` at ``4633a2f`` in R13's build folder. Only the threshold swap stage and the stages after it ran again, since no earlier stage's inputs changed. The swap stage moved ``clkbuf_leaf_70_core_clk_regs`` to SLVT (and one OR4x2 for setup, as in R13). ``signoff run --record`` on it, with the pending rows of the frozen block removed, ended in SIGNOFF PASS with 28 checks passed (``runs/excerpts/r13b_signoff_record.txt``). The worst clock pin reads 59.2 ps at TT, port skew 45.1 ps at SS, IR drop 1.55% (VDD) and 1.71% (VSS), setup +1.5 ps at SS and hold +4.8 ps at FF. Every own check passed: reset check, scan shift (16 chains, no mismatch), utilization (52.4% at the floor plan, 57.0% routed), SLVT share (17.21%) and port clock at SS and FF.

The ECO E4 ran within the same ``make signoff``. The frozen database reads -48.9 ps of SS setup under the update's wire capacitance. The ECO replaced no barred cell (the frozen database has none), added 71 cells for slew and hold, routed 113 nets again in 22 min 36 s on 4 threads, and then took setup back with 69 threshold swaps, one of them the clock buffer ``clkbuf_leaf_58_core_clk_regs``, whose registers' clock pins had passed 60 ps at SS under the update. It ends at 0.0 ps of SS setup, +11.1 ps of SS hold and +2.0 ps of FF hold (``runs/excerpts/e4_eco_report.txt``). The leaf of R13's slew miss, already SLVT, reads 62.3 ps at TT under the update (a timing session at TT on the ECO's own extraction), so the ECO's clock pin slew stays open under its row in ``signoff/pending``.

While the ECO's sign-off ran, ``make eco-report`` and ``make eco-views`` were started side by side in the same build folder. Both evaluated the synthesis stamp at once, and one of them rewrote it and ran synthesis again. The new netlist was byte for byte the same as before (and as R11's and R12's), but the ECO's sign-off was already running and may have read the netlist while it was being written. ``eco-views`` failed on the race and was run again alone. Two make runs must not share a build folder.
