l1d_prefetch integration notes
==============================

The block is hardened once and placed in every core beside the L1D tag and MSHR block, which fills its north-east notch. These notes give what the core top level needs from it and what it must provide in return. The ports and their rules are in the interface specification (l1d_prefetch interface).

Views
-----

The hand-off views are GDS, a LEF abstract with the L-shaped outline, Liberty timing models at SS, TT and FF, the final netlist, SPEF and an SDC for each mode and corner. ``make views`` writes them into ``build/l1d_prefetch/views`` from the final database, each timing model in an OpenROAD session with only its own corner loaded, since with several corners the fast model gets the slow clock-to-output. The models are of functional mode. Their ports are driven ideally, because the SDC's BUFx4 driver on the clock port would otherwise be counted into every arc, so the top level adds its own drivers. Output arcs are tables over the load. The views of the frozen block were written from the routed database of run R15 (``9b78c8b``) with the commands of ``make views``, and those of its ECO from run E7 with the commands of ``make eco-views``. Run R16 (``9b78c8b``) wrote them again with ``make views`` and ``make eco-views`` from its own databases (the frozen block and its ECO E8): the Liberty models, LEF abstracts, netlists and SDCs equal R15's and E7's byte for byte, and the SPEF files differ only in their date line; the GDS files differ (1,326 bytes in the frozen block's), and were not compared further. In R15's views ``l1_probe_valid`` leaves 606.3 ps after ``core_clk`` at SS, 457.1 ps at TT and 374.3 ps at FF into 2.88 fF, the clock tree's insertion included. In E7's views, under the late kit update, it leaves 619.6 ps at SS, 467.3 ps at TT and 382.7 ps at FF into the same load. The SPEF is one file for every corner, because the kit has one set of extraction rules. The views leave out scan mode, the SRAMs' internal timing beyond their Liberty arcs, and any power or IR figure. The snapshot ECO's views, which the core top level takes, were written from run SE3's database (``557124f``) with ``make snapshot-views``, one corner a session.

The SDCs stand alone and read in any STA session, one file for each mode and corner (``l1d_prefetch_func_ss.sdc`` to ``l1d_prefetch_shift_ff.sdc``). The block's own constraints count each port budget from the mean clock arrival at the registers, which the sign-off helper measures in the session. In the views that mean is a number, measured in the session of the corner's timing model with the block's drivers and derates. An input delay of D from the mean becomes D plus the mean from the clock's source edge, and an output delay becomes D less the mean, since the outside register captures that late. The resets' delays count from the source edge already and are unchanged, and so are the clocks, uncertainty, derates, case analysis, exceptions, drivers and loads. The BUFx4 driver stays on every input, because the means were measured with it on the clock ports. ``make views`` stops on any line of the block's SDC that it can't write out this way. The views of E8 were written again by ``flow/views.tcl`` of ``6fcbc33``, one corner a session, from E8's database: their timing models equal E8's earlier ones byte for byte. The means of R16 and E8, in ps from the source edge, are:

==== ====== ========== ===== ===== =====
run  mode   clock      SS    TT    FF
==== ====== ========== ===== ===== =====
R16  func   core_clk   422.6 321.9 266.6
R16  func   fabric_clk 119.8 89.3  72.5
R16  shift  core_clk   403.2 312.6 263.0
R16  shift  fabric_clk 115.8 87.4  72.0
E8   func   core_clk   433.4 329.8 272.8
E8   func   fabric_clk 121.9 90.6  73.6
E8   shift  core_clk   414.0 320.7 269.6
E8   shift  fabric_clk 118.5 89.3  73.5
SE3  func   core_clk   433.5 329.8 272.9
SE3  func   fabric_clk 122.0 90.7  73.7
SE3  shift  core_clk   414.0 320.8 269.7
SE3  shift  fabric_clk 118.7 89.5  73.6
==== ====== ========== ===== ===== =====

Where the block's SDC names the register nearest the mean, timed late for setup and early for hold, the views place the outside register at the mean itself. On R16's final database every port path's worst slack with the views' SDC differs from the block's by that register's distance from the mean and by nothing else, at most 32 ps (``core_clk`` at SS). The views must be written again whenever the clock tree changes.

Outline and pins
----------------

