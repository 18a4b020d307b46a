# l1d_prefetch

The L1 data cache's pointer-chase prefetcher of a server core, hardened as one partition on ASAP7 at 0.85 GHz. It learns producer and consumer loads from the committed load stream, probes the L1 for the consumers' lines when a trained producer commits again, fetches missing lines from the L2 into a 32-line prefetch buffer, and promotes a buffered line into the L1 when a demand lookup hits it. A probe that hits the L1 or an MSHR moves on to the producer's next consumer. The block has about 50,000 cells and nine SRAMs in an L-shaped outline, whose north-east notch holds the L1D tag and MSHR block.

![routed block, run R11](runs/images/routed_r11.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for the core top level are [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**, and Release 1.0 is not made. The outline was frozen at RTL freeze as a 212.76 um box less a 122.85 um north-east notch (33.34% of the box, 89.91 um arms), and the floor plan was laid out anew from the data flow and reviewed. After the freeze the buffer's demand and invalidation input registers were copied for each group of eight tags (`c6ec82e`, reviewed in the design review's section "Input register copies after freeze"), which removed the tag compare fan-out that every earlier routed run ended on.

Run R11 is `make signoff` on a clean checkout of `c6ec82e` with an empty build folder, in one session: synthesis to GDS in 112 minutes, the whole `signoff run`, every own check, the ECO onto the late kit update and its own sign-off and report, 3 h 40 min in all (record "Input register copies and the first full run"). Its database is the best routed one, and `c6ec82e` is the frozen commit. `signoff run --record` on it ended in SIGNOFF OPEN: 26 checks passed and only IR and clocks failed, both on rows of `signoff/pending` (`runs/excerpts/r11_e3_signoff_record.txt`). Setup, hold, slew, routing, DRC and LVS pass at every corner in both modes. It misses, each in `signoff/pending`:

- IR drop: 2.35% on VDD and 2.10% on VSS against 2%, on the fill register rows beside the buffer SRAM's pin edge, which only one strap pair 8.9 um away feeds.
- port skew: the L2 fill registers take `core_clk` up to 62.6 ps (SS) after the mean against 58.8 ps, and one clock pin of the same branch reaches 63.6 ps of slew at TT against 60. The own port clock check fails for the same registers.

The ECO onto the late kit update (run E3) starts from R11's routed database. It meets setup and hold under the update's wire capacitance with no barred cell, and its `signoff run --record` ended in SIGNOFF OPEN (27 passed, among them slack at every corner, electrical, frozen, routing, DRC and LVS) with only the same IR and clock items of the frozen grid and tree open. Main's flow is the frozen flow of `c6ec82e` with the ECO scripts of `f71faa4`, the stage inputs of R11 and E3; `make signoff` has not been run on main itself. A strap pair beside the buffer SRAM cured the IR drop in run R12 (`fcc3143`, 1.71%), but R12's placement and tree missed hold and port skew, so the frozen flow keeps the first grid.

| target | limit | frozen block (R11, `c6ec82e`) | ECO on the update (E3, `f71faa4`) | source |
|---|---|---|---|---|
| loads searched per cycle | at least 2.0 | 2.0 | same RTL | bench `test=workload` |
| probes per cycle, ready high | at least 1.0 | 1.0 | same RTL | bench `test=workload` |
| commit to first L1 probe | at most 6 cycles | 6 | same RTL | bench `test=latency` |
| demand address to hit | at most 3 cycles | 3 | same RTL | bench `test=latency` |
| coverage and mutants | 90% of lines and branches, mutant bars | pass (survivor 6 listed) | pass | sign-off |
| setup at SS, func (shift) | no violation | +7.2 ps (+582.0 ps) | +0.4 ps at the finish stage; pass | sign-off, extracted |
| setup at TT, FF, func | no violation | +133.4 ps, +143.6 ps | pass | sign-off, extracted |
| hold at SS, TT, FF, both modes | no violation | +4.3, +4.6, +2.5 ps | pass | sign-off, extracted |
| slew, capacitance, fanout | kit limits | pass | pass | sign-off |
| port skew, `core_clk` | 58.8 ps | **62.6 ps SS, 64.9 TT, 68.4 FF** | **66.0 ps SS** | sign-off |
| clock pin slew at TT | 60 ps | **63.6 ps on one pin** | **69.7 ps** | sign-off |
| port registers near the mean clock arrival | within 5% of the period | **137 outside at SS** | - | `scripts/port_clock.tcl` |
| router markers, DRC, LVS | none | 0, pass, pass | 0, pass, pass | sign-off |
| router time | about two hours or less | 29 min 52 s to zero markers, 12 threads | 27 min 52 s incremental, 4 threads | record |
| IR drop | 2% a rail | **2.35% VDD, 2.10% VSS** | **2.41% VDD, 2.16% VSS** | sign-off |
| power, TT | reported | 74.6 mW | 75.5 mW | sign-off |
| die area (box) | at most 45,300 um2 | 45,266.8 um2 (212.76 x 212.76 um) | unchanged | sign-off goals |
| notch | a third of the box within half a point | 33.34% | unchanged | floor plan check |
| utilization of the L | 52% within one point at the floor plan | 52.4% at the floor plan, 57.0% routed | 57.0% routed | `scripts/utilization.py` |
| SLVT share | at most 28% of cells | 17.10% | 17.25% | `scripts/slvt_share.py` |
| scan chains | every flop, shift clean | 16 chains (15 of 640 to 641 flops, one of 60), no mismatch | - | `scripts/scan_shift.py` |
| four-state reset | no control output unknown | pass | - | `scripts/reset_check.sh` |
| cells | about 50,000 | 51,379 logic cells (57,539 with buffers), cell area 10,025 um2 | 86 cells added | synthesis, sign-off |
| signal layers | M1 to M7 | M2 to M7, supply pins on M7 | unchanged | floor plan check |
| barred cells | none after the ECO | none in the frozen database | 0 | `scripts/eco_report.py` |
| instances changed by the ECO | reported | - | 86 added, 110 swapped to a faster threshold flavour, none removed | `scripts/eco_report.py` |
| SRAM places, grid, outline, pins | unchanged by the ECO | - | unchanged | `scripts/eco_report.py`, sign-off frozen |
| buffer line protocol | model-checked | both models pass | - | `make model` |

The ECO report (`scripts/eco_report.py`, run E3; `runs/excerpts/e3_eco_report.txt`) times both databases with their own extraction, in ps:

| state | mode | SS setup WNS | SS setup TNS | SS hold | FF setup | FF hold |
|---|---|---|---|---|---|---|
| frozen, kit RC | func | +7.2 | 0 | +4.3 | +143.6 | +2.5 |
| frozen, kit RC | shift | +876.1 | 0 | +30.0 | +1000.4 | +5.6 |
| frozen, update RC | func | **-40.2** | -1,565.2 | +7.0 | +142.8 | +3.9 |
| frozen, update RC | shift | +865.4 | 0 | +31.0 | +994.0 | +5.8 |
| ECO, update RC | func | +0.4 | 0 | +6.6 | +142.8 | +3.6 |
| ECO, update RC | shift | +865.2 | 0 | +30.9 | +993.9 | +5.7 |

Closed: the specification and its review, the Murphi models, the reference model, the RTL (frozen at `4d883eb`, input register copies at `c6ec82e`), the bench with coverage and mutants in CI, the frozen outline and its floor plan, a flow that goes from an empty build folder to GDS in under two hours and routes to zero markers in half an hour, the route repair on routed wires, and an ECO that closes setup and hold under the update.

Open:
- IR drop beside the buffer SRAM: the shifted M5 straps of `fcc3143` pass (R12), and wait for a run that also closes hold and port skew.
- Port skew of the L2 fill registers: the tree builder places the branch buffers of the register tree near the clock pin, and two of them drive leaves up to 128 um away in the west arm's north tip. Moving them after the tree unbalanced it. A tree with a branch for that tip is not built yet.
- The hand-off views were written from R11 (`make views`) and from E3 (`make eco-views`), neither of which is signed off.
- Release 1.0 and the tag `v1.0` are not made, because no miss has yet had three different attempts.
- The 30 ps setup margin for the update is not held by the flow; the plan states that the update's ECO carries the whole loss (40.2 ps on R11).
- Duplicate code left: the session setup of the Python floor plan scripts (`flow/floorplan.py`, `flow/preplace.py`, `flow/scan_replace.py`), the lock, legalize and release block of the ECO and the route repair stage, and the session opening and parasitics read that the threshold swap stage shares with the route repair and global route stages.
- Mutant survivor 6 and the fail-once of design review case D1 are reached only by resets shorter than the interface allows (record "Mutants"). Known weaknesses are listed in [doc/plan.rst](doc/plan.rst) under "Known weaknesses".

## Tools

- `signoff` (version 1.6d), the machine's sign-off command. It is the project's sign-off: only SIGNOFF PASS is signed off.
- OpenROAD 26Q2 with OpenSTA, and the asap7 platform of the flow in `$FLOW_HOME`, read in place.
- Yosys 0.69 with its built-in `read_slang`.
- Verilator 5.046 and Icarus Verilog 13.
- Python 3 (the reference model and the scripts) and KLayout's Python module (`$PYTHON_EXE`, for the picture and the GDS).
- rumur (Debian package) for `make model`, which runs outside CI.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs the bench through `signoff` (lock, design, bench and coverage; the goals, among them the die area, are judged by the whole run) and the mutant check, the reference model's tests, the four-state reset check, synthesis, the floor plan through legalized placement with the floor plan and scan check, and `signoff run --early` on the placed database. Other targets:

| target | does |
|---|---|
| `make synth` | synthesis into `build/l1d_prefetch/1_synth.v`, with cells by unit and the SLVT share |
| `make place` | floor plan, scan, grid, placement, stitching and repair at SS and FF, with timing reports |
| `make cts`, `make route`, `make route-repair`, `make final`, `make gds` | clock tree, global and detailed route, slew and hold repair on the extracted routed wires with their nets routed again, setup by threshold swaps, fill and final views, GDS |
| `make views` | timing models at SS, TT and FF (one corner a session), abstract LEF, netlist, SPEF, GDS and SDCs |
| `make signoff` | rebuild to GDS, the whole `signoff run` and every own check, then the ECO and its sign-off (hours, outside CI) |
| `make kit-update`, `make eco`, `make eco-report`, `make eco-signoff`, `make eco-views` | the late kit update written into `build/kit_update`, the ECO of the frozen routed database onto it, its own report and sign-off, and its hand-off views |
| `make model` | the two Murphi models (about three minutes) |
| `make mutants` | the mutant check of the bench |

`build/` should be a link to a folder outside the checkout; every result rebuilds from committed files.
