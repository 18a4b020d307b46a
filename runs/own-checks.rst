Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed. The bad inputs were made in build folders and are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - four-state reset check (``scripts/reset_check.sh``)
     - a copy of the RTL with the reset of the promote stage's ``head_valid`` removed
     - ``RESET CHECK FAIL: 300 of 300 cycles had an unknown control output``, non-zero exit
   * - four-state reset check on a netlist (``scripts/reset_check.sh --netlist``)
     - two copies of R16's final netlist made by ``tests/cases/reset_check_bad.sh``: the reset gate of ``head_valid`` replaced by an
       inverter of the flop's own output, and one buffer renamed to its SRAM flavour, which has no Verilog model
     - ``RESET CHECK FAIL: 300 of 300 cycles had an unknown control output``, and ``no simulation model for 1 cells:
       BUFx2_ASAP7_75t_SRAM``, exit 1 both times
   * - SLVT share (``scripts/slvt_share.py``)
     - the synthesized netlist with every cell renamed to its SLVT twin
     - ``FAIL: SLVT share 100.00% is above 28%``, exit 1
   * - cell count (``scripts/cell_count.py``)
     - a truncated netlist, and one with a cell that no Liberty file defines
     - exit 1 with "has no area in the Liberty read"
   * - floor plan check (``scripts/check_floorplan.py``)
     - a placed database with the buffer SRAM moved into the notch
     - exit 1: macros legal, notch, buffer zone and M6 strap pitch fail
   * - flow gate: constraint that matches nothing
     - the func SDC plus a false path on a port pattern that matches no port
     - the floor plan stage stops with FLW-0002 on STA-0366
   * - flow gate: unconstrained endpoint
     - the func SDC without the L2 output delays
     - FLW-0003, 48 unconstrained endpoints
   * - flow gate: illegal macro
     - the buffer SRAM's centre moved to y = 170 um
     - ``floorplan.py`` stops on the overlap with bank 2
   * - flow gate: unconnected supply
     - the ground pin pattern changed to a name that no cell has
     - FLW-0005, 58,582 supply pins not on a supply net
   * - Murphi runner (``model/murphi/run.sh``)
     - each of the six fault options, an unknown fault name, a missing rumur, a model that does not parse
     - each fault finds its counterexample and exits non-zero; the other three exit 2
   * - reference model tests (``model/test_model.py``)
     - the model with the victim mask removed
     - ``9 of 10 model tests passed``, non-zero exit
   * - bench
     - hand-made copies of four earlier mutant survivors
     - duplicates fails at cycle 629, training at 2455, backpressure at 3553, core_reset at 2266 and 3284
   * - scan shift simulation (``scripts/scan_shift.py``), which holds the chain list to the netlist written
       from the database and shifts a pseudo-random stream through every chain in Icarus
     - the placed netlist with the SI nets of two flops (chain 2 position 100, chain 7 position 300) swapped,
       and the chain list without the last flop of chain 5 (both made by ``tests/cases/scan_shift_bad.sh``)
     - ``SCAN SHIFT FAIL`` and exit 1 both times. The swapped SI drivers are reported and chains 2 and 7 return
       441 and 336 of 674 bits wrong. The short list leaves one flop in no chain, and chain 5 returns 339 of 675 wrong.
   * - port-register clock arrival (``scripts/port_clock.tcl``)
     - the global route database of run R4 judged against 2% of the period (``PORT_CLOCK_LIMIT_PCT=2``) instead of 5%
     - ``PORT CLOCK FAIL``, exit 1: 330 of 1,125 core_clk port registers lie more than 23.5 ps from the mean of 339.9 ps. The one-level tree of run R3, whose registers spread over 150 ps, still passed at 5% (port registers 296.4 to 375.3 ps against 334.9 ps), so it was not a failing input.
   * - utilization of the L (``scripts/utilization.py``)
     - the floor plan database read with a target of 40% (a settings file that sets ``utilization_target``)
     - ``FAIL: utilization 53.2% is not within 2 of 40%``, exit 1
   * - bench check of the data phase after every IDLE or BUSY address phase with ``ahb_hsel`` high
     - two copies of the RTL with ``prefetch_regs`` changed: BUSY decoded as a transfer (``ahb_htrans != 2'b00``), and HRESP held
       high for one more cycle when an IDLE or BUSY phase follows the second cycle of an ERROR
     - the first copy fails 9 of 12 runs, each with ``BUSY with HSEL high in the address phase at 1692.913 ns, right after an idle
       cycle or another slave: data phase has HREADYOUT 0 HRESP 0`` or the like. The second fails ``test=registers`` only, with
       ``IDLE ... right after an ERROR response: data phase has HREADYOUT 1 HRESP 1`` at 2500.413 ns, the directed case.
   * - floor plan check, the items added with the frozen outline (notch share, box limit, inner corner cap)
     - the placed database of the first frozen floor plan read with a settings file that asks for a 29.6% notch, a corner cap of
       one row in four and 54% utilization, and once with a copy of the locked limits whose box limit is 45,000 um2
     - exit 1 both times: ``FAIL notch a third of the box 33.34% (target 29.6 +/- 0.5)``, ``FAIL inner corner density cap
       136 of 272 row pieces blocked (target 25%)``, ``FAIL utilization of the L 51.9% (target 54 +/- 1)``, and
       ``FAIL box within the limit 45266.8 um2 against 45000``
   * - kit update script (``flow/kit_update.tcl``), ECO equivalence check (``scripts/eco_equiv.py``) and ECO report
       (``scripts/eco_report.py``)
     - the bad inputs of ``make kit-update-bad`` and ``tests/cases/eco_bad.sh``: a layer RC file without M6, no extraction rules,
       rules cut before Metal 7; an inverter turned into a buffer and a NAND2 into a NOR2, a NAND4 rule without its inverter;
       a missing SPEF, a database without SRAMs, setup misses
     - each stops with its own message (kit update), ``ECO EQUIVALENCE FAIL``, or ``ECO REPORT FAIL``, exit 1; the runs are
       in the record "Late kit update and its ECO"
   * - floor plan check, pins off the straps (counting only a strap that runs to within 5 um of the pin, since the SRAM grids'
       M5 straps stop at their macros 47 um short of the probe pins)
     - the placed database of R7 with ``commit0_pc[0]`` moved onto a core-grid M5 strap
     - ``FAIL pins off the straps 1 pins in line with a strap ['commit0_pc[0]']``, exit 1
