# FLOOR PLAN AND PLACEMENT
# Each stage is redone when the content of its inputs changes. The stamp of a
# stage is the hash of its inputs, and it is rewritten only when that hash
# changes, so make sees it as newer only then.

FLOW_BUILD ?= build/l1d_prefetch
FLOW_NETLIST ?= $(FLOW_BUILD)/1_synth.v
FLOW_SDC ?= constraints/l1d_prefetch_func.sdc
FLOW_CONSTRAINTS = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc))
OPENROAD ?= openroad
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

FLOW_REPORTS = $(FLOW_BUILD)/reports
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_ENV = NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) REPORT_DIR=$(FLOW_REPORTS)

# Arguments: stamp, input files, sections of settings.tcl that the stage reads.
define flow_stamp
mkdir -p $(FLOW_BUILD) $(FLOW_REPORTS) $(FLOW_LOGS); \
{ sha256sum $(2) $(FLOW_SETTINGS_EXTRA); \
  awk -v keep='|DESIGN AND KIT|SESSION|$(3)|' '/^# [A-Z][A-Z ]*$$/ { on = index(keep, "|" substr($$0, 3) "|") } on' flow/settings.tcl; \
} | sha256sum > $(1).new; \
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Arguments: stage name, command. The log keeps the tool output and the
# stage time goes to times.txt.
define flow_run
start=$$(date +%s); \
$(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -n 40 $(FLOW_LOGS)/$(1).log; exit 1; }; \
echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/times.txt
endef

.PHONY: floorplan place cts route route-repair final gds views views-check views-bad ci-flow check-floorplan place-picture final-picture flow-force

floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
place-picture: $(FLOW_BUILD)/3_place.png
cts: $(FLOW_BUILD)/4_1_cts.odb
route: $(FLOW_BUILD)/5_2_drt.odb
route-repair: $(FLOW_BUILD)/5_5_swap.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
final-picture: $(FLOW_BUILD)/6_final.png

# FLOORPLAN STAGES
$(FLOW_BUILD)/2_1_floorplan.inputs: $(FLOW_NETLIST) flow-force
	@$(call flow_stamp,$@,$(FLOW_NETLIST) $(FLOW_CONSTRAINTS) flow/floorplan.tcl flow/floorplan.py,FLOORPLAN|MACROS|INNER CORNER|TAPS|PINS|POWER GRID|ROUTING LAYERS)

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/2_1_floorplan.inputs
	@$(call flow_run,2_1_outline,$(FLOW_ENV) OUTPUT=$(FLOW_BUILD)/2_1_outline.odb $(OPENROAD) -no_init -exit flow/floorplan.tcl)
	@$(call flow_run,2_1_floorplan,INPUT=$(FLOW_BUILD)/2_1_outline.odb OUTPUT=$@ $(OPENROAD) -python -exit flow/floorplan.py)

$(FLOW_BUILD)/2_2_scan.inputs: $(FLOW_BUILD)/2_1_floorplan.odb flow-force
	@$(call flow_stamp,$@,$< flow/scan_replace.py,SCAN)

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_2_scan.inputs
	@$(call flow_run,2_2_scan,INPUT=$(FLOW_BUILD)/2_1_floorplan.odb OUTPUT=$@ REPORT=$(FLOW_REPORTS)/scan_replace.rpt $(OPENROAD) -python -exit flow/scan_replace.py)

$(FLOW_BUILD)/2_3_pdn.inputs: $(FLOW_BUILD)/2_2_scan.odb flow-force
	@$(call flow_stamp,$@,$< flow/pdn.tcl,MACROS|POWER GRID)

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_3_pdn.inputs
	@$(call flow_run,2_3_pdn,$(FLOW_ENV) INPUT=$(FLOW_BUILD)/2_2_scan.odb OUTPUT=$@ $(OPENROAD) -no_init -exit flow/pdn.tcl)

$(FLOW_BUILD)/2_4_preplace.inputs: $(FLOW_BUILD)/2_3_pdn.odb flow-force
	@$(call flow_stamp,$@,$< flow/preplace.py,MACROS|PREPLACED REGISTERS|SCAN)

