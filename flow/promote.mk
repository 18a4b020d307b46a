# PROMOTE ECO
# The promote hold and the request order of the interface specification,
# and the snapshot that no core reset changes, carried onto the kit-update
# ECO's routed database. The RTL and bench changes are eco/promote/promote.patch
# and then eco/promote/snapshot.patch, applied to a copy of rtl/ and tb/.
PROMOTE_BUILD = build/l1d_prefetch_promote
PROMOTE_SRC = $(PROMOTE_BUILD)/src
PROMOTE_START = $(ECO_BUILD)/eco_final.odb
PROMOTE_REPORTS = $(PROMOTE_BUILD)/reports
PROMOTE_ENV = FLOW_SETTINGS_EXTRA=flow/eco_settings.tcl SDC_FILE=$(FLOW_SDC) REPORT_DIR=$(PROMOTE_REPORTS)
PROMOTE_CONFIG = signoff/$(DESIGN)_promote.toml
PROMOTE_VIEWS_DIR = $(PROMOTE_BUILD)/views

.PHONY: promote-src promote-synth promote promote-views promote-report promote-own-checks promote-signoff

promote-src: $(PROMOTE_SRC)/patched

# PATCHED SOURCES
PROMOTE_PATCHES = eco/promote/promote.patch eco/promote/snapshot.patch

