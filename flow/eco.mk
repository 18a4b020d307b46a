# LATE KIT UPDATE
# The update's don't-use list and RC files are written from the installed
# kit into the build folder. The report names what was scaled.
KIT_UPDATE = build/kit_update
KIT_PLATFORM_FILES = $(addprefix $(FLOW_HOME)/platforms/asap7/,setRC.tcl rcx_patterns.rules)

.PHONY: kit-update kit-update-bad

kit-update: $(KIT_UPDATE)/kit_update.rpt

$(KIT_UPDATE)/kit_update.rpt: flow/kit_update.tcl flow/settings.tcl $(KIT_PLATFORM_FILES)
	tclsh flow/kit_update.tcl

kit-update-bad:
	sh tests/cases/kit_update_bad.sh build/tests/kit_update_bad

# ECO
# The frozen routed database is carried onto the update. Barred cells are
# replaced, setup, hold, slew and capacitance repaired under the update's RC,
# and the touched nets routed again. Fill, netlist, DEF, SPEF and GDS come
# from the finish stage's own scripts, with the update's RC files.
ECO_BUILD = build/l1d_prefetch_eco
ECO_START = $(FLOW_BUILD)/6_final.odb
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_ENV = FLOW_SETTINGS_EXTRA=flow/eco_settings.tcl SDC_FILE=$(FLOW_SDC) REPORT_DIR=$(ECO_REPORTS)
ECO_CONFIG = signoff/$(DESIGN)_eco.toml
ECO_VIEWS_DIR = $(ECO_BUILD)/views

.PHONY: eco eco-report eco-views eco-signoff eco-bad eco-own-checks

eco: $(ECO_BUILD)/eco_final.gds

$(ECO_BUILD)/eco_repair.odb $(ECO_BUILD)/eco_frozen_update.spef $(ECO_BUILD)/eco_route.spef $(ECO_BUILD)/eco_swap.odb \
  $(ECO_BUILD)/eco_slew.odb $(ECO_BUILD)/eco_final.odb $(ECO_BUILD)/eco_final.gds \
  $(ECO_VIEWS_DIR)/%: private FLOW_LOGS = $(ECO_BUILD)/logs

$(ECO_BUILD)/eco_repair.odb: $(ECO_START) $(FLOW_BUILD)/5_2_drt.odb $(KIT_UPDATE)/kit_update.rpt \
    $(ECO_BUILD)/eco_frozen_update.spef flow/eco.tcl flow/eco_procs.tcl flow/eco_settings.tcl flow/timing.tcl $(FLOW_CONSTRAINTS)
	@mkdir -p $(ECO_REPORTS) $(ECO_BUILD)/logs
	@$(call flow_run,eco_repair,$(ECO_ENV) INPUT=$(ECO_START) SPEF=$(ECO_BUILD)/eco_frozen_update.spef OUTPUT=$@ \
	  REPLACED=$(ECO_BUILD)/eco_replace.odb $(OPENROAD) -no_init -exit flow/eco.tcl)
	@cat $(ECO_REPORTS)/eco_barred_masters.rpt $(ECO_REPORTS)/eco_timing.rpt $(ECO_REPORTS)/eco_changes.rpt

# The frozen database's timing with the update's extraction rules.
$(ECO_BUILD)/eco_frozen_update.spef: $(ECO_START) $(KIT_UPDATE)/kit_update.rpt flow/eco_extract.tcl flow/eco_settings.tcl
	@mkdir -p $(ECO_REPORTS) $(ECO_BUILD)/logs
	@$(call flow_run,eco_extract,$(ECO_ENV) INPUT=$(ECO_START) SPEF=$@.part $(OPENROAD) -no_init -exit flow/eco_extract.tcl)
	mv $@.part $@
	@cat $(ECO_REPORTS)/eco_frozen_timing.rpt

$(ECO_BUILD)/eco_route.odb: $(ECO_BUILD)/eco_repair.odb flow/incremental_route.tcl
	@$(call incremental_route,$<,$@,$(ECO_BUILD)/logs,$(ECO_ENV),eco_drt_violations.rpt)

$(ECO_BUILD)/eco_route.spef: $(ECO_BUILD)/eco_route.odb flow/extract.tcl
	@$(call flow_run,eco_route_extract,$(ECO_ENV) INPUT=$< SPEF=$@.tmp $(OPENROAD) -no_init -exit flow/extract.tcl)
	mv $@.tmp $@

