# l1d_prefetch

The L1 data cache's pointer-chase prefetcher of a server core, hardened as one partition on ASAP7 at 0.85 GHz. It learns producer and consumer loads from the committed load stream, probes the L1 for the consumers' lines when a trained producer commits again, fetches missing lines from the L2 into a 32-line prefetch buffer, and promotes a buffered line into the L1 when a demand lookup hits it. A probe that hits the L1 or an MSHR moves on to the producer's next consumer. The block has about 50,000 cells and nine SRAMs in an L-shaped outline, whose north-east notch holds the L1D tag and MSHR block.

![routed block, run R13](runs/images/routed_r13.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for the core top level are [doc/integration.rst](doc/integration.rst).

## Status

The frozen block is **signed off**: `signoff run --record` on run R13b (commit `4633a2f`) ended in SIGNOFF PASS for `l1d_prefetch`, with 28 checks passed and nothing pending (`runs/excerpts/r13b_signoff_record.txt`), and every own check passed. Its ECO onto the late kit update (run E4) is **not signed off**: `signoff run` on it ended in SIGNOFF FAIL (`runs/excerpts/e4_signoff.txt`). It meets setup, hold, IR, port skew, DRC, LVS and the frozen table under the update, and `make eco-report` passed, but two items miss, each in `signoff/pending`: the clock pins of one leaf reach 62.3 ps at TT against 60 ps, and seven data pins of the pair table 321.7 ps of slew at SS against 320 ps. Release 1.0 is therefore not made.

R13 is `make signoff` on a clean checkout of `1cfabc3` with an empty build folder. Synthesis to GDS took 99 minutes, the detailed router 30 min 37 s to zero markers on 12 threads. Its sign-off failed only one clock pin slew, 60.2 ps at TT on a leaf whose buffer the tree builder had put 20 um from its registers. `4633a2f` moves the driver of such a clock net to SLVT in the threshold swap stage, and R13b is `make signoff` at that commit in R13's build folder: because the stages are redone by the content of their inputs, only the swap stage and those after it ran again, so its stage inputs are those of a build from empty at `4633a2f`, which was not run on its own. That database is the frozen one. The RTL is that of `c6ec82e` (input register copies after the freeze). The fixes since R11 are in the record "Port register clock": buffers along the clock tree's branches, long clock nets buffered after the tree, early port registers trimmed by a buffer stage, the M5 strap pair beside the buffer SRAM, and hold repair by threshold swaps on the routed wires.

| target | limit | frozen block (R13b, `4633a2f`) | ECO on the update (E4, `4633a2f`) | source |
|---|---|---|---|---|
| loads searched per cycle | at least 2.0 | 2.0 | same RTL | bench `test=workload` |
| probes per cycle, ready high | at least 1.0 | 1.0 | same RTL | bench `test=workload` |
| commit to first L1 probe | at most 6 cycles | 6 | same RTL | bench `test=latency` |
| demand address to hit | at most 3 cycles | 3 | same RTL | bench `test=latency` |
| coverage and mutants | 90% of lines and branches, mutant bars | 98.99% lines, 98.03% branches; 29 of 30 (survivor 6 listed) | same RTL | sign-off |
| setup at SS, func (shift) | no violation | +1.5 ps (+625.2 ps) | 0.0 ps (+613.8 ps) | sign-off, extracted |
| setup at TT, FF, func | no violation | +139.9 ps, +147.3 ps | +139.2 ps, +146.6 ps | sign-off, extracted |
| hold at SS, TT, FF, both modes | no violation | +10.9, +8.4, +4.8 ps | +11.1, +10.1, +2.0 ps | sign-off, extracted |
| slew, capacitance, fanout | kit limits | pass | **7 pins at 321.7 ps slew at SS (limit 320)** | sign-off |
| port skew, `core_clk` (SS, TT, FF) | 58.8 ps | 45.1, 31.3, 26.2 ps | 45.5, 31.5, 27.7 ps | sign-off |
| clock pin slew at TT | 60 ps | 59.2 ps (worst pin) | **62.3 ps on five pins** | sign-off |
| port registers near the mean clock arrival | within 5% of the period | pass at SS and FF (416.6 to 468.2 ps against a mean of 450.8 ps at SS) | - | `scripts/port_clock.tcl` |
| router markers, DRC, LVS | none | 0, pass, pass | 0, pass, pass | sign-off |
| router time | about two hours or less | 30 min 37 s to zero markers, 12 threads (stage 33 min) | 22 min 36 s incremental, 4 threads | record |
| IR drop | 2% a rail | 1.71% | 1.79% | sign-off |
| power, TT | reported | 75.3 mW | 76.1 mW | sign-off |
| die area (box) | at most 45,300 um2 | 45,266.8 um2 (212.76 x 212.76 um) | unchanged | sign-off goals |
| notch | a third of the box within half a point | 33.34% | unchanged | floor plan check |
| utilization of the L | 52% within one point at the floor plan | 52.4% at the floor plan, 57.0% routed | 57.0% routed | `scripts/utilization.py` |
| SLVT share | at most 28% of cells | 17.21% | 17.29% | `scripts/slvt_share.py` |
| scan chains | every flop, shift clean | 16 chains (15 of 641 flops, one of 60), no mismatch | - | `scripts/scan_shift.py` |
| four-state reset | no control output unknown | pass | - | `scripts/reset_check.sh` |
| cells | about 50,000 | 51,379 logic cells (57,539 with buffers), cell area 10,014 um2 | 71 cells added, cell area 10,024 um2 | synthesis, sign-off |
| signal layers | M1 to M7 | M2 to M7, supply pins on M7 | unchanged | floor plan check |
| barred cells | none after the ECO | none in the frozen database | 0 | `scripts/eco_report.py` |
| instances changed by the ECO | reported | - | 71 added, 70 resized or swapped (69 of them to another threshold flavour, one clock buffer among them), none removed; 113 nets routed again | `scripts/eco_report.py` |
| SRAM places, grid, outline, pins | unchanged by the ECO | - | unchanged (sign-off frozen passes) | `scripts/eco_report.py`, sign-off frozen |
| buffer line protocol | model-checked | both models pass | - | `make model` |

The ECO report (`scripts/eco_report.py`, run E4; `runs/excerpts/e4_eco_report.txt`) times both databases with their own extraction, in ps:

| state | mode | SS setup WNS | SS setup TNS | SS hold | FF setup | FF hold |
|---|---|---|---|---|---|---|
| frozen, kit RC | func | +1.5 | 0 | +10.9 | +147.3 | +4.8 |
| frozen, kit RC | shift | +887.9 | 0 | +10.5 | +1010.9 | +5.4 |
| frozen, update RC | func | **-48.9** | -2,534.4 | +11.4 | +146.6 | +5.4 |
| frozen, update RC | shift | +878.8 | 0 | +14.4 | +1005.2 | +5.8 |
| ECO, update RC | func | 0.0 | 0 | +11.1 | +146.6 | +2.0 |
| ECO, update RC | shift | +878.8 | 0 | +15.4 | +1005.2 | +5.8 |

Closed: the specification and its review, the Murphi models, the reference model, the RTL (frozen at `4d883eb`, input register copies at `c6ec82e`), the bench with coverage and mutants in CI, the frozen outline and its floor plan, a flow that goes from an empty build folder to GDS in under two hours and routes to zero markers in about half an hour, the route repair on routed wires, sign-off of the frozen block (R13b), and an ECO that closes setup and hold under the update. The hand-off views were written from R13b (`make views`) and from E4 (`make eco-views`).

Open:
- Clock pin slew of the ECO: 62.3 ps at TT on the registers of one leaf under the update's wire capacitance. The leaf buffer stands 20 um from its registers, because the tree builder keeps buffers out of the inner corner's blocked rows, and it is already SLVT. Moving such leaf buffers back to their registers before the port register trim, or a buffer beside those registers in the ECO, is not yet done. The frozen block passes with 59.2 ps on the same pins.
- Data pin slew of the ECO: seven pins of the pair table at 321.7 ps at SS under the update, 1.7 ps over the limit, after the ECO's slew repair. A second slew repair round on the ECO's own extraction is not yet in the ECO.
- Release 1.0 and the tag `v1.0` are not made: the ECO is not signed off, and its clock slew miss has had two attempts (E3 on R11's tree, E4 on R13b's).
- The 30 ps setup margin for the update is not held by the flow; the plan states that the update's ECO carries the whole loss (48.9 ps on R13b, recovered by E4).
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
