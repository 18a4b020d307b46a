Input register copies and the first full run (R11, R12)
=======================================================

Every routed run of the frozen RTL ended on the buffer's tag compare. In R10 the path from ``lookup_line`` through the compare to ``answer_entry`` missed setup by 143.7 ps at global route::

    u_prefetch_buffer/lookup_line[19]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)    136.81  518.92
    u_prefetch_buffer/wire2024/Y (BUFx16f_ASAP7_75t_R)                     60.93  579.86
    u_prefetch_buffer/_21064_/Y (BUFx2_ASAP7_75t_SL)      39.03 fF  165.75  78.82  658.68
    u_prefetch_buffer/_21182_/Y (BUFx2_ASAP7_75t_SL)      67.79 fF  272.15 113.98  772.65
    u_prefetch_buffer/_21645_/Y (AO222x2_ASAP7_75t_R)               416.57 1189.23
    ...
                                                                   -143.75   slack (VIOLATED)

One register bit fed 32 compare inputs spread over the tag area, and the last buffer of its tree drove 67.8 fF, so most of the path was wire. The same fan-out of ``inval_line`` through the third port's select was R9c's last setup miss (-0.4 ps). The fix is in the RTL (``c6ec82e``): the demand and invalidation input registers are held four times, one copy for each group of eight tags (plan, section "Prefetch buffer", Input register copies). Synthesis keeps them through a keep attribute on their always blocks, because a keep attribute on the signal alone did not stop Yosys from merging them (84 lookup flops remained in a first synthesis). The copies add 387 flops and 117 um2 of cells (synthesis of ``c6ec82e``: 51,379 logic cells, 57,539 with buffers). The design review's section "Input register copies after freeze" keeps the review of the change, and the bench, coverage and mutants passed on it before the run (``signoff run --only lock,design,bench,coverage`` and ``--only mutants``: survivor 6 as before, and the write-load mutant of ``pair_table``, now number 106, set aside by rule).

R11: make signoff from an empty build folder
--------------------------------------------

R11 is ``make signoff`` on a clean checkout of ``c6ec82e`` with an empty build folder. It carries every fix since R9c: the input register copies, the scan output buffers (``ceb704c``), the fabric clock and reset pins beside the AHB pins (``f6fdcd5``), and the route repair in its final form (slew and hold, the touched nets routed again, threshold swaps). The stages, against R9 and R10:

===================================== ============ ============ ============
stage (SS setup / FF hold, ps)        R9           R10          R11
===================================== ============ ============ ============
placement, after repair               -4.1 / -10.6 -10.2 / -10.6 -1.2 / -10.7
clock tree, after repair              -9.1 / -56.6 -1.4 / -57.4  -13.5 / -65.5
global route, before repair           -146.9       -186.2       -122.9
global route, after repair            -0.8 / -4.7  -143.7 / -30.9 -1.0 / -11.6
detailed route, extracted             -8.6         (stopped)    +7.2 / -15.0
after route repair and swaps          -152.6       -            +7.2 / +2.5
===================================== ============ ============ ============

Global route used 39.6% of the resources with no overflow (R9: 42.3%). The router ended at zero markers after eight passes (44,930, 15,068, 14,377, 981, 130, 27, 9, 9, 0) in 29 min 52 s on 12 threads at 14.2 GB, and the stage took 33.6 minutes. The route repair added or resized 54 cells for hold at FF and routed 101 nets again; the router stopped once on a pin without access (DRT-1231 on a scan input of ``u_prefetch_buffer/entry_line[270]``), and the retry ended clean, 8.7 minutes for both. The swap stage then had nothing to do. The flow took 112 minutes from synthesis to GDS. The finish stage read::

    == routed, extracted
    ss setup wns 7.2 ps tns 0.0 ps hold wns 4.3 ps tns 0.0 ps
    ff setup wns 143.6 ps tns 0.0 ps hold wns 2.5 ps tns 0.0 ps

