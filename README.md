# l1d_prefetch

The L1 data cache's pointer-chase prefetcher of a server core, hardened as one partition on ASAP7 at 0.85 GHz. It learns producer and consumer loads from the committed load stream, probes the L1 for the consumers' lines when a trained producer commits again, fetches missing lines from the L2 into a 32-line prefetch buffer, and promotes a buffered line into the L1 when a demand lookup hits it. A probe that hits the L1 or an MSHR moves on to the producer's next consumer. The block has about 50,000 cells and nine SRAMs in an L-shaped outline, whose north-east notch holds the L1D tag and MSHR block.

![placed trial](runs/images/trial_place.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst); the review of the plan is [doc/design_review.rst](doc/design_review.rst) and the notes for the core top level are [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The flow is written from synthesis through clock tree, global route with repair, detailed route, fill and GDS. Its first run (R4) reached global route with repair; its detailed route had not finished when these figures were written, so nothing from the routed database is in this file. The figures below are from run R4 at commit `d92a5dd` (RTL of `70a0ca9`), up to global route, and from the bench of commit `8671076`. The block is one level, so flat timing across levels does not apply. Records are in [runs/](runs/).

| target | limit | measured | run |
|---|---|---|---|
| loads searched per cycle | at least 2.0 | 2.0 | bench `test=workload` |
| probes per cycle, ready high | at least 1.0 | 1.0 | bench `test=workload` |
| commit to first L1 probe | at most 6 cycles | 6 | bench `test=latency` |
| demand address to hit | at most 3 cycles | 3 | bench `test=latency` |
| coverage | 90% of lines and branches | 98.96% of lines, 97.97% of branches | bench of `f01412d` |
| setup at SS | no violation, 30 ps kept for the update | -45.0 ps, TNS -136.4 ps at the global route estimate | R4 |
| hold at FF | no violation | -15.0 ps, TNS -92.6 ps at the global route estimate | R4 |
| setup at SS with the late update's wire capacitance | reported | -94.5 ps at the global route estimate | R4 |
| port registers within 5% of the mean clock arrival | 58.8 ps (core_clk), 125 ps (fabric_clk) | 1,125 core_clk port registers at 299.8 to 379.1 ps against a mean of 339.9 ps; fabric_clk 126.7 to 132.3 against 129.8 (SS, global route database, placement wire estimates; FF not run) | R4, `scripts/port_clock.tcl` |
| global route overflow | none | 0 (usage 44.54%) | R4 |
| SLVT share | at most 28% of cells | 19.27% of 56,504 cells at synthesis | R4 |
| utilization of the L at the floor plan | 52% | 53.2% (29,295 um2 of L) | R4 |
| cells | about 50,000 | 50,184 logic cells (56,504 with buffers) | R4 synthesis |
| signal layers | M1 to M7 | M2 to M7, supply pins on M7 | floor plan check |
| static IR drop | 2% per rail (share of 5%) | not run | |
| buffer line protocol | model-checked | both models pass | `make model` |

`signoff` on the netlist after global route of R4 (`--only size,structure,crossings,equiv,rtl,gatesim`): size, structure, crossings, equiv and rtl pass; gatesim passes 24 of 24 with the bench of `8671076`. Detailed routing leaves the netlist as it is, apart from fill.

Closed: the specification and its review, the Murphi models, the reference model, the full RTL at WINDOW_ENTRIES = 38, the twelve bench runs with coverage in CI, the four-state reset check, the flow through global route with repair (detailed route, finish and GDS are written but have not yet run to their end), the crossings, scan and unread-input entries of the sign-off configuration, and the own checks of `make signoff` (scan shift simulation, port-register clock arrival, utilization of the L, SLVT share, four-state reset check), each seen to fail once; none has yet run on a routed database.

Open: the routed database (the first detailed route ended its first pass after 75 minutes with 45,387 violations and had not finished), its GDS and layout picture, and the whole sign-off run in both modes; power and IR drop; the signoff/pending list; the setup miss at the buffer tags' clock gates (an enable that reaches a gate clocked about 150 ps before the registers behind it) and hold on scan paths between the queue and the table at FF, both for the ECO stage on the routed database; the 30 ps setup margin for the late update; the hand-off views; RTL freeze (not declared: the clock-gate miss may call for an RTL change); mutant survivors 6 (reached only by resets shorter than the interface allows) and 106; the late kit update's ECO. Known weaknesses are listed in [doc/plan.rst](doc/plan.rst) under "Known weaknesses".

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
