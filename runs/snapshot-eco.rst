Snapshot ECO
============

The counter snapshot of release 1.0 is cleared by the core reset outside the handshake, so a counter read that ends in the two fabric edges after ``core_rst_n`` falls can take it while it changes (design review K1). The fix leaves the snapshot and the counter index without a reset and loads the snapshot only outside a core reset. It is carried alone onto the kit-update ECO's routed database (E9), as the plan describes under "Functional ECOs". The promote ECO, which carried the same change together with the promote hold, does not close timing yet and is not delivered.

The runs below ran ``make snapshot`` in the build folder of R17 and E9, so that only the snapshot ECO's stages ran.

Patch
-----

The patched RTL was synthesized with the frozen settings and the update's barred cells left out. It needs no kept select. The patch stage found:

::

    changed endpoints: 36
    registers added: 0
    cells added: 113
    cells removed: 123
    select nets redriven: 0
    nets touched: 204
    proofs: 159 equal, 8 differ, 0 undecided

The changed endpoints are the 32 snapshot bits, the three counter index bits and the snapshot's clock gate enable. No register is added, since the snapshot and the index keep their flops and lose only the reset term of their data inputs.

First run (SE1)
---------------

SE1 (``26f56c7``) read, at the repair stage under the update:

::

    == patched, 113 cells added
    ss setup wns 0.1 ps tns 0.0 ps hold wns -3.2 ps tns -3.4 ps
    ff setup wns 148.0 ps tns 0.0 ps hold wns -11.8 ps tns -32.2 ps
    == repaired and legalized, 164 cells added or changed
    ss setup wns 0.1 ps tns 0.0 ps hold wns 9.4 ps tns 0.0 ps
    ff setup wns 148.0 ps tns 0.0 ps hold wns 3.3 ps tns 0.0 ps

The incremental route of the 353 touched nets took 27 min (4 threads) and ended with no marker. On the extracted routed wires FF hold read -0.6 ps (TNS -1.2 ps), and the threshold swaps moved no cell. The two failing endpoints were counter index bits:

::

    Startpoint: ahb_haddr[5] (input port clocked by fabric_clk)
    Endpoint: u_prefetch_regs/counter_index[2]$_SDFFE_PP0P_
         3    8.4   17.3    9.2   77.0 v ahb_haddr[5] (in)
                    23.9    0.0   77.0 v snapshot_eco_27/A1 (AO21x1_ASAP7_75t_R)
         1    0.6    6.9   18.1   95.0 v snapshot_eco_27/Y (AO21x1_ASAP7_75t_R)
                                  -0.6   slack (VIOLATED)

The new AO21 hung on the port's own net, beside the port buffer, because a port's net and its buffer's output carry the same simulation word and the port's net sorted first. The gate was already RVT, the slowest flavour, so no swap could help. That also breaks the rule that each input port drives only its buffer.

A route repair stage like the frozen flow's (``e0ffe37``, run SE1b) saw the two endpoints at -0.6 ps on the extraction, but ``repair_timing`` listed three other endpoints within its 5 ps margin, changed nothing, and left the stage a route of no nets. It was stopped in that route and taken out again.

Second run (SE2)
----------------

From ``3c1278a`` the patch stage gives nets driven by an input port the last choice among nets of one word, so new gates take the port buffer's output. The patch then touched 201 nets instead of 204, and the patched database had no hold miss:

::

    == patched, 113 cells added
    ss setup wns 0.1 ps tns 0.0 ps hold wns 9.4 ps tns 0.0 ps
    ff setup wns 148.0 ps tns 0.0 ps hold wns 1.5 ps tns 0.0 ps
    == repaired and legalized, 163 cells added or changed
    ss setup wns 0.1 ps tns 0.0 ps hold wns 9.4 ps tns 0.0 ps
    ff setup wns 148.0 ps tns 0.0 ps hold wns 3.3 ps tns 0.0 ps

The 351 touched nets routed to zero markers in 24 min, and on the extracted wires SS setup read 0.0 ps and FF hold +1.7 ps, with no swap. ``signoff run`` on SE2 passed 27 checks, the slack, electrical, crossings, equivalence, DRC, IR drop and faults among them, and failed three:

