Clock tree and hold
===================

The first pass to GDS needed three changes before its clock tree could be routed. All runs below start from the placed database of the flow at commit d92a5dd (synthesis of the RTL at 70a0ca9), except R1, which is a run of the working tree before it.

Scan enable timed at the core period (R1)
-----------------------------------------

The flow now reads the functional SDC with ``scan_en`` free, so that repair sees the shift paths. Timed at the core period, its 9,390 loads were buffered by repair as a chain of slew buffers thirty deep, and placement ended 766 ps short::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_prefetch_buffer/l1_fill_data[168]$_SDFF_PP0_
        24   33.99   86.95   43.07  513.47 v scan_en (in)
        ...
        31   35.67   39.65   60.15 1841.49 v load_slew1127/Y (BUFx16f_ASAP7_75t_R)
                                   -765.92   slack (VIOLATED)

``scan_en`` changes only between shift and capture at the 10 ns shift clock, so the flow drops its setup (sign-off still reads it with the shift SDC). Placement then repaired to -2.3 ps at SS (-55.2 ps with the late update's wire capacitance), against -3.4 ps at the trial placement P2.

SRAM clocks (R2)
----------------

The tree builder puts clock gates and macros on a tree of their own. The first SRAM hook-up took the nearest leaf whose name carried ``core_clk``, which was a leaf of that gate tree, and three SRAMs shared one leaf 53 to 65 um away. The buffer SRAM was then clocked 93 ps after the flops that feed it, and 2,718 hold buffers left its write data 83 ps short at FF::

    Startpoint: u_prefetch_buffer/fill_data[101]$_DFF_P_
      18.67  169.69 ^ clkbuf_leaf_31_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
      ...
      44.43  175.27 ^ clkbuf_leaf_13_core_clk/Y (BUFx8_ASAP7_75t_L)
      88.23  263.50 ^ u_prefetch_buffer/u_buffer_sram/u_ram/clk (fakeram7_64x256)
             -83.08   slack (VIOLATED)

Each SRAM now gets a buffer of its own beside its clock pin, a twin of the nearest leaf buffer that clocks registers, on that leaf's feed net.

Tree settings
-------------

With the SRAM fix in, we built the tree alone on the same placed database with five settings and read the clock arrival at every register at SS (placement parasitics, M5 clock wires, before any repair):

======================================================= ========= ========== ============ ========= ===========
tree                                                    setup WNS registers  sd           SRAM clk  note
======================================================= ========= ========== ============ ========= ===========
stock (BUFx24 everywhere)                               -39.1     314 to 449 17.8         384-449
BUFx8 leaves, clusters of 30 within 60 um               -48.3     301 to 461 15.4         393-461
BUFx12f leaves, clusters of 20 within 50 um             -18.4     279 to 428 18.6         366-428   R3
BUFx12f leaves, clusters of 12 within 30 um             -64.2     294 to 467 15.8         364-467
BUFx16f leaves, clusters of 20 within 50 um, 2 levels   -39.7     296 to 382 15.2         350-382   R4
======================================================= ========= ========== ============ ========= ===========

The mean arrival was 335 to 368 ps. Only the two-level tree kept every register within 59 ps (5% of the period) of its mean, which the port registers need, so it was taken despite a larger setup miss before repair. Repair after the tree brought setup to -0.1 ps at SS.

Hold repair
-----------

After that tree, hold repair stopped at -66 ps at FF with RSZ-0064 (unable to repair all hold checks within margin). The worst endpoints were inputs from the L2 pins, whose registers sit on a leaf 64 ps slower than the reference register of the port budgets, so an input delay of 0 ps leaves them short of hold::

    Startpoint: l2_fill_id[3] (input port clocked by core_clk)
      28.27  179.69 ^ clkbuf_leaf_46_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
       0.00  181.28 v input external delay
      12.66  195.32 v hold1356/Y (BUFx2_ASAP7_75t_R)
      64.18  243.63 ^ clkbuf_leaf_26_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
             -66.31   slack (VIOLATED)

The repair had only BUFx2 to insert, because the flow bars every xp cell. With the kit's hold buffers HB1xp67 to HB4xp67 allowed, the same repair on the same database closed hold at both corners with 467 more buffers (FF +10.0 ps, SS +17.2 ps, setup -0.1 ps). The late kit update bars xp25 and xp33 drives only, so the HB cells stay usable after it. They are allowed for the hold repair on global route wires. The clock tree stage still repairs with BUFx2, which is left for a later run.