$(ECO_BUILD)/eco_swap.odb: $(ECO_BUILD)/eco_route.odb $(ECO_BUILD)/eco_route.spef flow/route_swap.tcl flow/apply_swaps.py
	@$(call flow_run,eco_swap,$(ECO_ENV) INPUT=$< SPEF=$(ECO_BUILD)/eco_route.spef SWAPS=$(ECO_BUILD)/eco_swaps.txt $(OPENROAD) -no_init -exit flow/route_swap.tcl)
	@cat $(ECO_REPORTS)/route_swap_timing.rpt
	@$(call flow_run,eco_apply,INPUT=$< SWAPS=$(ECO_BUILD)/eco_swaps.txt OUTPUT=$@ $(OPENROAD) -python -exit flow/apply_swaps.py)

# The drivers of nets near the slew limit on the routed wires move to their
# fastest flavour, with every wire kept.
$(ECO_BUILD)/eco_slew.odb: $(ECO_BUILD)/eco_swap.odb $(ECO_BUILD)/eco_route.spef flow/eco_slew_swap.tcl flow/apply_swaps.py
	@$(call flow_run,eco_slew_swap,$(ECO_ENV) INPUT=$< SPEF=$(ECO_BUILD)/eco_route.spef SWAPS=$(ECO_BUILD)/eco_slew_swaps.txt $(OPENROAD) -no_init -exit flow/eco_slew_swap.tcl)
	@cat $(ECO_REPORTS)/eco_slew_swap.rpt
	@$(call flow_run,eco_slew_apply,INPUT=$< SWAPS=$(ECO_BUILD)/eco_slew_swaps.txt OUTPUT=$@ $(OPENROAD) -python -exit flow/apply_swaps.py)

$(ECO_BUILD)/eco_final.odb: $(ECO_BUILD)/eco_slew.odb flow/finish.tcl
	@$(call flow_run,eco_final,$(ECO_ENV) INPUT=$< OUTPUT=$@ $(OPENROAD) -no_init -exit flow/finish.tcl)
	@cat $(ECO_REPORTS)/final_timing.rpt

$(ECO_BUILD)/eco_final.gds: $(ECO_BUILD)/eco_final.odb flow/stream.py
	@$(call flow_run,eco_stream,$(PICTURE_PYTHON) flow/stream.py $(ECO_BUILD)/eco_final.def $(ECO_BUILD)/eco_final.part.gds)
	mv $(ECO_BUILD)/eco_final.part.gds $@

# HAND-OFF VIEWS OF THE ECO
eco-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/l1d_prefetch_$(corner).lib)

$(ECO_VIEWS_DIR)/l1d_prefetch_%.lib: $(ECO_BUILD)/eco_final.gds flow/views.tcl flow/corners.tcl $(FLOW_CONSTRAINTS)
	@mkdir -p $(ECO_BUILD)/logs
	@$(call flow_run,views_$*,FLOW_SETTINGS_EXTRA=flow/eco_settings.tcl FINAL=$(ECO_BUILD)/eco_final VIEWS_DIR=$(ECO_VIEWS_DIR) CORNER=$* SDC_FILE=$(FLOW_SDC) $(OPENROAD) -no_init -exit flow/views.tcl)

# REPORT AND SIGN-OFF
# The report compares the ECO with the frozen database: barred cells, cell
# changes, timing in both modes at SS and FF before and after, and the
# SRAMs, grid, outline and pins, which must not change.
eco-report: $(ECO_BUILD)/eco_final.odb $(ECO_BUILD)/eco_frozen_update.spef
	$(OPENROAD) -python -exit scripts/eco_report.py --frozen $(ECO_START) --frozen-spef $(FLOW_BUILD)/6_final.spef \
	  --frozen-update-spef $(ECO_BUILD)/eco_frozen_update.spef --eco $< --eco-spef $(ECO_BUILD)/eco_final.spef \
	  --dont-use $(KIT_UPDATE)/dont_use.txt --logs $(ECO_BUILD)/logs/report

eco-signoff: $(ECO_BUILD)/eco_final.gds
	@status=0; \
	signoff run $(ECO_CONFIG) || status=1; \
	$(MAKE) --no-print-directory eco-report || { echo "OWN CHECK FAILED: eco-report"; status=1; }; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# The project's own checks on the ECO's database, as on the frozen one. The
# ECO keeps the frozen block's chains and floor plan.
eco-own-checks: $(ECO_BUILD)/eco_final.gds
	@$(MAKE) --no-print-directory own-checks OWN_NAME=eco OWN_FINAL=$(ECO_BUILD)/eco_final

# FAIL-ONCE CASES
# The report without parasitics must fail. It reads a run of the ECO's
# first session.
eco-bad: $(ECO_BUILD)/eco_repair.odb
	sh tests/cases/eco_bad.sh $(ECO_START) $(ECO_BUILD)/eco_replace.odb build/tests/eco_bad
