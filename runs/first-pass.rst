First pass to GDS
=================

Run R4 is the first to take the full netlist through the clock tree and global route with repair. It uses the flow of commit d92a5dd on the RTL of commit 70a0ca9 (synthesis 56,504 cells, 50,184 logic cells, SLVT 19.27%). Runs R1 to R3 were stopped on the way, and the clock tree record (clock-tree) gives their causes and fixes.

Figures by stage
----------------

================================================ ============ ============= ============ =============
stage (R4)                                       SS WNS (ps)  SS TNS (ps)   FF hold (ps) FF hold TNS
================================================ ============ ============= ============ =============
placed, before repair                            -484.5       -29,486.4     -11.5        -5,205.4
placed, after repair                             -2.3         -6.0          -11.4        -5,169.8
placed, late update's wire capacitance           -55.2        -1,412.2      -11.1        -4,797.5
clock tree, before repair                        -39.7        -489.0        -78.2        -39,132.0
clock tree, after repair                         -0.1         -0.1          -66.3        -19,587.4
global route, before repair                      -273.7       -24,213.9     -73.7        -18,411.9
global route, after repair                       -45.0        -136.4        -15.0        -92.6
global route, late update's wire capacitance     -94.5        -3,037.6      -19.3        -114.4
================================================ ============ ============= ============ =============

Global route had no overflow after its extra rounds (usage 44.54%, 8 min 37 s in R3, about the same in R4). Before repair the global route estimate was 274 ps short. As at the trial placement, that came mostly from weak drivers on long wires, which the placement estimate had not seen (one INVx1 drove 31.8 fF with a 501 ps slew in R3). repair_design and repair_timing on the routed wire estimates took it to -45.0 ps with 2 failing endpoints. The clock tree's hold repair stopped at -66 ps (RSZ-0064); the global route stage, with the HB delay cells, closed hold at SS and left -15.0 ps at FF.

What is left at global route
----------------------------

- Setup: the enables of the buffer tags' clock gates. The path from the invalidation flop to ``u_prefetch_buffer/g_tag[31].u_tag_gate/u_icg/ENA`` misses by 45.0 ps. A clock gate is clocked before the registers behind it (about 150 ps in this tree), so a late enable loses that time. Detailed routing usually gains 20 to 45 ps on the global route estimate, and the rest is for the ECO stage on the routed database, unless the enable moves a cycle earlier in the RTL.
- Hold at FF: scan shift paths from ``u_prefetch_queue/miss_line`` to the SI pins of ``u_pair_table/candidate_*`` registers, -15.0 ps at worst, where neighbouring chain flops sit on leaves of different latency.

Failed or unchecked
-------------------

- The first detailed route stopped at once: ``[ERROR DRT-0509] -bottom_routing_layer is deprecated``. The layers come from set_routing_layers, and the stage was started again.
- Because the stage stamp of global route covers the whole routing script, that edit restarted global route too. It was stopped, its stamp was written for the new script (whose global route part is the same), and the global route database of R4 was kept. Its log was overwritten by the stopped start. The timing lines above are the stage's own report, rewritten from its printed output.
- The port-register clock check was run on the global route database of R4 only, at SS with placement wire estimates: 1,125 core_clk port registers between 299.8 and 379.1 ps against a mean of 339.9 ps over 9,149 flops (limit 58.8 ps), and fabric_clk between 126.7 and 132.3 ps against 129.8 ps, so it passes. Five clock gates on port paths are listed and not judged: the two output-stage gates of the promote port (188 and 190 ps) and of the probe port (253 and 254 ps) against the core_clk mean of 339.9 ps, and the AHB read gate (60.7 ps against 129.8 ps). FF was not run.
- Detailed route of R4 started again at 18:05 on 8 threads. Its first pass took 75 minutes (9.5 hours of CPU, 26 GB at peak) and ended with 45,387 violations, 914 mm of wire and 1.03 million vias, half of them between M2 and M3::

      Completing 90% with 35647 violations.
      elapsed time = 01:07:12, memory = 24030.24 (MB).
      Completing 100% with 45387 violations.
      Total wire length on LAYER M2 = 150529 um.
      Total wire length on LAYER M3 = 257145 um.
       M2     526668

  The second pass had started when this record was written, and the run ends with the session. A route of this length does not fit beside a whole sign-off run in one session, so the next run needs the router's time cut first: the markers by layer and place, and the global route's layer adjustments, are the first things to read.
- ``signoff --only placement,macros,grid`` on the global route database of R4 (a copy of the configuration pointing at it): placement (taps and legality) and macros pass. grid fails with 14,780 supply pins on no net, all on cells added after the power grid stage (clock buffers, repair buffers). Running global_connect on that database, from the rules stored in it, connects every one; the finish stage runs it after fill. The timing checks need extracted wires and stopped there ("extraction found no routed net").
- Nothing after it has run: fill, extraction, the routed timing, the GDS, the whole sign-off run, power and IR drop.

The record "Detailed route" continues this run through the router, the finish, the GDS and the whole sign-off run.