$(FLOW_BUILD)/2_4_preplace.odb: $(FLOW_BUILD)/2_4_preplace.inputs
	@$(call flow_run,2_4_preplace,INPUT=$(FLOW_BUILD)/2_3_pdn.odb OUTPUT=$@ REPORT=$(FLOW_REPORTS)/preplace.rpt $(OPENROAD) -python -exit flow/preplace.py)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_4_preplace.odb
	cp $< $@

# PLACEMENT STAGES
$(FLOW_BUILD)/3_1_gpl.inputs: $(FLOW_BUILD)/2_floorplan.odb flow-force
	@$(call flow_stamp,$@,$< $(FLOW_CONSTRAINTS) flow/place.tcl flow/timing.tcl,ROUTING LAYERS|PLACEMENT)

$(FLOW_BUILD)/3_1_gpl.odb: $(FLOW_BUILD)/3_1_gpl.inputs
	@$(call flow_run,3_1_gpl,$(FLOW_ENV) STAGE=gpl INPUT=$(FLOW_BUILD)/2_floorplan.odb OUTPUT=$@ $(OPENROAD) -no_init -exit flow/place.tcl)

$(FLOW_BUILD)/3_2_stitch.inputs: $(FLOW_BUILD)/3_1_gpl.odb flow-force
	@$(call flow_stamp,$@,$< flow/scan_stitch.py,SCAN)

$(FLOW_BUILD)/3_2_stitch.odb: $(FLOW_BUILD)/3_2_stitch.inputs
	@$(call flow_run,3_2_stitch,INPUT=$(FLOW_BUILD)/3_1_gpl.odb OUTPUT=$@ CHAIN_FILE=$(FLOW_BUILD)/scan_chains.txt REPORT=$(FLOW_REPORTS)/scan_stitch.rpt $(OPENROAD) -python -exit flow/scan_stitch.py)

$(FLOW_BUILD)/3_3_dpl.inputs: $(FLOW_BUILD)/3_2_stitch.odb flow-force
	@$(call flow_stamp,$@,$< $(FLOW_CONSTRAINTS) flow/place.tcl flow/timing.tcl,PLACEMENT)

$(FLOW_BUILD)/3_3_dpl.odb: $(FLOW_BUILD)/3_3_dpl.inputs
	@$(call flow_run,3_3_dpl,$(FLOW_ENV) STAGE=dpl INPUT=$(FLOW_BUILD)/3_2_stitch.odb OUTPUT=$@ $(OPENROAD) -no_init -exit flow/place.tcl)

$(FLOW_BUILD)/3_4_repair.inputs: $(FLOW_BUILD)/3_3_dpl.odb flow-force
	@$(call flow_stamp,$@,$< $(FLOW_CONSTRAINTS) flow/place.tcl flow/timing.tcl,ROUTING LAYERS|PLACEMENT|REPAIR)

$(FLOW_BUILD)/3_4_repair.odb: $(FLOW_BUILD)/3_4_repair.inputs
	@rm -f $(FLOW_REPORTS)/timing.rpt
	@$(call flow_run,3_4_repair,$(FLOW_ENV) STAGE=repair INPUT=$(FLOW_BUILD)/3_3_dpl.odb OUTPUT=$@ DEF_OUTPUT=$(FLOW_BUILD)/3_place.def $(OPENROAD) -no_init -exit flow/place.tcl)
	@cat $(FLOW_REPORTS)/timing.rpt

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_4_repair.odb
	cp $< $@

$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/3_place.odb flow/picture.py
	$(PICTURE_PYTHON) flow/picture.py $(FLOW_BUILD)/3_place.def $@

# CLOCK TREE
$(FLOW_BUILD)/4_1_cts.inputs: $(FLOW_BUILD)/3_place.odb flow-force
	@$(call flow_stamp,$@,$< $(FLOW_CONSTRAINTS) flow/cts.tcl flow/timing.tcl,ROUTING LAYERS|REPAIR|CLOCK TREE)

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/4_1_cts.inputs
	@$(call flow_run,4_1_cts,$(FLOW_ENV) INPUT=$(FLOW_BUILD)/3_place.odb OUTPUT=$@ $(OPENROAD) -no_init -exit flow/cts.tcl)
	@cat $(FLOW_REPORTS)/cts_timing.rpt

