# l1d_prefetch

The L1 data cache's pointer-chase prefetcher of a server core, hardened as one partition on ASAP7 at 0.85 GHz. It learns producer and consumer loads from the committed load stream, probes the L1 for the consumers' lines when a trained producer commits again, fetches missing lines from the L2 into a 32-line prefetch buffer, and promotes a buffered line into the L1 when a demand lookup hits it. A probe that hits the L1 or an MSHR moves on to the producer's next consumer. The block has about 50,000 cells and nine SRAMs in an L-shaped outline, whose north-east notch holds the L1D tag and MSHR block.

![routed snapshot ECO, run SE3](runs/images/routed_se3.png)

The picture is drawn by `flow/picture.py` (`make snapshot-picture`) from the final DEF of SE3, the database that the core top level takes.

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for the core top level are [doc/integration.rst](doc/integration.rst).

## Status

**The block that the core top level takes is the snapshot ECO** (configuration `l1d_prefetch_snapshot`): the kit-update ECO's routed database with one RTL change, a counter snapshot that no core reset changes (interface specification, "Event counters"; design review case K1). It is made by a functional ECO, as the plan describes under "Functional ECOs", and the frozen RTL and scripts stay as released. Run SE3 (`make snapshot` at `557124f`, in the build folder of R17 and E9) gave SIGNOFF PASS for `l1d_prefetch_snapshot`, 30 checks passed and nothing pending (`runs/excerpts/se3_signoff.txt`); `make snapshot-report` passed (`runs/excerpts/se3_eco_report.txt`), every own check passed on it (`runs/excerpts/se3_own_checks.txt`, run at `af3a189`, below), and `make snapshot-views` wrote its views, one corner a session. `af3a189` then rewrote the assertion `snapshot_hold` as the equal disjunction, which Icarus parses (the netlist is unchanged, since synthesis ignores assertions), after the four-state reset check on the patched RTL had failed to parse the implication; on that commit the bench, coverage, mutants and faults of the configuration pass again. `signoff run --release` on SE3 at that commit then gave SIGNOFF PASS, 31 checks passed, the record check among them (`runs/excerpts/se3_release.txt`).

- `eco/snapshot/snapshot.patch` leaves the snapshot and the counter index without a reset, loads the snapshot only outside a core reset, adds the assertion `snapshot_hold`, and adds the bench test `snapshot_reset` (192 reads with an 8-cycle core reset at every offset), chained after the core reset test. With the release 1.0 snapshot put back the test fails ("trial 6: COUNTER7 read ... gives 0, the count before the reset is 4"), and the sign-off fault `snapshot_reset_1_0` is caught. The patched bench, coverage and mutants run in CI (`make snapshot-test`).
- The crossing waivers of the counter index and the snapshot state what each configuration's RTL does. In the frozen block and the kit-update ECO, the snapshot waiver says that a read ending in the two fabric edges after `core_rst_n` falls can return a mixed count with OKAY; the snapshot ECO's waiver states the held snapshot.
- Two faults of the functional ECO's stages were found on the way and mended (record "Snapshot ECO"): new gates were hung on input port nets ahead of their port buffers (SE1, -0.6 ps of FF hold at the counter index), and patch nets made outside the repair session were ignored by the incremental global route and left without wires (SE2, two opens that only sign-off's parasitics, LVS and routing checks showed). The repair stage now stops on a net with neither wires nor guides.

The promote ECO (`eco/promote`, configuration `l1d_prefetch_promote`), which carried the promote hold and the request order together with the same snapshot change, is not delivered: its timing did not close. Its scripts and patches stay in the tree, outside `make signoff` and CI. It ran last at `df85c67` (run PR8: +1.2 ps of SS setup, -2.1 ps of FF hold, 30 patch nets without wires), and both of its faults have the causes mended above. At the current commit `make promote` runs the same stages through the template; no such run has been made to the end. The block keeps the release 1.0 request pick, so the promote wait has no bound (plan, "Known weaknesses").

