DESIGN := l1d_prefetch
CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff
PYTHON ?= python3

.PHONY: ci test bench mutants model-test reset-check reset-check-final reset-check-bad early signoff own-checks scan-shift port-clock utilization slvt-share

# CI
# Everything that runs on each landing: the bench, coverage and mutants of the
# frozen RTL and of the snapshot ECO's patched RTL, the reference model's
# tests, the four-state reset check, synthesis, the floor plan through
# legalized placement, the floor plan check and the early sign-off of the
# placed database. The goals, among them the die area, are judged by the whole
# sign-off run, since no layout figure exists at this point.
ci: test mutants snapshot-test ci-flow early

test: bench model-test reset-check

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

model-test:
	cd model && $(PYTHON) test_model.py

reset-check:
	sh scripts/reset_check.sh $(OWN_RTL)

reset-check-bad:
	sh tests/cases/reset_check_bad.sh build/$(DESIGN)/6_final.v build/tests/reset_check_bad

early: build/$(DESIGN)/3_3_dpl.odb
	signoff run $(CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# SIGN-OFF
# Rebuilds the level from its sources to GDS, then runs the whole sign-off
# and the project's own checks, then the ECO onto the late kit update and the
# snapshot ECO on top of it, each with its own sign-off, report and own
# checks. It takes hours, so it runs outside CI. Every
# check runs even when an earlier one fails, and the target fails if any did.
FINAL = build/$(DESIGN)/6_final

signoff: gds
	@status=0; \
	signoff run $(CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory snapshot-signoff || status=1; \
	exit $$status

# OWN CHECKS OF A DATABASE
# The frozen block by default; each ECO calls them with its own database,
# chain list and name. The starting utilization is measured on the frozen
# floor plan, after scan replacement and before any repair, and the routed
# figure of the database is reported beside it.
OWN_NAME ?= frozen
OWN_FINAL ?= $(FINAL)
OWN_CHAINS ?= build/$(DESIGN)/scan_chains.txt
OWN_RTL ?= rtl

own-checks:
	@status=0; \
	for check in reset-check reset-check-final scan-shift utilization slvt-share port-clock; do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAILED: $$check ($(OWN_NAME))"; status=1; }; \
	done; \
	exit $$status

reset-check-final:
	sh scripts/reset_check.sh --netlist $(OWN_FINAL).v build/reset_check_$(OWN_NAME)

scan-shift:
	NETLIST=$(OWN_FINAL).v CHAIN_FILE=$(OWN_CHAINS) SCAN_BUILD=build/scan_shift_$(OWN_NAME) \
	  $(PYTHON) scripts/scan_shift.py

utilization:
	openroad -python -exit scripts/utilization.py build/$(DESIGN)/2_floorplan.odb
	openroad -python -exit scripts/utilization.py --report $(OWN_FINAL).odb

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(OWN_FINAL).odb

port-clock:
	ODB=$(OWN_FINAL).odb SPEF=$(OWN_FINAL).spef CORNER=ss openroad -no_init -exit scripts/port_clock.tcl
	ODB=$(OWN_FINAL).odb SPEF=$(OWN_FINAL).spef CORNER=ff openroad -no_init -exit scripts/port_clock.tcl

include flow/synth.mk
include flow/flow.mk
include flow/eco.mk
include flow/functional_eco.mk
include flow/snapshot.mk
include flow/promote.mk
include model/murphi/model.mk