# ROUTING
$(FLOW_BUILD)/5_1_grt.inputs: $(FLOW_BUILD)/4_1_cts.odb flow-force
	@$(call flow_stamp,$@,$< $(FLOW_CONSTRAINTS) flow/global_route.tcl flow/timing.tcl,ROUTING LAYERS|REPAIR|CLOCK TREE|GLOBAL ROUTE|ROUTING REPAIR)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_grt.inputs
	@$(call flow_run,5_1_grt,$(FLOW_ENV) INPUT=$(FLOW_BUILD)/4_1_cts.odb OUTPUT=$@ $(OPENROAD) -no_init -exit flow/global_route.tcl)
	@cat $(FLOW_REPORTS)/grt_timing.rpt

$(FLOW_BUILD)/5_2_drt.inputs: $(FLOW_BUILD)/5_1_grt.odb flow-force
	@$(call flow_stamp,$@,$< flow/detail_route.tcl,ROUTING LAYERS|DETAILED ROUTE)

$(FLOW_BUILD)/5_2_drt.odb: $(FLOW_BUILD)/5_2_drt.inputs
	@$(call flow_run,5_2_drt,$(FLOW_ENV) INPUT=$(FLOW_BUILD)/5_1_grt.odb OUTPUT=$@ $(OPENROAD) -no_init -exit flow/detail_route.tcl)

# REPAIR ON ROUTED WIRES
# Extraction, repair and the route of the touched nets each run in a session
# of their own.
$(FLOW_BUILD)/5_2_drt.spef: $(FLOW_BUILD)/5_2_drt.odb flow/extract.tcl
	@$(call flow_run,5_2_extract,INPUT=$< SPEF=$@.tmp $(OPENROAD) -no_init -exit flow/extract.tcl)
	mv $@.tmp $@

$(FLOW_BUILD)/5_3_repair.inputs: $(FLOW_BUILD)/5_2_drt.odb $(FLOW_BUILD)/5_2_drt.spef flow-force
	@$(call flow_stamp,$@,$< $(FLOW_BUILD)/5_2_drt.spef $(FLOW_CONSTRAINTS) flow/route_repair.tcl flow/timing.tcl,ROUTING LAYERS|REPAIR|ROUTING REPAIR|REPAIR ON ROUTED WIRES)

$(FLOW_BUILD)/5_3_repair.odb: $(FLOW_BUILD)/5_3_repair.inputs
	@$(call flow_run,5_3_repair,$(FLOW_ENV) INPUT=$(FLOW_BUILD)/5_2_drt.odb SPEF=$(FLOW_BUILD)/5_2_drt.spef OUTPUT=$@ $(OPENROAD) -no_init -exit flow/route_repair.tcl)
	@cat $(FLOW_REPORTS)/route_repair_timing.rpt

# Arguments: input database, output database, log folder, environment,
# violations report. A route that stops on a pin without access writes a
# retry database with those nets unrouted and runs again from it, three
# times at most.
define incremental_route
rm -f $(2).retry.odb; input=$(1); \
for attempt in 1 2 3; do \
  start=$$(date +%s); \
  $(4) INPUT=$$input OUTPUT=$(2) VIOLATIONS=$(5) $(OPENROAD) -no_init -exit flow/incremental_route.tcl \
    > $(3)/$(notdir $(basename $(2)))_$$attempt.log 2>&1 && \
    { echo "$(notdir $(basename $(2))) $$(( $$(date +%s) - start )) s" >> $(3)/times.txt; exit 0; }; \
  tail -n 20 $(3)/$(notdir $(basename $(2)))_$$attempt.log; \
  test -f $(2).retry.odb || exit 1; \
  input=$(2).retry.odb; \
done; exit 1
endef

$(FLOW_BUILD)/5_4_route.inputs: $(FLOW_BUILD)/5_3_repair.odb flow-force
	@$(call flow_stamp,$@,$< flow/incremental_route.tcl,ROUTING LAYERS|DETAILED ROUTE)

$(FLOW_BUILD)/5_4_route.odb: $(FLOW_BUILD)/5_4_route.inputs
	@$(call incremental_route,$(FLOW_BUILD)/5_3_repair.odb,$@,$(FLOW_LOGS),$(FLOW_ENV),route_repair_violations.rpt)