A `make signoff` from an empty build folder for all three configurations (run R18, record in the runs table) had, when this was written, rebuilt the frozen block with R16's figures, SIGNOFF PASS (29 checks) and every own check passing, and the kit-update ECO (E10) with E8's figures, SIGNOFF PASS (30 checks), its ECO report and every own check passing. Its snapshot ECO (SE4) had not ended, so one uninterrupted run that passes all three is still open.

**Release 1.0** is commit `9b78c8b` (tag `v1.0`; the commits after it change only documents and run records). Run R16 is one `make signoff` on a clean checkout of `9b78c8b` with an empty build folder, run as the only heavy job on this machine. It ended with status 0 after 12,941 s (3 h 36 min). It rebuilt the frozen block to GDS, and `signoff run` on it gave SIGNOFF PASS for `l1d_prefetch`, 29 checks passed and nothing pending (`runs/excerpts/r16_signoff.txt`); every own check passed. It then rebuilt the ECO onto the late kit update (run E8, within the same make): `signoff run` gave SIGNOFF PASS for `l1d_prefetch_eco`, 30 checks passed and nothing pending (`runs/excerpts/e8_signoff.txt`), and `make eco-report` passed (`runs/excerpts/e8_eco_report.txt`). The ECO ends with a stage that moves the driver of each net within 3% of the slew limit on the routed wires to its fastest flavour; in E8, as in E7, that is one driver, whose five loads read 323.5 ps at SS (record "Leaf buffers and the ECO's slew margin"). `signoff run --release` on R16 and on E8, run one after the other once the make had ended, gave SIGNOFF PASS on both configurations (`runs/excerpts/r16_release.txt`, `runs/excerpts/e8_release.txt`). `signoff/pending` is empty.

The first run at `9b78c8b`, R15 with its ECO E7, gave the same figures, but its make did not end in one piece: the ECO's `signoff run` within it was killed for memory while a release run and view sessions ran beside it, and `make eco-signoff` gave the ECO's verdict afterwards with nothing rebuilt. R16 repeats it alone. Every sign-off figure of R16 and E8 equals R15's and E7's, since no script changed and every stage runs on a fixed thread count; only the run times of the checks differ. R16's flow stages took 96 minutes after synthesis; its detailed router reached zero markers in 27 min 33 s on 12 threads (peak 14.0 GB). The ECO's stages took 40 minutes. The frozen block's RTL is that of `c6ec82e`. The views of both databases were written from R15 and E7, and again from R16 and E8, with `make views` and `make eco-views`, one corner a session; R16's Liberty models, LEF abstracts, netlists and SDCs equal R15's byte for byte, and E8's equal E7's (integration notes, section "Views").

