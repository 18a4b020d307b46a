Late kit update and its ECO
===========================

A foundry yield finding bars the xp25 and xp33 drives and every drive of the NAND4, NOR4, AOI333 and OAI333 families in all three flavours, and raises wire capacitance per unit length by 12% on M1 to M5 and by 8% on M6 and M7, with resistance unchanged. The block is carried onto the update by an ECO of its frozen routed database. No routed database of the frozen RTL existed while the scripts were written, so the ECO ran as a trial on run R6's clock tree database and, end to end, on the routed ``gcd`` example of the installed flow.

Scripts
-------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - does
   * - ``make kit-update``
     - ``flow/kit_update.tcl``
     - writes ``build/kit_update``: the don't-use list (105 masters, 35 a flavour), ``setRC.tcl`` and ``rcx_patterns.rules`` with the capacitance scaled, and a report of what was scaled
   * - ``make eco``
     - ``flow/eco_extract.tcl``, ``flow/eco.tcl``, ``flow/incremental_route.tcl``, then ``flow/finish.tcl`` and ``flow/stream.py``
     - the frozen database under the update's extraction rules; replacement of barred cells, repair and legalization of new and changed cells, incremental global route; detailed route; fill, database, DEF, netlist, SPEF, GDS
   * - ``make eco-equiv``
     - ``scripts/eco_equiv.py``
     - proves every replacement rule and every changed cell from the Liberty functions
   * - ``make eco-report``
     - ``scripts/eco_report.py``, ``scripts/eco_timing.tcl``
     - barred cells, cells added, removed and resized, WNS, TNS and hold WNS in both modes at SS and FF before and after, and the SRAMs, grid, outline and pins against the frozen database
   * - ``make eco-views``, ``make eco-signoff``
     - ``flow/views.tcl``, ``signoff/l1d_prefetch_eco.toml``
     - hand-off views of the ECO database; ``signoff run`` on the ECO configuration and the report

Every ECO session reads ``flow/eco_settings.tcl`` as its settings override. It pins four threads, the router's too, and points the platform folder at ``build/kit_update``, so that ``set_layer_parasitics`` and ``extract_routed_parasitics`` of ``flow/timing.tcl`` read the update's files while libraries, LEFs and GDS stay those of the installed kit. The GDS is streamed without the override, since the stream reads the platform's layer map. ``make signoff`` runs the ECO and its sign-off after the frozen block's own.

Kit update
----------

``setRC.tcl`` has one ``set_layer_rc`` line a layer. Its capacitance is multiplied and its resistance copied. The signal and clock averages take the largest scale, 1.12, as the flow's own estimate of the update did. ``rcx_patterns.rules`` is OpenRCX's table format: for each metal by routing level, tables of rows ``distance coupling fringe resistance``. The second and third columns of every table of a scaled layer are multiplied, and the ``RESOVER`` tables, which hold resistance only, are left alone. A comparison of the written rules with the kit's gave these ratios:

======= ===================== ===================
metal   capacitance entries   ratio
======= ===================== ===================
M1      185                   1.1200 (+- 5e-6)
M2      331                   1.1200
M3      416                   1.1200
M4      514                   1.1200
M5      546                   1.1200
M6      562                   1.0800
M7      496                   1.0800
M8, M9  716                   1.0000
======= ===================== ===================

Resistance columns and every row of the ``RESOVER`` tables are unchanged. OpenRCX read the written rules without a message on the ``gcd`` database.

Replacement
-----------

A barred master takes the smallest allowed drive of its own family, where allowed means barred neither by the update nor by the flow's own ``*xp*`` rule. Where none is left it becomes its non-inverting twin with an inverter behind it, provided the twin has the same pins. Of the 105 barred masters 72 have a rule: 27 resize to x1 and 45 become twin and inverter (NAND4 to AND4x1, NOR4 to OR4x1, AOI333 to AO333x1, OAI333 to OA333x1, and the other AOI and OAI families that have a twin). The other 33 (A2O1A1I, AOI311, AOI321, AOI331, OAI31, OAI311 and a few more) have none, and the ECO stops if the database holds one. Since the flow bars every xp drive and the four families only come in xp drives, the frozen database is expected to hold no barred cell. Run R6's clock tree database held none.