# Setup on the routed wires is repaired by threshold swaps alone, which need
# no route.
$(FLOW_BUILD)/5_4_route.spef: $(FLOW_BUILD)/5_4_route.odb flow/extract.tcl
	@$(call flow_run,5_5_extract,INPUT=$< SPEF=$@.tmp $(OPENROAD) -no_init -exit flow/extract.tcl)
	mv $@.tmp $@

$(FLOW_BUILD)/5_5_swap.inputs: $(FLOW_BUILD)/5_4_route.odb $(FLOW_BUILD)/5_4_route.spef flow-force
	@$(call flow_stamp,$@,$< $(FLOW_BUILD)/5_4_route.spef $(FLOW_CONSTRAINTS) flow/route_swap.tcl flow/timing.tcl,ROUTING LAYERS|REPAIR|REPAIR ON ROUTED WIRES|THRESHOLD SWAPS)

$(FLOW_BUILD)/5_5_swap.odb: $(FLOW_BUILD)/5_5_swap.inputs flow/apply_swaps.py
	@$(call flow_run,5_5_swap,$(FLOW_ENV) INPUT=$(FLOW_BUILD)/5_4_route.odb SPEF=$(FLOW_BUILD)/5_4_route.spef SWAPS=$(FLOW_BUILD)/5_5_swaps.txt $(OPENROAD) -no_init -exit flow/route_swap.tcl)
	@cat $(FLOW_REPORTS)/route_swap_timing.rpt
	@$(call flow_run,5_5_apply,INPUT=$(FLOW_BUILD)/5_4_route.odb SWAPS=$(FLOW_BUILD)/5_5_swaps.txt OUTPUT=$@ $(OPENROAD) -python -exit flow/apply_swaps.py)

# FILL, FINAL VIEWS AND GDS
$(FLOW_BUILD)/6_final.inputs: $(FLOW_BUILD)/5_5_swap.odb flow-force
	@$(call flow_stamp,$@,$< $(FLOW_CONSTRAINTS) flow/finish.tcl flow/timing.tcl,FINISH)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.inputs
	@$(call flow_run,6_final,$(FLOW_ENV) INPUT=$(FLOW_BUILD)/5_5_swap.odb OUTPUT=$@ $(OPENROAD) -no_init -exit flow/finish.tcl)
	@cat $(FLOW_REPORTS)/final_timing.rpt

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow/stream.py
	@$(call flow_run,6_stream,$(PICTURE_PYTHON) flow/stream.py $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.part.gds)
	mv $(FLOW_BUILD)/6_final.part.gds $@

# HAND-OFF VIEWS
VIEWS_DIR = $(FLOW_BUILD)/views
VIEW_CORNERS = ss tt ff

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/l1d_prefetch_$(corner).lib)

$(VIEWS_DIR)/l1d_prefetch_%.lib: $(FLOW_BUILD)/6_final.gds flow/views.tcl flow/corners.tcl $(FLOW_CONSTRAINTS)
	@$(call flow_run,views_$*,FINAL=$(FLOW_BUILD)/6_final VIEWS_DIR=$(VIEWS_DIR) CORNER=$* SDC_FILE=$(FLOW_SDC) $(OPENROAD) -no_init -exit flow/views.tcl)

$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/6_final.odb flow/picture.py
	$(PICTURE_PYTHON) flow/picture.py $(FLOW_BUILD)/6_final.def $@

# CHECKS
# CI places through global placement, scan stitching and legalization, then
# holds the result to the floor plan and scan targets.
check-floorplan: $(FLOW_BUILD)/3_place.odb
	FLOW_BUILD=$(FLOW_BUILD) PLACED=$< $(OPENROAD) -python -exit scripts/check_floorplan.py

ci-flow: $(FLOW_BUILD)/3_3_dpl.odb
	FLOW_BUILD=$(FLOW_BUILD) PLACED=$< $(OPENROAD) -python -exit scripts/check_floorplan.py

# The views' SDCs give the same port slack as the block's own at every corner
# and mode, less the reference register's distance from the mean.
views-check: views
	sh scripts/views_sdc_check.sh $(FLOW_BUILD)/6_final $(VIEWS_DIR) build/tests/views_sdc_check

# FAIL-ONCE CASES
# Constraints that the views can't take must stop the session.
views-bad:
	sh tests/cases/views_sdc_bad.sh build/tests/views_sdc_bad