| target | limit | frozen block (R16, `9b78c8b`) | ECO on the update (E8, `9b78c8b`) | snapshot ECO (SE3, `557124f`) | source |
|---|---|---|---|---|---|
| loads searched per cycle | at least 2.0 | 2.0 | same RTL | 2.0 | bench `test=workload` |
| probes per cycle, ready high | at least 1.0 | 1.0 | same RTL | 1.0 | bench `test=workload` |
| commit to first L1 probe | at most 6 cycles | 6 | same RTL | 6 | bench `test=latency` |
| demand address to hit | at most 3 cycles | 3 | same RTL | 3 | bench `test=latency` |
| coverage and mutants | 90% of lines and branches, mutant bars | 98.99% lines, 98.03% branches; 29 of 30 (survivor 6 listed) | same RTL | 98.98% lines, 98.02% branches; 29 of 30 (survivor 6 listed) | sign-off |
| setup at SS, func (shift) | no violation | +6.4 ps (+624.8 ps) | +0.1 ps (+617.4 ps) | +0.08 ps (+355.6 ps) | sign-off, extracted |
| setup at TT, FF, func | no violation | +141.2 ps, +148.7 ps | +140.7 ps, +148.0 ps | +140.9 ps, +148.1 ps | sign-off, extracted |
| hold at SS, TT, FF, both modes | no violation | +5.6, +6.5, +2.0 ps | +9.4, +8.7, +1.5 ps | +9.4, +8.7, +1.7 ps | sign-off, extracted |
| slew, capacitance, fanout | kit limits | pass | pass | pass | sign-off |
| port skew, `core_clk` (SS, TT, FF) | 58.8 ps | 35.7, 32.4, 32.2 ps | 37.1, 34.5, 34.1 ps | 37.0, 34.5, 34.1 ps | sign-off |
| clock pin slew at TT | 60 ps | 40.3 ps (worst pin) | 42.6 ps (worst pin) | 42.7 ps (worst pin) | sign-off |
| port registers near the mean clock arrival | within 5% of the period | pass at SS and FF (417.0 to 487.4 ps against a mean of 453.9 ps at SS, 266.6 to 320.1 against 286.0 at FF) | pass at SS and FF (427.5 to 500.8 ps against a mean of 465.2 ps at SS, 273.0 to 328.6 against 292.5 at FF) | pass at SS and FF (427.5 to 500.8 ps against a mean of 465.3 ps at SS, 273.2 to 328.6 against 292.6 at FF) | `scripts/port_clock.tcl` |
| router markers, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| router time | about two hours or less | 27 min 33 s to zero markers, 12 threads (stage 30 min 9 s) | 21 min 45 s incremental stage, 4 threads | 22 min 32 s incremental stage (351 nets), 4 threads | record |
| IR drop | 2% a rail | 1.74% | 1.83% | 1.86% | sign-off |
| power, TT | reported | 75.3 mW | 76.2 mW | 76.2 mW | sign-off |
| die area (box) | at most 45,300 um2 | 45,266.8 um2 (212.76 x 212.76 um) | unchanged | unchanged | sign-off goals |
| notch | a third of the box within half a point | 33.34% | unchanged | unchanged | floor plan check |
| utilization of the L | 52% within one point at the floor plan | 52.4% at the floor plan, 57.0% routed | 57.0% routed | 57.1% routed | `scripts/utilization.py` |
| SLVT share | at most 28% of cells | 17.23% | 17.30% | 17.30% | `scripts/slvt_share.py` |
| scan chains | every flop, shift clean | 16 chains (15 of 640 or 641 flops, one of 60), no mismatch | 16 chains, the same flops, no mismatch | 16 chains, the same flops, no mismatch | `scripts/scan_shift.py` |
| four-state reset | no control output unknown | pass on the RTL and the final netlist (300 cycles) | pass on the final netlist (300 cycles) | pass on the RTL and the final netlist (300 cycles) | `scripts/reset_check.sh` |
| cells | about 50,000 | 51,379 logic cells (57,539 with buffers), cell area 10,021 um2 | 129 cells added, cell area 10,040 um2 | 146 added and 123 removed on E9, cell area 10,041.5 um2 | synthesis, sign-off |
| signal layers | M1 to M7 | M2 to M7, supply pins on M7 | unchanged | unchanged | floor plan check |
| barred cells | none after the ECO | none in the frozen database | 0 | 0 | `scripts/eco_report.py` |
| instances changed by the ECO | reported | - | 129 added, 74 resized or replaced (67 of them threshold swaps after the route and one slew swap), none removed; 222 nets routed again | 146 added, 123 removed, 18 resized or replaced, none swapped after the route; 351 nets routed again | `scripts/eco_report.py` |
| SRAM places, grid, outline, pins | unchanged by the ECO | - | unchanged (sign-off frozen passes) | unchanged (sign-off frozen passes) | `scripts/eco_report.py`, sign-off frozen |
| buffer line protocol | model-checked | both models pass | - | - | `make model` |

The ECO reports (`scripts/eco_report.py`; runs E8 and SE3, `runs/excerpts/e8_eco_report.txt` and `runs/excerpts/se3_eco_report.txt`) time each database with its own extraction, in ps. The snapshot ECO starts from E9, which has E8's figures:

