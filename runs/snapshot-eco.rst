Snapshot ECO
============

The counter snapshot of release 1.0 is cleared by the core reset outside the handshake, so a counter read that ends in the two fabric edges after ``core_rst_n`` falls can take it while it changes (design review K1). The fix leaves the snapshot and the counter index without a reset and loads the snapshot only outside a core reset. It is carried alone onto the kit-update ECO's routed database (E9), as the plan describes under "Functional ECOs". The promote ECO, which carried the same change together with the promote hold, does not close timing yet and is not delivered.

Both runs below ran ``make snapshot`` in the build folder of R17 and E9, so that only the snapshot ECO's stages ran.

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
