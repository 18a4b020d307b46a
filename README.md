# l1d_prefetch

The L1 data cache's pointer-chase prefetcher of a server core, hardened as one partition on ASAP7 at 0.85 GHz. It learns producer and consumer loads from the committed load stream, probes the L1 for the consumers' lines when a trained producer commits again, fetches missing lines from the L2 into a 32-line prefetch buffer, and promotes a buffered line into the L1 when a demand lookup hits it. A probe that hits the L1 or an MSHR moves on to the producer's next consumer. The block has about 50,000 cells and nine SRAMs in an L-shaped outline, whose north-east notch holds the L1D tag and MSHR block.

![routed block, run R4](runs/images/routed_r4.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for the core top level are [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The whole `signoff run` (both modes, SS, TT and FF) ended in SIGNOFF FAIL on the routed database of run R4: routing, drc, lvs, slack and electrical fail, and every miss stands in `signoff/pending`. The route behind it was stopped after two router passes, with 19,840 markers in two congested areas, so the timing below carries that route's detours. The figures are from run R4: RTL of `70a0ca9`, bench of `8671076`, flow of `36f649f` (global route of `d92a5dd`, router of `ba42584`), sign-off `signoff` 1.6d recorded in `runs/signoff.csv`. The block is one level, so flat timing across levels does not apply. Records are in [runs/](runs/).

| target | limit | measured | source |
|---|---|---|---|
| loads searched per cycle | at least 2.0 | 2.0 | bench `test=workload`, whole sign-off run |
| probes per cycle, ready high | at least 1.0 | 1.0 | bench `test=workload`, whole sign-off run |
| commit to first L1 probe | at most 6 cycles | 6 | bench `test=latency` |
| demand address to hit | at most 3 cycles | 3 | bench `test=latency` |
| coverage | 90% of lines and branches | 98.96% of lines, 97.97% of branches | whole sign-off run |
| setup at SS, functional mode | no violation, 30 ps kept for the update | **-115.4 ps**, 227 endpoints, TNS -9.381 ns (buffer demand compare) | whole sign-off run, R4 |
| hold, functional mode | no violation | **-32.8 ps** at FF, -12.6 ps at TT, -1.1 ps at SS | whole sign-off run, R4 |
| setup, shift mode | no violation | **-3.224 ns** on 3 reset endpoints (a constraint fault, see `signoff/pending`) | whole sign-off run, R4 |
| slew and capacitance | Liberty limits | **1,074 pins** over 320 ps at SS, 1 pin over capacitance | whole sign-off run, R4 |
| setup at SS with the late update's wire capacitance | reported | -94.5 ps at the global route estimate; not yet on routed wires | R4, global route |
| port registers within 5% of the mean clock arrival | 58.8 ps (core_clk), 125 ps (fabric_clk) | **1 core_clk register outside at SS** (302.8 ps against a mean of 366.3 ps); FF and fabric_clk pass | `scripts/port_clock.tcl`, R4 routed |
| global route overflow | none | 0 (usage 44.54%) | R4 |
| routing, DRC, LVS | clean | **18,930** router markers, **1,247** DRC markers, **1,093** shorts | whole sign-off run, R4 |
| static IR drop | 2% per rail (the block's share of 5%) | 0.61% on VDD, 0.59% on VSS (SRAMs at 3 mW) | whole sign-off run, R4 |
| power on the workload | reported | 72.9 mW at TT, 49.1 mW of it in the SRAMs | whole sign-off run, R4 |
| SLVT share | at most 28% of cells | 17.41% of 63,777 cells | `scripts/slvt_share.py`, R4 routed |
| utilization of the L | 52% at the floor plan | 53.2% (56.9% after routing) | `scripts/utilization.py`, R4 |
| cells | about 50,000 | 50,148 logic cells (56,403 with buffers) | whole sign-off run |
| signal layers | M1 to M7 | M2 to M7, supply pins on M7 | floor plan check, sign-off routing |
| scan shift through all 16 chains | every bit returned | pass (1,284 cycles) | `scripts/scan_shift.py`, R4 final netlist |
| four-state reset | no control output unknown | pass | `scripts/reset_check.sh` |
| buffer line protocol | model-checked | both models pass | `make model` |

Closed: the specification and its review, the Murphi models, the reference model, the full RTL at WINDOW_ENTRIES = 38, the twelve bench runs with coverage in CI, the flow from synthesis to GDS, one whole sign-off run of the routed block in both modes with its pending list, power and static IR drop, and the own checks of `make signoff` (scan shift simulation, port-register clock arrival, utilization of the L, SLVT share, four-state reset check), each seen to fail once and each run on the routed database.

Open:
- Routing. The router ran only two passes (two hours on 12 threads), and the markers it left sit where the buffer tags and the lookup pipeline are densest. The next placement must spread those two areas and be judged at global route; the router then runs to its end.
- Timing. Setup at SS misses by 115.4 ps in the buffer's demand compare, hold by 32.8 ps at FF on scan paths, and 1,074 pins break the slew limit. The route repair stage (`make route-repair`) repairs on the extracted routed wires; on the extracted wires of R4 its repair took setup to -21.1 ps (2 endpoints) and hold to +2.6 ps by the resizer's own figures, but its route pass then reported 1,947,745 violations on the routed database and was stopped, so the finish stage does not read it yet.
- The shift constraints must hold the raw resets inactive, and the flow must buffer its input ports (both listed in `signoff/pending`).
- RTL freeze is not declared. After the route repair the miss that is left is again the enable of a buffer tag's clock gate (a gate is clocked about 150 ps before its registers), which sizing does not mend, so that enable may need an RTL change. It is decided after the next placement has spread the tag logic. The outline that the floor plan uses stands at a 204 x 204 um bounding box with a 111 x 111 um notch, 29,295 um2 of L, which holds 53.2% at the floor plan (52% would need 207.5 x 207.5 um with a 114.5 x 114.5 um notch).
- The 30 ps setup margin for the late kit update, the hand-off views, mutant survivors 6 (reached only by resets shorter than the interface allows) and 106, and the late kit update's ECO. Known weaknesses are listed in [doc/plan.rst](doc/plan.rst) under "Known weaknesses".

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

It runs the bench through `signoff` (lock, design, bench, goals and coverage) and the mutant check, the reference model's tests, the four-state reset check, synthesis, the floor plan through legalized placement with the floor plan and scan check, and `signoff run --early` on the placed database. Other targets:

| target | does |
|---|---|
| `make synth` | synthesis into `build/l1d_prefetch/1_synth.v`, with cells by unit and the SLVT share |
| `make place` | floor plan, scan, grid, placement, stitching and repair at SS and FF, with timing reports |
| `make cts`, `make route`, `make route-repair`, `make final`, `make gds` | clock tree, global and detailed route, repair on the extracted routed wires, fill and final views, GDS |
| `make views` | timing models at SS, TT and FF (one corner a session), abstract LEF, netlist, SPEF, GDS and SDCs |
| `make signoff` | rebuild to GDS, the whole `signoff run` and every own check (hours, outside CI) |
| `make model` | the two Murphi models (about three minutes) |
| `make mutants` | the mutant check of the bench |

`build/` should be a link to a folder outside the checkout; every result rebuilds from committed files.