The outline is an L: a 212.76 x 212.76 um bounding box (45,267 um2) less its 122.85 x 122.85 um north-east notch, a third of the box, so both arms are 89.91 um wide. It was fixed at RTL freeze and never grows. The L1D tag and MSHR block should place its probe and promote pins facing the notch's inner edges, since the L1 budgets leave 470 ps outside the block. Pins are spread evenly within their span, at least two tracks apart, and off the supply straps of their layer.

==================== ================ ===== ================================================ =====
edge                 span (um)        layer ports                                            count
==================== ================ ===== ================================================ =====
south (y = 0)        x 49 to 88       M5    ``commit0_*``, ``commit1_*``                     314
south (y = 0)        x 91 to 118      M5    ``demand0_*``, ``demand1_*``                     98
notch south, y 89.91 x 125 to 185     M5    ``l1_probe_*``, ``l1_resp_*``                    55
notch west, x 89.91  y 166 to 210     M4    ``l1_fill_*``                                    301
west (x = 0)         y 47 to 58       M4    ``scan_*``                                       33
west (x = 0)         y 60 to 62       M4    ``core_rst_n``                                   1
west (x = 0)         y 64             M4    ``core_clk``                                     1
west (x = 0)         y 66 to 77       M4    ``l2_req_*``, ``l2_credit``                      49
west (x = 0)         y 78 to 88       M4    ``l2_inval_*``                                   43
west (x = 0)         y 147 to 160.5   M4    ``ahb_*``                                        86
west (x = 0)         y 161.5 to 162.5 M4    ``fabric_clk``, ``fabric_rst_n``                 2
west (x = 0)         y 166 to 210     M6    ``l2_fill_*``                                    263
==================== ================ ===== ================================================ =====

Keep-outs: the notch carries no cell, pin, supply or signal shape of the block on any layer up to M7; on a layer that carries pins of an inner edge the obstruction stands one track pitch back from the edge. The block routes signals on M2 to M7.

Power
-----

The block's grid ends in M7 straps, which are its VDD and VSS pins. The core joins them from M8, and M8 and M9 over the block belong to the core. The core and the block together must keep the static IR drop within 3% of each rail. The block keeps its drop within 2%, which leaves at most 1% to the core's grid and bumps.

Clocks and resets
-----------------

``core_clk`` (1.176 ns) and ``fabric_clk`` (2.5 ns) are asynchronous. In run R15 the sign-off's mean clock arrival over all registers, midway between early and late, is 422.6 ps at SS, 321.9 ps at TT and 266.6 ps at FF for ``core_clk`` and 119.8 ps at SS for ``fabric_clk``, from their pins. Every port register lies within 35.7 ps of that mean at SS, 32.4 ps at TT and 32.2 ps at FF, inside the 5% window of 58.8 ps. The block's port budgets count from the mean arrival of each clock at its registers, except those of the raw resets, which count from the clock's source edge because no register launches them. Each raw reset is bounded to one core period (1,176 ps) from its port to its synchronizer's first stage, which stands beside the pin. Both resets are asynchronous inputs and must be held low for at least 8 cycles of their own clock with the clock running. The L1 and the L2 must share ``core_rst_n`` with the block, because the credits and outstanding probes restart on both sides.

Snapshot ECO
------------

The snapshot ECO is the database for the core top level. Its ports, pins, outline and timing budgets are those of the kit-update ECO, and ``make snapshot-views`` writes the same views from its own database. Only one rule of the interface specification ("Event counters") changes what a neighbour sees:

- A counter read that ends before the fabric side sees a core reset returns the count from before the reset. In the frozen block and the kit-update ECO such a read, ending in the two fabric edges after ``core_rst_n`` falls, can return a mix of the old count and zero with OKAY.

The L1 cannot rely on a promote bound, because the promote ECO is not delivered. The block picks L2 requests as release 1.0 does, lowest pending entry first and with no pause while a promote is due, and a fill beat always wins the buffer SRAM. An L2 that sends a beat in every cycle therefore delays promotes without bound (interface specification, "A fill against a promote at the buffer SRAM" and "Request order").

Neighbour rules
---------------

The buffer holds no line twice only if the L1 and the L2 keep the rules of the interface specification: the L1 answers a probe with hit or MSHR hit from the cycle of its own demand lookup of the line and from the cycle it takes the line's first promote beat, it makes no second lookup of a line while a lookup, promote or fill of that line is outstanding (except on the two lanes of one cycle), the L2 sends an invalidation to the block no later than to the L1, and the L1 applies an invalidation that it receives between its lookup and the last promote beat to the promoted line.