::

    FAIL  parasitics   0 of 3 items passed, 410 s
            fail SS: 2 of 68729 loaded nets have no or partial parasitics (unrouted or open?): snapshot_eco_net_2, snapshot_eco_net_24
    FAIL  lvs          6 of 7 items passed, 576 s
            fail opens: 2 of 68762 nets open: snapshot_eco_net_2 (snapshot_eco_1/Y on M1 at 16.895 158.994 um does not reach u_prefetch_regs/counter_index[0]$_SDFFE_PP0P_/D), ...
    FAIL  routing      5 of 6 items passed, 1213 s

The two nets had neither guides nor wires at any stage after the patch. The patch stage makes its nets in a session of its own, and the repair stage marked each for the incremental global route by taking one pin off and back on. A trial on SE2's patched database showed that this marks nothing (``rerouting 0 nets``): the incremental route ignores a net that it did not see made. The other new nets were routed only because one of their cells moved in legalization, and the detailed router passes a net without guides in silence. PR8's final database has 30 such nets.

Third run (SE3)
---------------

From ``557124f`` the repair stage makes each patch net without guides again after the incremental route starts (36 nets), and stops if any net is left with neither wires nor guides. That check, run alone on SE2's repair database, fails as it should:

::

    [ERROR FLW-0093] 2 nets have neither wires nor guides: snapshot_eco_net_2 snapshot_eco_net_24

and passes on the kit-update ECO's repair database (E9). SE3's touched nets routed to zero markers in 23 min, and every net with two pins or more has wires in its final database. On the extracted wires:

::

    == routed, extracted
    ss setup wns 0.1 ps tns 0.0 ps hold wns 9.4 ps tns 0.0 ps
    ff setup wns 148.1 ps tns 0.0 ps hold wns 1.7 ps tns 0.0 ps

===== ========= ================================================= ============ ========== =============================================
run   commit    patch and repair                                  SS setup     FF hold    end
===== ========= ================================================= ============ ========== =============================================
SE1   26f56c7   new gates on port nets                            +0.1         -0.6       finish; no swap could mend the hold
SE1b  e0ffe37   as SE1, route repair stage                        +0.1         -0.6       stopped in a route of no nets
SE2   3c1278a   new gates on port buffer outputs                  0.0          +1.7       sign-off: two nets unrouted
SE3   557124f   patch nets made again in the incremental route    +0.1         +1.7       SIGNOFF PASS, 30 checks
===== ========= ================================================= ============ ========== =============================================

Figures are the flow's, in ps, on the extracted routed wires after the swaps.

Sign-off of SE3
---------------

``signoff run --record`` on SE3 gave SIGNOFF PASS for ``l1d_prefetch_snapshot``, 30 checks passed and nothing pending (``runs/excerpts/se3_signoff.txt``), and wrote its figures to ``runs/signoff.csv``. The worst paths stay where E9 had them: SS setup +0.079 ps from a window select register to a table SRAM enable, FF hold +1.7 ps on a scan input of the producer window. Against E9, cell area rises from 10,040 to 10,041.5 um2 and power reads 76.2 mW in both. ``make snapshot-report`` passed with no barred cell, 146 cells added, 123 removed and 18 resized or replaced, 351 nets routed again, and SRAM places, grid, outline and pins unchanged (``runs/excerpts/se3_eco_report.txt``).

The own checks first failed on the patched RTL's four-state reset check: Icarus 13 cannot parse the implication in ``snapshot_hold``. From ``af3a189`` the assertion is the equal disjunction, ``snapshot == $past(snapshot) || $past(snapshot_load & ~rst)``, and the reset check compiles with ``-gsupported-assertions``, since Icarus evaluates no concurrent assertion. Synthesis ignores assertions, so the netlist and the database are SE3's. On ``af3a189`` the patched bench, coverage and mutants (``make snapshot-test``) and the faults check (``snapshot_reset_1_0`` caught) pass again, and the own checks on SE3 give every own check passing (``runs/excerpts/se3_own_checks.txt``): the reset check on the patched RTL and on the final netlist (300 cycles), scan shift through 16 chains with no mismatch, 57.1% of the L routed, an SLVT share of 17.30%, and every port register within the window at SS (427.5 to 500.8 ps against a mean of 465.3 ps) and at FF (273.2 to 328.6 ps against 292.6 ps).

``signoff run --release`` on SE3 at ``af3a189``, with ``runs/signoff.csv`` holding SE3's figures, gave SIGNOFF PASS, 31 checks passed, the record check among them (``runs/excerpts/se3_release.txt``).
