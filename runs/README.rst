Runs
====

One row a run that decided something. Timing is SS setup and FF hold in ps with placement parasitics unless the stage says otherwise; area is standard cells and taps in um2 after the stage. Records of the runs are the other files of this folder.

===== ========= ================================== ============ ========== ======== ======== ========= ====== ======== =====================================
run   commit    stage reached                      window       WNS        TNS      hold     overflow  DRC    area     record
===== ========= ================================== ============ ========== ======== ======== ========= ====== ======== =====================================
S1    (tree)    synthesis                          32           -109       -132,489 -14      -         -      7,369    synthesis-first
S2    (tree)    synthesis                          36           +159       0        -14      -         -      7,610    synthesis-first
S3    ed5dc96   synthesis                          38           +159       0        -14      -         -      7,741    synthesis-first
P1    (tree)    placement and repair               32 (S1)      -213.6     -280,287 -11.5    -         -      -        trial-placement
P2    df6b195   placement and repair               38           -3.4       -6.9     -11.6    0         -      8,691    trial-placement
R1    (tree)    placement, scan_en timed           38           -765.9     -1.31e6  -11.4    -         -      -        clock-tree
R2    (tree)    clock tree, SRAMs on gate leaves   38           -0.1       -0.1     -83.1    -         -      -        clock-tree
R3    (tree)    global route and repair            38           -22.1      -        -        0         -      -        clock-tree
R4    d92a5dd   global route and repair            38           -45.0      -136.4   -15.0    0         -      -        first-pass
G1    (tree)    global route, heavier adjustments  38           -          -        -        left      -      -        detailed-route
R4    36f649f   two router passes, GDS, sign-off   38           -115.4     -9,381   -32.8    0         18,930 9,490    detailed-route
P3    (tree)    placement, heavier global route    38           -476.2     -25,209  -        145       -      -        placement-spread
R5a   (tree)    global route, ten extra rounds     38           -          -        -        6         -      -        second-pass
R5    f15a2ff   global route and repair            38           -170.6     -8,142   -17.4    0         -      -        second-pass
R5b   3072dc1   global route and repair            38           -8.6       -26.1    -17.4    0         -      -        second-pass
R6a   (tree)    placement, heavier global route    38           -5.1       -13.3    -11.3    208       -      -        frozen-floorplan
R6    d46ac18   global route and repair (stopped)  38           -195.7     -46,669  -116.7   0         -      -        frozen-floorplan
R7    d592905   global route and repair            38           -34.3      -34.3    -7.3     0         -      -        frozen-floorplan
R7    (tree)    route repair by hand, sign-off     38           -487.1     -78,317  -14.0    0         0      9,730    routed-frozen-floorplan
R8    91ac11a   route repair, finish, sign-off     38           -248.9     -46,477  -11.1    0         0      9,756    routed-frozen-floorplan
R9    e4ad804   route repair, finish, sign-off     38           -152.6     -24,169  +5.0     0         0      9,802    routed-frozen-floorplan
R9b   aa9a3f2   two-step repair by hand, sign-off  38           +1.4       0        -2.1     0         32 open -      routed-frozen-floorplan
R9c   662e457   swaps without the router, sign-off 38           -0.4       -0.4     +4.5     0         0      9,786    routed-frozen-floorplan
R10   f6fdcd5   global route (stopped in router)   38           -143.7     -2,952   -30.9    0         -      -        routed-frozen-floorplan
R11   c6ec82e   make signoff, empty build folder   38           +7.2       0        +2.5     0         0      10,025   input-register-copies
E1    (tree)    ECO trial on R9c, resizing first   38           -223.5     -42,030  +5.2     0         0      -        kit-update-eco
E2    c6ec82e   ECO of make signoff on R11         38           0.0        0        +3.7     0         0      -        input-register-copies
E3    bed1a78   ECO on R11, repair on extraction   38           +0.4       0        +3.6     0         0      -        input-register-copies
R12   fcc3143   make signoff, empty build folder   38           +0.8       0        -2.1     0         0      -        input-register-copies
R13   1cfabc3   make signoff, empty build folder   38           +1.5       0        +4.8     0         0      10,014   port-register-clock
R13b  4633a2f   threshold swaps onward, sign-off   38           +1.5       0        +4.8     0         0      10,014   port-register-clock
E4    4633a2f   ECO of make signoff on R13b        38           0.0        0        +2.0     0         0      -        port-register-clock
C1    (tree)    clock tree on R13's placement      38           -6.0       -34.3    -41.3    -         -      -        leaf-buffers
E5    (tree)    ECO on R13b, slew margin           38           +0.2       0        +0.8     0         -      -        leaf-buffers
R14   c228414   make signoff, empty build folder   38           -          -        -        0         0      -        leaf-buffers
R14b  5230bf0   threshold swaps onward, sign-off   38           +6.4       0        +2.0     0         0      10,021   leaf-buffers
E6    5230bf0   ECO of make signoff on R14b        38           +0.1       0        +1.5     0         0      10,040   leaf-buffers
R15   9b78c8b   make signoff, empty build folder   38           +6.4       0        +2.0     0         0      10,021   leaf-buffers
E7    9b78c8b   ECO of make signoff on R15         38           +0.1       0        +1.5     0         0      10,040   leaf-buffers
R16   9b78c8b   make signoff, alone, one piece     38           +6.4       0        +2.0     0         0      10,021   leaf-buffers
E8    9b78c8b   ECO of make signoff on R16         38           +0.1       0        +1.5     0         0      10,040   leaf-buffers
PR1   5e113a3   promote ECO, detailed route        38           -3.5       -6.7     +3.6     -         8,033  -        promote-eco
PR2   b4a0971   promote ECO, repair (stopped)      38           -304.1     -61,894  -        -         -      -        promote-eco
PR3   670f5d0   promote ECO, repair (stopped)      38           -153.0     -2,628   +3.3     -         -      -        promote-eco
PR4   8d11a81   promote ECO, repair (stopped)      38           -1,081.9   -132,875 +3.6     -         -      -        promote-eco
R17   ff82cc3   make eco, frozen block             38           +6.4       0        +2.0     0         0      10,021   promote-eco
E9    ff82cc3   make eco, ECO on R17               38           +0.1       0        +1.5     0         0      10,040   promote-eco
PR5   36e3174   promote ECO, repair (stopped)      38           -213.9     -6,182.3 +5.0     -         -      -        promote-eco
PR6   0b0a27e   promote ECO, patch (stopped)       38           -290.1     -8,799.7 -11.8    -         -      -        promote-eco
PR7   94b428a   promote ECO, repair stage          38           -82.7      -215.2   +3.3     -         -      -        promote-eco
PR8   df85c67   promote ECO, finish                38           +1.2       0        -2.1     0         0      -        promote-eco
SE1   26f56c7   snapshot ECO, finish               38           +0.1       0        -0.6     0         0      -        snapshot-eco
SE1b  e0ffe37   snapshot ECO, stopped in route     38           +0.1       0        -0.6     -         -      -        snapshot-eco
SE2   3c1278a   snapshot ECO, sign-off (failed)    38           0.0        0        +1.7     0         0      -        snapshot-eco
SE3   557124f   snapshot ECO, sign-off             38           +0.08      0        +1.7     0         0      10,042   snapshot-eco
R18   7363c3a   make signoff from empty, frozen    38           +6.4       0        +2.0     0         0      10,021   snapshot-eco
E10   7363c3a   make signoff from empty, ECO       38           +0.1       0        +1.5     0         0      10,040   snapshot-eco
===== ========= ================================== ============ ========== ======== ======== ========= ====== ======== =====================================