The worst setup path is now the window search (``u_producer_window/input_base[6]`` to ``gen_lane[0].select[34]``, +7.24 ps), and the buffer's compare paths have more slack than that. At global route the worst hold paths were the L2 fill inputs into ``fill_data``: their registers take the clock about 110 ps after the mean arrival at FF, through a level-three buffer at y = 105 um that drives 13 leaves between y = 152 and 211 um, so each input needed a chain of hold buffers. The route repair met them.

The whole ``signoff run`` of ``make signoff`` (22 minutes) passed 24 checks, among them bench, coverage, mutants, gate-level simulation, equivalence, crossings, routing, DRC, LVS, power and every timing corner. It ended in SIGNOFF FAIL on these items (``runs/excerpts/r11_signoff.txt``):

- slack and electrical failed only on their rows of ``signoff/pending`` (setup at SS, slew, port buffers), because nothing failed under them any more: setup at SS met by 7.2 ps and hold at FF by 2.5 ps, no pin over the slew limit, and every scan output buffered.
- ir: 2.35% on VDD and 2.10% on VSS (limit 2%), at x = 36.6 um, y = 184 to 197 um, beside the buffer SRAM's pin edge. The buffer SRAM ends at x = 34.28 um and the core straps stop at its grid halo, so with the M5 offset of 0.3 um the nearest strap pair east of it stood at x = 44.5 um, and the rows of the fill registers and their hold buffers were fed from that side only. R9c passed with the same grid, but R11 put more hold buffers there (below).
- clocks: port skew at SS, TT and FF, 62.6 ps at SS against 58.8 ps (100 of 1,533 port registers over, all L2 fill registers), and clock pin slew at TT of 63.6 ps on one pin (``u_prefetch_buffer/l2_req_line[17]``). The fabric clock pins of R9c now pass.
- record: cell area, endpoints and wire length differ from R9c's recorded figures, as they must after an RTL change (10,025 um2, 41,627 endpoints, 875,140 um).

The own checks: four-state reset check passed, scan shift passed through all 16 chains (1,346 cycles, no mismatch), utilization 52.4% at the floor plan and 57.0% routed, SLVT share 17.10%, and the port clock check failed at SS (137 port registers outside the window, ``fill_data`` up to 474.8 ps against a mean of 404.4 ps), so its FF line did not run.

The L2 fill registers take the clock late because the tree builder placed the branch buffers of the register tree near the clock pin. Two of them, at y = 95 and 106 um, drive leaves up to 128 um away in the west arm's north tip, so the far leaves get about 115 ps of wire delay at SS on that one net::

    clkbuf_3_7_0_core_clk_regs/Y (BUFx16f)   16 loads  67.0 fF   35.2  321.5
    clkbuf_leaf_36_core_clk_regs/Y (BUFx16f) 21 loads  12.8 fF  148.5  470.0
    u_prefetch_buffer/fill_data[188]$_DFF_P_/CLK                  4.8  474.8

At the clock tree's own estimate the same registers were within the window (455.0 ps against a mean of 399.5 ps, 55.5 ps), and the routed clock wires added about 15 ps more to them than to the mean. The hold buffers on the L2 fill inputs follow from the same late clock.

Two fixes were tried on R11's placement before R12:

- Moving each branch buffer whose farthest load lies more than 90 um away to the centre of its loads, right after the tree is built (working tree, not committed). Six buffers moved, and at the tree's estimate 263 port registers then lay outside the window, against none without the move. The builder's balancing delay buffers are sized for the buffers where it put them, so the move unbalanced the tree. It was dropped.
- The M5 strap offset for the IR drop, which is R12.

R11: the ECO onto the late kit update
-------------------------------------