Trials
------

The replacement was tried on copies of R6's databases with barred cells planted in place of allowed ones of the same function by ``tests/cases/eco_plant.tcl``: five cells each of INV, NAND2, NAND3, NOR2, AOI21, OAI21, AOI22 and OAI22 as their xp33 drive, and five AND4x1 and five OR4x1 as NAND4 or NOR4 with an inverter. Timing is with the update's RC and placement parasitics, at SS and FF in functional mode with ``scan_en`` free, as the flow reports it. The clock tree database has not had the global route stage's repair, so its misses are not those of the frozen block.

====================================== ========= ========= ========= =========
R6 ``4_1_cts.odb`` (ECO of ``ed0ddb1``) SS setup  FF setup  SS hold   FF hold
====================================== ========= ========= ========= =========
as read, 50 cells planted              -306.4    +47.7     -110.8    -107.9
after the 50 replacements              -66.0     +47.7     -110.8    -107.9
as read, nothing planted               -66.0     +47.7     -110.8    -107.9
repaired and legalized                 -35.6     +47.7     +11.8     -26.5
====================================== ========= ========= ========= =========

On the database as read, repair inserted 137 buffers for 69 slew and one capacitance miss, resized 438 cells and inserted 13 buffers for setup, and inserted 718 hold buffers. It stopped with RSZ-0062 and RSZ-0064, and 1,876 cells were added or changed. With the planted cells it ended at the same slack, with 1,960 cells added or changed and 4,285 nets to be routed again. The session took 7 minutes on four threads and 2.0 GB. The equivalence check proved the 72 rules, the 50 changed cells against their cones in the ECO database and the 10 added inverters::

    recipes proved     72 (no replacement for 33: ...)
    cells changed      50, each proved equal to its cone in the ECO database
    cells added        10
    ECO EQUIVALENCE PASS

No routed database of R6 existed in time, so the whole chain ran on the installed flow's ``gcd`` example (asap7, routed by the stock flow, R flavour only) with a settings file that kept the R list of barred masters, let repair fill the small core (utilization limit 100) and left setup alone, since ``gcd`` misses its own clock by 0.8 ns at SS. Three INVx1, three NOR2x1 and two NAND2x1 were planted as xp33 drives. The ECO replaced the 8 cells, inserted 19 hold buffers, legalized 27 cells and destroyed the wires of 59 nets; the router then reached 0 violations in its fourth pass with no unrouted net. The report, with the SRAM list stood in for and ``gcd``'s own SDC, read:

==================== ====== ========= ======== ========
state                corner setup WNS hold WNS hold TNS
==================== ====== ========= ======== ========
frozen, kit RC       ss     -785.6    -11.6    -11.6
frozen, update RC    ss     -791.4    -12.9    -12.9
ECO, update RC       ss     -814.5    +14.6    0.0
==================== ====== ========= ======== ========

with the grid, outline and pins unchanged.

Extraction and the router
-------------------------

The first form of the ECO extracted the frozen database in the repair session, as the route repair stage does. On ``gcd`` a detailed route after ``extract_parasitics`` in the same session reported "pin not visited" on 50 nets that were never touched and stopped with DRT-0206, while the same route without the extraction ended with 0 violations. Extraction drops the router's patches, which the finish stage already notes. The ECO therefore extracts the frozen database in a session of its own and repairs on the global route estimate under the update's layer RC. The route repair stage extracts in the session that later routes, which fits its route pass on R4 (1,947,745 violations at pass 0).

