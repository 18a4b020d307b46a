Reset check on netlists
=======================

The four-state reset check now runs on a database's final netlist as well as on the RTL. ``scripts/reset_check.sh --netlist FILE`` simulates the netlist in Icarus with the testbench of the RTL run, ``tb/reset_check_tb.sv``, unchanged. ``make reset-check-netlist NETLIST=build/l1d_prefetch/6_final.v`` checks the frozen block and ``NETLIST=build/l1d_prefetch_eco/eco_final.v`` checks its ECO. Outputs go to ``build/reset_check_netlist/<netlist name>``.

Cell models
-----------

The kit's Verilog models exist only under RVT names, while the netlists use 202 standard cell types in the R, L and SL flavours. ``scripts/cell_models.py`` writes a run-time file with one renamed copy of the RVT model for every cell type in the netlist, and takes the filler and tap cells from the kit's ``empty.v``. The kit's ``dff.v`` is left out, because it redefines the DFFHQN cells without their UDPs. The copies drop the timing gates and the specify block and tie each ``delayed_`` pin copy to its pin, since Icarus does not run the timing checks that would drive them. The two SRAMs use the models in ``sim/``. A cell with no model (for example a cell of the SRAM threshold flavour, which has Liberty views only) stops the check with exit 1 before simulation.

What is checked
---------------

Both modes check the same signals, because the testbench only looks at the ports:

- the 16 control output bits (``demand{0,1}_hit``, ``demand{0,1}_entry``, ``l1_probe_valid``, ``l1_fill_valid``, ``l2_req_valid``, ``ahb_hreadyout``, ``ahb_hresp``) must be known in each of the 300 core cycles that follow the resets,
- ``l1_probe_valid``, ``l1_fill_valid`` and ``l2_req_valid`` must stay low in those cycles.

Internal flops are not checked in either mode. The testbench holds every data input unknown and ``scan_en`` and ``scan_in`` low, so many data registers are legitimately unknown after reset. We counted them once with a throwaway probe. At the end of the run 1,085 of the 9,670 netlist flops are unknown, in both netlists and at exactly the same registers. The RTL has the same 1,085 unknown bits in those registers: ``lookup_line`` (336), ``fill_data`` (256), ``inval_line`` (168), ``fill_id`` (5) and ``fill_beat`` of the buffer, ``lookup_value``, ``input_pc``, ``input_base`` (96 each) and ``input_offset`` (24) of the window, and ``response_tag`` (4), ``response_status`` (2) and ``walker_hit`` of the queue. Each of them loads an unknown input or a compare of one in every cycle.

Results
-------

The runs used the final netlists of R16 and E8, read in place from the run folder.

=================== ================= ============= ====================================================
netlist             cycles checked    wall time     result
=================== ================= ============= ====================================================
RTL                 300               1 s           ``RESET CHECK PASS: 300 cycles with every control output known``
R16 ``6_final.v``   300               26 s          ``RESET CHECK PASS: 300 cycles with every control output known``
E8 ``eco_final.v``  300               24 s          ``RESET CHECK PASS: 300 cycles with every control output known``
=================== ================= ============= ====================================================

The two netlist runs ran side by side. Each is about 12 s of compilation and 12 s of simulation (422 ns simulated), with a peak of 1.4 GB in the compiler. The netlist runs show no unknown that the RTL run does not, so no X-pessimism of the cell models, scan or SRAM model effect had to be chased.

Seen to fail
------------

``tests/cases/reset_check_bad.sh`` (``make reset-check-bad``) makes two bad copies of the frozen block's netlist:

- the NOR2 at the D pin of the promote stage's ``head_valid`` flop (``u_prefetch_buffer/l1_fill_valid$_SDFF_PP0_``) replaced by an inverter of the flop's QN, so the flop keeps its unknown start: ``RESET CHECK FAIL: 300 of 300 cycles had an unknown control output``, exit 1,
- one ``BUFx2_ASAP7_75t_R`` renamed to ``BUFx2_ASAP7_75t_SRAM``: ``no simulation model for 1 cells: BUFx2_ASAP7_75t_SRAM``, exit 1.

Weakness
--------

The check sees a missing reset only when the unknown survives idle inputs with both ready inputs high. We first tied the reset input of the same NOR2 to its inactive level, the fault that the RTL fail-once uses. The netlist passed. With ``l1_fill_ready`` high, the gates clear ``head_valid`` in the first cycle whatever its start. The RTL run keeps it unknown only through the pessimism of ``head_valid & ~head_pop`` in RTL simulation. A tied-off reset on ``promote_reading`` also passed, because the gates clear it within a few idle cycles. A flop without a reset whose logic clears it under idle inputs is therefore not caught on the netlist. It would matter if a neighbour held a ready input low out of reset.