P3 is the study of placement variants on the floor plan of R4; its row gives the variant with R4's own settings, before repair, and the overflow under the heavier adjustments of G1 (the record has every variant). R5 is the first run with the tag holding register and the input port buffers; R5a is its first global route, stopped on overflow, and R5b its global route stage run again with a second setup repair. R1 to R3 give the last stage reached, and R4 has a row for global route and one for the routed database, whose timing is extracted and whose DRC column is the sign-off's count of router markers; R3 was stopped during its hold repair at global route, so only its setup figure is known. R6a gives its placement figures after repair and the overflow under the heavier adjustments of G1, as P3 does; the other variants of the frozen floor plan are in its record. R6's hold figure is the worst over SS and FF after the hold repair on global route wires. From R7's second row on, timing is extracted from the routed wires at the finish stage, hold is the worst at FF, DRC is the sign-off's count of router markers, and area is the sign-off's cell area; R7's route repair ran by hand from the working tree, and R8 ran to detailed route at ``a496abc``. R9b and R9c start from R9's detailed route, and their later stages ran by hand with the scripts of the commit named; R9b's DRC column counts the open nets that sign-off found. R10's row is its global route estimate. E1 to E3 are ECOs onto the late kit update, timed with the update's wire capacitance at the finish stage; E1 ran from a working tree on R9c's database, and E3 is the ECO scripts of ``f71faa4`` on R11's frozen database. R12's timing is its finish stage. R13b is ``make signoff`` at ``4633a2f`` in R13's build folder, which redid only the threshold swap stage and the stages after it, because no earlier stage's inputs changed; E4 is the ECO of R13b's database within the same ``make signoff``. C1 is the clock tree stage alone, with its timing after repair at the tree's estimate. E5 ran the ECO scripts of ``c228414`` from a checkout of ``811792b`` on R13b's database; its timing is the ECO's finish stage. R14 is ``make signoff`` on a clean checkout of ``c228414`` with an empty build folder; its threshold swap stage crashed, so its row has no timing. R14b is ``make signoff`` at ``5230bf0``, which changes only that stage's script, in R14's build folder: only the threshold swap stage and those after it ran again, and E6 is its ECO. R15 is ``make signoff`` on a clean checkout of ``9b78c8b``; E7 is its ECO, whose sign-off ran again by ``make eco-signoff`` after an out-of-memory kill. R16 is ``make signoff`` on a clean checkout of ``9b78c8b`` with an empty build folder and no other heavy job on the machine, and E8 is its ECO; the make ended with status 0. R17 and E9 are ``make eco`` on a clean checkout of ``ff82cc3`` with an empty build folder on a new machine; their area is their sign-off's. PR5 to PR8 are the promote ECO in R17's build folder; PR6's timing is its patched database before repair, PR7's its repair stage, and PR8's its extracted routed wires after the threshold swaps, with the router's markers in the DRC column. PR1 to PR4 are the promote ECO on copies of R16's and E8's routed databases; their timing is the repair stage's at SS and FF under the update, before the route, and PR1's DRC column is the router's markers after the fifth pass of its second session, where it was stopped. "(tree)" marks a run of the working tree before the commit that holds its scripts; its figures are kept for the decision they made, not as results.

SE1 to SE3 ran ``make snapshot`` in the build folder of R17 and E9; their timing is the flow's on the extracted routed wires, and SE3's is sign-off's (SIGNOFF PASS, 30 checks). R18 is ``make signoff`` from an empty build folder on a clean clone of ``7363c3a``. Its make was stopped in global route and started again in the same folder, and its checkout was moved on to later commits (``e0ffe37``, ``3c1278a``, ``557124f``, ``af3a189``) while the frozen stages ran. No input of a frozen stage differs between those commits and ``7363c3a`` when the stage ran, and its figures equal R16's, with SIGNOFF PASS for ``l1d_prefetch`` (29 checks, the record check within 2% of R16's figures) and every own check passing. Its kit-update ECO, E10, equals E8, with SIGNOFF PASS for ``l1d_prefetch_eco`` (30 checks, record within 2%), its ECO report and every own check passing. The snapshot ECO of the same make (SE4) had reached its repair stage, with the same patch as SE3 (113 cells added, 123 removed, 201 nets touched), at the time of this record.