``make signoff`` went on with the ECO of ``c6ec82e`` (slew and hold on placement estimates under the update, the touched nets routed again, then threshold swaps), run E2. With the update's extraction rules the frozen database reads -40.2 ps of SS setup (R9c: -59.7 ps), since the compare paths that lost most to the wire capacitance now have their copies. Repair added or changed 150 cells and routed 242 nets again (route 25.7 minutes on four threads), extraction read -39.9 ps, and 116 threshold swaps brought setup to 0.0 ps. ``make eco-report`` passed: no barred cell before or after, 149 cells added and 117 resized or replaced, SRAM places, grid, outline and pins unchanged, and setup and hold met at SS and FF in both modes with the update's RC. Its sign-off passed slack at every corner (36 items), frozen, routing, DRC and LVS, and failed IR and the clock items of the frozen grid and tree, and slew: 102 pins at SS over 320 ps (worst 345 ps), because the slew repair read placement estimates, which under the update miss the routed slews.

``f71faa4`` therefore lets the ECO's repair read the frozen database's extraction under the update over the estimate, as the repair on routed wires of the frozen flow does. Run E3 is those scripts on R11's frozen database (branch commit ``bed1a78``, the frozen flow of ``c6ec82e`` with the ECO files of ``f71faa4``; make found every frozen stage up to date). Repair added 86 cells and routed 133 nets again (route 27.9 minutes on four threads, no DRT-1231), extraction read -40.3 ps, and 110 threshold swaps brought setup to +0.4 ps with hold at +6.6 ps (SS) and +3.6 ps (FF).

R12: the M5 straps beside the buffer SRAM
-----------------------------------------

R12 is ``make signoff`` on a clean checkout of ``fcc3143`` with an empty build folder: R11's sources with the M5 straps shifted by 4.32 um, so that a strap pair stands 2.4 um east of the buffer SRAM's grid halo (plan, section Power grid). Shifting them moves the pins on M5 too, so the placement and the tree differ from R11's. The router ended at zero markers after 15 passes in 38 min 21 s on 12 threads (R11: 8 passes, 29 min 52 s), beside R11's ECO, and the flow took 108 minutes. The finish stage read::

    == routed, extracted
    ss setup wns 0.8 ps tns 0.0 ps hold wns -0.2 ps tns -0.2 ps
    ff setup wns 145.1 ps tns 0.0 ps hold wns -2.1 ps tns -2.1 ps

Its sign-off passed IR with 1.71% on VDD and 1.76% on VSS, so the strap pair cures the drop beside the buffer SRAM. It failed on timing that R11 meets: hold at FF by 2.1 ps on one endpoint (``u_prefetch_queue/miss_line[9]`` to ``u_prefetch_buffer/held_line[9]``, a net rerouted by the route repair), SS setup on four L2 fill inputs by up to 19.7 ps (the hold buffers that those inputs need at FF, with the input budget counted from the sign-off's mean arrival), and clock net slew at FF on four pins of the same north-west branch (325.8 ps at ``clkbuf_sram_8/A``). R12 is therefore not the frozen database, and its ECO was not run.

Sign-off records of R11 and E3
------------------------------

``signoff run --record`` ran on R11's frozen database and on E3, from the checkout of ``bed1a78`` with the pending rows of R11 and its ECO (``runs/excerpts/r11_e3_signoff_record.txt``, figures in ``runs/signoff.csv``). A first start of both beside R12's sign-off was killed by the kernel for lack of memory and was run again alone. Both ended in SIGNOFF OPEN:

- R11: 26 checks passed; IR (2.35% VDD, 2.10% VSS) and clocks (port skew 62.6 ps at SS, clock pin slew 63.6 ps at TT on one pin) open. Power 74.6 mW.
- E3: 27 checks passed, among them slack at every corner in both modes, electrical (the slew misses of E2 are gone), frozen, routing, DRC and LVS; IR (2.41% VDD, 2.16% VSS) and clocks (port skew 66.0 ps at SS, clock pin slew 69.7 ps at TT) open. Power 75.5 mW, cell area 10,037 um2. Its utilization is 57.0% routed and its SLVT share 17.25%.

``make views`` wrote the hand-off views from R11 and ``make eco-views`` from E3. Neither database is signed off.