| state | mode | SS setup WNS | SS setup TNS | SS hold | FF setup | FF hold |
|---|---|---|---|---|---|---|
| frozen, kit RC | func | +6.4 | 0 | +5.6 | +148.7 | +2.0 |
| frozen, kit RC | shift | +888.9 | 0 | +13.0 | +1010.1 | +5.0 |
| frozen, update RC | func | **-37.8** | -1,415.9 | +9.6 | +148.0 | +1.7 |
| frozen, update RC | shift | +879.5 | 0 | +18.1 | +1004.2 | +6.2 |
| ECO, update RC | func | +0.1 | 0 | +9.4 | +148.0 | +1.5 |
| ECO, update RC | shift | +878.8 | 0 | +17.8 | +1003.9 | +6.1 |
| snapshot ECO, update RC | func | +0.1 | 0 | +9.4 | +148.1 | +1.7 |
| snapshot ECO, update RC | shift | +878.9 | 0 | +17.3 | +1003.9 | +6.2 |

Closed: the specification and its review, the Murphi models, the reference model, the RTL (frozen at `4d883eb`, input register copies at `c6ec82e`), the bench with coverage and mutants in CI, the frozen outline and its floor plan, a flow that goes to GDS in about 100 minutes after synthesis and routes to zero markers in about half an hour, the route repair on routed wires, sign-off of the frozen block and of its ECO on the late kit update in one uninterrupted `make signoff` (R16 and E8), the release bars of both, the ECO's clock pin slew and data slew, the hand-off views of both databases, the own checks on every database, standalone view SDCs (one per mode and corner), sign-off alone proving the ECOs' netlists, the static IR budget of 2% for the block and 1% for the core, and the answers that the specification now gives where only the RTL did. For the snapshot fix: the specification, its review (K1), the RTL patch with its assertion and bench test, CI, the snapshot ECO's sign-off (SE3), report, own checks and views.

Open:
- One `make signoff` from an empty build folder that passes all three configurations (R18 was under way).
- The 30 ps setup margin for the update is not held by the flow. The plan states that the update's ECO carries the whole loss (37.8 ps on R16, recovered by E8).
- The ECOs' setup and hold margins are thin: +0.1 ps of SS setup and +1.5 ps of FF hold after the kit-update ECO, +0.08 ps and +1.7 ps after the snapshot ECO.
- The promote hold and the request order (design review H1 and H2) are specified and reviewed but not delivered: the block keeps the release 1.0 pick, so a promote and a pending entry's request can wait without bound (plan, "Known weaknesses"). The promote ECO that carries them is not closed (above). H2 has no bench test of its own; the reference model's prediction of every request covers the order in the promote ECO's bench.
- The frozen block and the kit-update ECO keep the 1.0 snapshot (design review K1): a counter read that ends in the two fabric edges after `core_rst_n` falls can return a mix of the old count and zero with OKAY. The snapshot ECO, which the core top level takes, does not.
- The test `snapshot_reset` cannot see at the ports when the echo arrives, so the rule that a read ends with ERROR when the flag rises in the echo's cycle is not checked on its own, and its grouping of reads by the core's reset state rests on the bench's own count of core edges. A zero-delay simulation shows the 1.0 fault only as a zero, never as a mixed word; the assertion `snapshot_hold` catches it at the first core reset after any non-zero snapshot.
- Duplicate code left: the session setup of the Python floor plan scripts (`flow/floorplan.py`, `flow/preplace.py`, `flow/scan_replace.py`), the lock, legalize and release block and the touched-net list that the kit-update ECO and the functional ECO's repair stage share with each other and with the route repair stage, the port register clock buffer of the functional ECO and the clock tree stage, the net driver lookup of the functional patch stage and the scan stitch stage, the session opening and parasitics read that the threshold swap stage and the ECO's slew swap stage share with the route repair and global route stages, the check that the slew swap stage shares with the threshold swap stage that every change is a flavour of the same cell, and the two swap stages of the functional ECO template.
- The four-state reset check sees a missing reset only where the unknown survives idle inputs with both ready inputs high. On the netlists a tied-off reset of `head_valid` clears in the first cycle and passes (record "Reset check on netlists").
- Many reStructuredText tables in doc/ and runs/ older than this release are malformed for docutils (text in a column margin); they read as plain text.
- Mutant survivor 6 and the fail-once of design review case D1 are reached only by resets shorter than the interface allows (record "Mutants"). Known weaknesses are listed in [doc/plan.rst](doc/plan.rst) under "Known weaknesses".

