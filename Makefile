DESIGN := l1d_prefetch
CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff
PYTHON ?= python3

.PHONY: ci test bench mutants model-test reset-check reset-check-netlist reset-check-bad early signoff own-checks scan-shift port-clock utilization slvt-share

# CI
# Everything that runs on each landing: the bench, coverage and mutants, the
# reference model's tests, the four-state reset check, synthesis, the floor plan
# through legalized placement, the floor plan check and the early sign-off of the
# placed database. The goals, among them the die area, are judged by the whole
# sign-off run, since no layout figure exists at this point.
ci: test mutants ci-flow early

test: bench model-test reset-check

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

model-test:
	cd model && $(PYTHON) test_model.py

reset-check:
	sh scripts/reset_check.sh

# The same check on the final netlist of a database, run by hand after its
# flow: NETLIST=build/l1d_prefetch/6_final.v for the frozen block and
# NETLIST=build/l1d_prefetch_eco/eco_final.v for the ECO.
reset-check-netlist:
	@test -n "$(NETLIST)" || { echo "reset-check-netlist needs NETLIST, the final netlist of a database"; exit 1; }
	sh scripts/reset_check.sh --netlist $(NETLIST)

reset-check-bad:
	sh tests/cases/reset_check_bad.sh build/$(DESIGN)/6_final.v build/tests/reset_check_bad

early: build/$(DESIGN)/3_3_dpl.odb
	signoff run $(CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# SIGN-OFF
# Rebuilds the level from its sources to GDS, then runs the whole sign-off
# and the project's own checks, then the ECO onto the late kit update with
# its own sign-off and report. It takes hours, so it runs outside CI. Every
# check runs even when an earlier one fails, and the target fails if any did.
FINAL = build/$(DESIGN)/6_final

signoff: gds
	@status=0; \
	signoff run $(CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

own-checks: gds
	@status=0; \
	for check in reset-check scan-shift utilization slvt-share port-clock; do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

scan-shift: $(FINAL).odb
	NETLIST=$(FINAL).v CHAIN_FILE=build/$(DESIGN)/scan_chains.txt SCAN_BUILD=build/scan_shift \
	  $(PYTHON) scripts/scan_shift.py

# The starting utilization is measured on the floor plan, after scan
# replacement and before any repair; the routed figure is reported beside it.
utilization: $(FINAL).odb
	openroad -python -exit scripts/utilization.py build/$(DESIGN)/2_floorplan.odb
	openroad -python -exit scripts/utilization.py --report $(FINAL).odb

slvt-share: $(FINAL).odb
	$(PYTHON) scripts/slvt_share.py $(FINAL).odb

port-clock: $(FINAL).odb
	ODB=$(FINAL).odb SPEF=$(FINAL).spef CORNER=ss openroad -no_init -exit scripts/port_clock.tcl
	ODB=$(FINAL).odb SPEF=$(FINAL).spef CORNER=ff openroad -no_init -exit scripts/port_clock.tcl

include flow/synth.mk
include flow/flow.mk
include flow/eco.mk
include flow/promote.mk
include model/murphi/model.mk
