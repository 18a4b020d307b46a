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

What was not checked here: these figures are placement estimates, not routed ones. The routed result is run R13 below.