## Tools

- `signoff` (version 1.6d), the machine's sign-off command. It is the project's sign-off: only SIGNOFF PASS is signed off.
- OpenROAD 26Q2 with OpenSTA, and the asap7 platform of the flow in `$FLOW_HOME`, read in place.
- Yosys 0.69 with its built-in `read_slang`.
- Verilator 5.046 and Icarus Verilog 13.
- Python 3 (the reference model and the scripts) and KLayout's Python module (`$PYTHON_EXE`, for the picture and the GDS).
- rumur (Debian package) for `make model`, which runs outside CI.
- python-sat (PyPI, installed for the Python that OpenROAD runs: `python3 -m pip install --break-system-packages python-sat`) for the functional ECOs' patch stage, which runs outside CI.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs the bench through `signoff` (lock, design, bench and coverage; the goals, among them the die area, are judged by the whole run) and the mutant check, the same for the snapshot ECO's patched RTL and bench, the reference model's tests, the four-state reset check, synthesis, the floor plan through legalized placement with the floor plan and scan check, and `signoff run --early` on the placed database. Other targets:

| target | does |
|---|---|
| `make synth` | synthesis into `build/l1d_prefetch/1_synth.v`, with cells by unit and the SLVT share |
| `make place` | floor plan, scan, grid, placement, stitching and repair at SS and FF, with timing reports |
| `make cts`, `make route`, `make route-repair`, `make final`, `make gds` | clock tree, global and detailed route, slew and hold repair on the extracted routed wires with their nets routed again, setup by threshold swaps, fill and final views, GDS |
| `make views` | timing models at SS, TT and FF (one corner a session), abstract LEF, netlist, SPEF, GDS and a standalone SDC for each mode and corner |
| `make views-check`, `make views-bad` | the views' SDCs timed against the block's own at every corner and mode, and the constraints that must stop the views |
| `make signoff` | rebuild to GDS, the whole `signoff run` and every own check, then the kit-update ECO and the snapshot ECO, each with its sign-off, report and own checks (hours, outside CI) |
| `make kit-update`, `make eco`, `make eco-report`, `make eco-signoff`, `make eco-views` | the late kit update written into `build/kit_update`, the ECO of the frozen routed database onto it, its own report and sign-off, and its hand-off views |
| `make model` | the two Murphi models (about three minutes) |
| `make mutants` | the mutant check of the bench |
| `make own-checks` | the project's own checks of a database: the four-state reset check on its RTL and its final netlist, scan shift, utilization, SLVT share and port register clock; the frozen block by default, `make eco-own-checks` and `make snapshot-own-checks` for the ECOs |
| `make snapshot-src`, `make snapshot-synth`, `make snapshot`, `make snapshot-picture`, `make snapshot-report`, `make snapshot-signoff`, `make snapshot-views` | the snapshot ECO: its patched RTL and bench in `build/l1d_prefetch_snapshot/src`, their synthesis, the ECO on the kit-update ECO's routed database, its picture, its report, its sign-off with its own checks, and its hand-off views |
| `make snapshot-test` | the patched bench with coverage and mutants, as CI runs it |
| `make promote` and the other `promote-` targets | the promote ECO through the same stages; outside `make signoff` and CI, and not delivered |

`build/` should be a link to a folder outside the checkout; every result rebuilds from committed files.