Two more traps were met on the way. An estimate of parasitics made before the replacements left the estimator inconsistent (EST-0104 at the next repair), so the estimate is made after them. A second ``detailed_route`` in the session of a failed one started from its failed state (7,810 violations, then 11,707), so a stop on DRT-1231 writes a retry database with the named nets unrouted and the router runs again from it in a new session, three times at most. The "pin not visited" lines are printed by the router's threads outside the logger and cannot be read back from the log.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - kit update (``tests/cases/kit_update_bad.sh``)
     - platform folders with the installed LEFs and damaged RC files: ``setRC.tcl`` without M6, no ``rcx_patterns.rules``, the rules cut off before Metal 7
     - each stops: "no set_layer_rc for M6", "cannot read ...rcx_patterns.rules", "no capacitance table of Metal 7 (M7)"
   * - equivalence check (``tests/cases/eco_bad.sh``)
     - the replaced R6 trial database with one inverter of a split cell turned into a buffer and one resized NAND2 into a NOR2
     - ``ECO EQUIVALENCE FAIL: u_pair_table/_07767_ (NAND2xp33_ASAP7_75t_R) output Y differs``, exit 1
   * - equivalence check
     - the recipe table with the inverter of NAND4xp75_ASAP7_75t_L left out
     - ``ECO EQUIVALENCE FAIL: recipe NAND4xp75_ASAP7_75t_L -> AND4x1_ASAP7_75t_L differs at {A: False, ...}``
   * - ECO report
     - the R6 trial databases without parasitics
     - ``ECO REPORT FAIL: cannot read .../none.spef``
   * - ECO report
     - ``gcd`` after its ECO, with no SRAM
     - ``ECO REPORT FAIL: the frozen database has no SRAM places``; with the SRAM list stood in for, FAIL on its setup WNS
   * - ECO flow
     - a database without detailed route and no trial setting
     - FLW-0062; the ``gcd`` kit with all three flavours' list stopped with FLW-0063 on a master that the libraries lack

Trial on the routed database of R8
----------------------------------

``make kit-update eco eco-report`` ran on R8's final database (flow of ``91ac11a``, with ``flow/eco.tcl`` of ``ceb704c``), which is not closed: it misses setup by 249 ps with the kit's RC (record "Routed runs of the frozen floor plan"). The first start stopped in repair (``RSZ-0074 Failed to build tree from global routes``): the router's guides miss some pins, so the ECO now repairs a routed database on placement estimates. The second start ran through, in 2 min 41 s of repair, 25 min 39 s of route on four threads beside two other runs (no DRT-1231), 2 min 28 s of finish and 2 min 21 s of extraction of the frozen database with the update's rules.

- The frozen database holds no barred cell: the flow bars every xp drive already, and no NAND4, NOR4, AOI333 or OAI333 was mapped. The recipes were still proved for all 72 barred masters that have one; 33 have none (the xp33 and xp25 drives of families with no other drive) and would stop the ECO if the database held one.
- Repair under the update changed 143 cells (59 added, 84 resized) and routed 340 nets again. The equivalence check passed, and the SRAM places, grid, outline and pins were unchanged.
- The ECO did not close timing, for the reason that the route repair did not: it repaired on an estimate (+0.3 ps after repair) that reads far better than extraction. The report read::

    state                mode   corner  setup WNS    setup TNS   hold WNS   hold TNS
    frozen, kit RC       func   ss         -248.9     -46476.7       28.7        0.0
    frozen, update RC    func   ss         -313.9     -90507.2       28.9        0.0
    ECO, update RC       func   ss         -308.4     -86293.9       28.9        0.0

  The wire estimates now take the kit's capacitance times 1.25 (plan, section Implementation flow, Wire estimates), which the ECO multiplies by the update's factors.

Trial on R9b
------------

The ECO of ``c59524c`` (slew and hold under the update, the touched nets routed again, then threshold swaps) ran on R9b's final database, which met setup at SS with the kit's RC (+1.4 ps) but has the 32 open nets of its swap stage (record "Routed runs of the frozen floor plan"). Repair under the update added or changed 148 cells and routed 239 nets again (2 min 43 s, route 29 min 37 s on four threads beside other runs). Its stages read::

    == 0 barred cells replaced
    ss setup wns -72.3 ps tns -2963.3 ps hold wns 1.0 ps tns 0.0 ps
    ff setup wns 151.0 ps tns 0.0 ps hold wns -4.6 ps tns -15.4 ps
    == routed after repair, extracted
    ss setup wns -68.0 ps tns -4756.4 ps hold wns 20.3 ps tns 0.0 ps
    == 235 cells swapped to a faster flavour
    ss setup wns -55.5 ps tns -1067.1 ps hold wns 20.3 ps tns 0.0 ps