$(PROMOTE_SRC)/patched: $(PROMOTE_PATCHES) $(wildcard rtl/*.sv tb/*)
	rm -rf $(PROMOTE_SRC)
	mkdir -p $(PROMOTE_SRC)
	cp -r rtl tb $(PROMOTE_SRC)/
	for file in $(PROMOTE_PATCHES); do patch -p1 -s -d $(PROMOTE_SRC) < $$file || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the frozen block, with the update's
# barred cells left out. The request select's pick is kept as a net, here
# and in a synthesis of the frozen RTL that serves only to find the old
# pick in the database.
PROMOTE_SELECT = prefetch_buffer/request_pick
PROMOTE_SELECT_NET = u_prefetch_buffer/request_pick
PROMOTE_REFERENCE = $(PROMOTE_BUILD)/reference

promote-synth: $(PROMOTE_SRC)/patched $(KIT_UPDATE)/kit_update.rpt
	$(MAKE) --no-print-directory synth DESIGN_JSON=eco/promote/design.json SYNTH_OUT=$(PROMOTE_BUILD) \
	  SYNTH_DONT_USE_FILE=$(KIT_UPDATE)/dont_use.txt SYNTH_KEEP=$(PROMOTE_SELECT)
	$(MAKE) --no-print-directory synth SYNTH_OUT=$(PROMOTE_REFERENCE) SYNTH_KEEP=$(PROMOTE_SELECT)


# PATCH
# The patched netlist is linked on the kit's views, the changed registers'
# fan-in cones are copied into the kit-update ECO's routed database and the
# dead gates swept. New flops join the scan chains.
PROMOTE_PATCH_INPUTS = $(PROMOTE_BUILD)/1_synth.v $(PROMOTE_REFERENCE)/1_synth.v $(PROMOTE_START) $(ECO_BUILD)/eco_final.spef \
  $(FLOW_BUILD)/scan_chains.txt flow/promote_link.tcl flow/promote_patch.py scripts/scan_shift.py

$(PROMOTE_BUILD)/promote_patch.inputs: promote-synth flow-force
	@$(call flow_stamp,$@,$(PROMOTE_PATCH_INPUTS),SCAN)

$(PROMOTE_BUILD)/promote_patch.odb $(PROMOTE_BUILD)/promote_repair.odb $(PROMOTE_BUILD)/promote_route.odb \
  $(PROMOTE_BUILD)/promote_route.spef $(PROMOTE_BUILD)/promote_swap.odb $(PROMOTE_BUILD)/promote_slew.odb \
  $(PROMOTE_BUILD)/promote_final.odb $(PROMOTE_BUILD)/promote_final.gds \
  $(PROMOTE_VIEWS_DIR)/%: private FLOW_LOGS = $(PROMOTE_BUILD)/logs

$(PROMOTE_BUILD)/promote_patch.odb: $(PROMOTE_BUILD)/promote_patch.inputs
	@mkdir -p $(PROMOTE_REPORTS) $(PROMOTE_BUILD)/logs
	@$(call flow_run,promote_link,NETLIST=$(PROMOTE_BUILD)/1_synth.v OUTPUT=$(PROMOTE_BUILD)/patched_netlist.odb \
	  $(OPENROAD) -no_init -exit flow/promote_link.tcl)
	@$(call flow_run,promote_link_reference,NETLIST=$(PROMOTE_REFERENCE)/1_synth.v OUTPUT=$(PROMOTE_BUILD)/reference_netlist.odb \
	  $(OPENROAD) -no_init -exit flow/promote_link.tcl)
	@$(call flow_run,promote_patch,INPUT=$(PROMOTE_START) PATCHED=$(PROMOTE_BUILD)/patched_netlist.odb OUTPUT=$@.part \
	  REFERENCE=$(PROMOTE_BUILD)/reference_netlist.odb SELECT_NETS=$(PROMOTE_SELECT_NET) \
	  REPORT_DIR=$(PROMOTE_REPORTS) CHAINS_IN=$(FLOW_BUILD)/scan_chains.txt CHAINS_OUT=$(PROMOTE_BUILD)/scan_chains.txt \
	  SPEF=$(ECO_BUILD)/eco_final.spef SPEF_OUT=$(PROMOTE_BUILD)/promote_kept.spef $(OPENROAD) -python -exit flow/promote_patch.py)
	mv $@.part $@
	@head -6 $(PROMOTE_REPORTS)/promote_patch.rpt

# REPAIR AND ROUTE
# The new cells are legalized with every other cell locked, slew, setup and
# hold repaired under the update, and the touched nets routed again.
$(PROMOTE_BUILD)/promote_repair.odb: $(PROMOTE_BUILD)/promote_patch.odb $(KIT_UPDATE)/kit_update.rpt \
    flow/promote_eco.tcl flow/eco_procs.tcl flow/eco_settings.tcl flow/timing.tcl $(FLOW_CONSTRAINTS)
	@$(call flow_run,promote_repair,$(PROMOTE_ENV) INPUT=$< SPEF=$(PROMOTE_BUILD)/promote_kept.spef \
	  ADDED=$(PROMOTE_REPORTS)/promote_added.txt TOUCHED=$(PROMOTE_REPORTS)/promote_touched.txt OUTPUT=$@ \
	  $(OPENROAD) -no_init -exit flow/promote_eco.tcl)
	@cat $(PROMOTE_REPORTS)/promote_timing.rpt $(PROMOTE_REPORTS)/promote_changes.rpt

$(PROMOTE_BUILD)/promote_route.odb: $(PROMOTE_BUILD)/promote_repair.odb flow/incremental_route.tcl
	@$(call incremental_route,$<,$@,$(PROMOTE_BUILD)/logs,$(PROMOTE_ENV),promote_drt_violations.rpt)

$(PROMOTE_BUILD)/promote_route.spef: $(PROMOTE_BUILD)/promote_route.odb flow/extract.tcl
	@$(call flow_run,promote_route_extract,$(PROMOTE_ENV) INPUT=$< SPEF=$@.tmp $(OPENROAD) -no_init -exit flow/extract.tcl)
	mv $@.tmp $@

# SWAPS AND FINISH
# The same threshold and slew swaps on the routed wires as the kit-update ECO.
$(PROMOTE_BUILD)/promote_swap.odb: $(PROMOTE_BUILD)/promote_route.odb $(PROMOTE_BUILD)/promote_route.spef \
    flow/route_swap.tcl flow/apply_swaps.py
	@$(call flow_run,promote_swap,$(PROMOTE_ENV) INPUT=$< SPEF=$(PROMOTE_BUILD)/promote_route.spef \
	  SWAPS=$(PROMOTE_BUILD)/promote_swaps.txt $(OPENROAD) -no_init -exit flow/route_swap.tcl)
	@cat $(PROMOTE_REPORTS)/route_swap_timing.rpt
	@$(call flow_run,promote_apply,INPUT=$< SWAPS=$(PROMOTE_BUILD)/promote_swaps.txt OUTPUT=$@ \
	  $(OPENROAD) -python -exit flow/apply_swaps.py)

$(PROMOTE_BUILD)/promote_slew.odb: $(PROMOTE_BUILD)/promote_swap.odb $(PROMOTE_BUILD)/promote_route.spef \
    flow/eco_slew_swap.tcl flow/apply_swaps.py
	@$(call flow_run,promote_slew_swap,$(PROMOTE_ENV) INPUT=$< SPEF=$(PROMOTE_BUILD)/promote_route.spef \
	  SWAPS=$(PROMOTE_BUILD)/promote_slew_swaps.txt $(OPENROAD) -no_init -exit flow/eco_slew_swap.tcl)
	@cat $(PROMOTE_REPORTS)/eco_slew_swap.rpt
	@$(call flow_run,promote_slew_apply,INPUT=$< SWAPS=$(PROMOTE_BUILD)/promote_slew_swaps.txt OUTPUT=$@ \
	  $(OPENROAD) -python -exit flow/apply_swaps.py)

$(PROMOTE_BUILD)/promote_final.odb: $(PROMOTE_BUILD)/promote_slew.odb flow/finish.tcl
	@$(call flow_run,promote_final,$(PROMOTE_ENV) INPUT=$< OUTPUT=$@ $(OPENROAD) -no_init -exit flow/finish.tcl)
	@cat $(PROMOTE_REPORTS)/final_timing.rpt

$(PROMOTE_BUILD)/promote_final.gds: $(PROMOTE_BUILD)/promote_final.odb flow/stream.py
	@$(call flow_run,promote_stream,$(PICTURE_PYTHON) flow/stream.py $(PROMOTE_BUILD)/promote_final.def \
	  $(PROMOTE_BUILD)/promote_final.part.gds)
	mv $(PROMOTE_BUILD)/promote_final.part.gds $@

promote: $(PROMOTE_BUILD)/promote_final.gds

# HAND-OFF VIEWS OF THE PROMOTE ECO
promote-views: $(foreach corner,$(VIEW_CORNERS),$(PROMOTE_VIEWS_DIR)/l1d_prefetch_$(corner).lib)

$(PROMOTE_VIEWS_DIR)/l1d_prefetch_%.lib: $(PROMOTE_BUILD)/promote_final.gds flow/views.tcl flow/corners.tcl $(FLOW_CONSTRAINTS)
	@mkdir -p $(PROMOTE_BUILD)/logs
	@$(call flow_run,views_$*,FLOW_SETTINGS_EXTRA=flow/eco_settings.tcl FINAL=$(PROMOTE_BUILD)/promote_final \
	  VIEWS_DIR=$(PROMOTE_VIEWS_DIR) CORNER=$* SDC_FILE=$(FLOW_SDC) $(OPENROAD) -no_init -exit flow/views.tcl)

# REPORT, OWN CHECKS AND SIGN-OFF
# The report compares the promote ECO with its start, the kit-update ECO's
# final database, both under the update's RC.
promote-report: $(PROMOTE_BUILD)/promote_final.odb
	$(OPENROAD) -python -exit scripts/eco_report.py --start-name "start" --frozen $(PROMOTE_START) \
	  --frozen-update-spef $(ECO_BUILD)/eco_final.spef --eco $< --eco-spef $(PROMOTE_BUILD)/promote_final.spef \
	  --dont-use $(KIT_UPDATE)/dont_use.txt --changes $(PROMOTE_REPORTS)/promote_changes.rpt \
	  --logs $(PROMOTE_BUILD)/logs/report

promote-own-checks: $(PROMOTE_BUILD)/promote_final.gds
	@$(MAKE) --no-print-directory own-checks OWN_NAME=promote OWN_FINAL=$(PROMOTE_BUILD)/promote_final \
	  OWN_CHAINS=$(PROMOTE_BUILD)/scan_chains.txt OWN_RTL=$(PROMOTE_SRC)/rtl

promote-signoff: $(PROMOTE_BUILD)/promote_final.gds
	@status=0; \
	signoff run $(PROMOTE_CONFIG) || status=1; \
	$(MAKE) --no-print-directory promote-report || { echo "OWN CHECK FAILED: promote-report"; status=1; }; \
	$(MAKE) --no-print-directory promote-own-checks || status=1; \
	exit $$status