The ECO report (``make eco-report``) extracts both databases again after fill. It read -48.1 ps of SS setup for the frozen database under the update, and for the ECO -6.7 ps of setup and -14.0 ps (SS) and -20.3 ps (FF) of hold, and failed. Those ECO figures are not results: the swaps of this trial were made in the timing session, which dropped the wires of the swapped cells' nets, so many nets reached the final extraction without wires.

The update costs about 50 to 70 ps of SS setup on this block, and threshold swaps alone recover 13 ps of it, so the ECO needs sizing and buffering on the worst paths as well, with the reroute that they bring. The swaps of this trial were made in the timing session, which drops wires; since ``662e457`` they are made by ``flow/apply_swaps.py``.

Trial on R9c: setup by resizing before the route
------------------------------------------------

The trial on R9b left 55.5 ps to recover after the swaps, so this trial added setup repair to the ECO before the route. The working tree's ``flow/eco.tcl`` read the frozen database's extraction under the update over the placement estimate, so that only changed nets were estimated, and repaired setup with resizing and pin swaps alone (``-sequence sizeup,swap``, no buffering) to a margin of 15 ps, then hold. It ran on R9c's final database on four threads beside R11. Its stages read::

    == frozen database, update RC, extracted
    ss setup wns -59.7 ps tns -4521.6 ps hold wns 19.2 ps tns 0.0 ps
    == setup repaired by resizing
    ss setup wns 10.2 ps tns 0.0 ps hold wns -14.1 ps tns -22.2 ps
    == repaired and legalized, 554 cells added or changed
    ss setup wns 10.2 ps tns 0.0 ps hold wns 19.2 ps tns 0.0 ps
    == routed after repair, extracted
    ss setup wns -334.2 ps tns -111786.4 ps hold wns 19.0 ps tns 0.0 ps
    == 651 cells swapped to a faster flavour
    ss setup wns -223.5 ps tns -42030.0 ps hold wns 22.2 ps tns 0.0 ps

The 554 changed cells put 1,341 nets into the incremental route, which took 77 minutes on four threads and ended at zero markers, with 12.4 mm more wire than R9c (946,225 against 933,790 um). The worst path after it runs from the buffer's ``inval_valid`` through a resized BUFx4f that drives 91.4 fF, and the wire from it to one OA222 input takes 497.9 ps: the rerouted nets detour round the wires already drawn, as the route repair's did in R9. Resizing before a reroute therefore loses far more than it gains on this block, and the scripts stay as they were (threshold swaps after the route, which keep the wires). This is the third form of the ECO that misses setup under the update: repair on placement estimates (R8), slew and hold with swaps (R9b, -55.5 ps), and resizing before the route (R9c, -223.5 ps).

Open
----

- Closed since: the ECO closes setup and hold under the update on R11's database (runs E2 and E3, record "Input register copies and the first full run"), and ``make eco-signoff`` has run on both.
- Legalization with every other cell locked failed on four cells of ``gcd``, whose core is nearly full once setup repair adds buffers (DPL-0036). The block's core is about 56% full, and the trial on R6 legalized 1,876 cells.
- The sign-off configuration ``signoff/l1d_prefetch_eco.toml`` passed ``signoff validate``. ``signoff run --early`` on R6's legalized placement passed sdc, constrained, exceptions and taps and failed lock: the locked limits file now carries the outline goal, which this branch's copy lacks.
- Its ``[frozen]`` keeps ports, pins, pin order, outline and the clock tree. Logic is not kept, because a twin with an inverter is not among the changes that the frozen check allows, and placement is not kept, because legalization moves new and changed cells.
- The ECO configuration repeats the macros, modes, crossings and power of ``signoff/l1d_prefetch.toml``, which carries the frozen block's files and cannot be included beside another ``[files]``.
- The repair is on the placement estimate for a routed database. Its figures after routing come from the finish stage's extraction and the report.
