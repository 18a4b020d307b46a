# FUNCTIONAL ECO
# An RTL change carried onto a routed database. Each ECO sets, ahead of the
# call, name_PATCHES (applied in order to a copy of rtl/ and tb/), name_START
# and name_START_SPEF (the routed database and its extraction under the
# update), name_CHAINS (the start's scan chains) and, where the change is a
# multiplexer's select alone, name_SELECT (module/net of the kept select).
# Its RTL and bench are eco/name/design.json.
# Arguments: name, configuration suffix.
define functional_eco
$(1)_BUILD = build/$(DESIGN)_$(2)
$(1)_SRC = $$($(1)_BUILD)/src
$(1)_REPORTS = $$($(1)_BUILD)/reports
$(1)_ENV = FLOW_SETTINGS_EXTRA=flow/eco_settings.tcl SDC_FILE=$(FLOW_SDC) REPORT_DIR=$$($(1)_REPORTS) ECO_NAME=$(1)
$(1)_CONFIG = signoff/$(DESIGN)_$(2).toml
$(1)_VIEWS_DIR = $$($(1)_BUILD)/views
$(1)_REFERENCE = $$($(1)_BUILD)/reference
$(1)_SELECT_NET = $$(addprefix u_,$$($(1)_SELECT))

.PHONY: $(1)-src $(1)-synth $(1) $(1)-picture $(1)-views $(1)-report $(1)-own-checks $(1)-signoff $(1)-test

# PATCHED SOURCES
$(1)-src: $$($(1)_SRC)/patched

$$($(1)_SRC)/patched: $$($(1)_PATCHES) $$(wildcard rtl/*.sv tb/*)
	rm -rf $$($(1)_SRC)
	mkdir -p $$($(1)_SRC)
	cp -r rtl tb $$($(1)_SRC)/
	for file in $$($(1)_PATCHES); do patch -p1 -s -d $$($(1)_SRC) < $$$$file || exit 1; done
	touch $$@

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the frozen block, with the update's
# barred cells left out. A kept select is kept here and in a synthesis of
# the frozen RTL that serves only to find the old select in the database.
$(1)-synth: $$($(1)_SRC)/patched $(KIT_UPDATE)/kit_update.rpt
	$$(MAKE) --no-print-directory synth DESIGN_JSON=eco/$(1)/design.json SYNTH_OUT=$$($(1)_BUILD) \
	  SYNTH_DONT_USE_FILE=$(KIT_UPDATE)/dont_use.txt SYNTH_KEEP=$$($(1)_SELECT)
	$$(if $$($(1)_SELECT),$$(MAKE) --no-print-directory synth SYNTH_OUT=$$($(1)_REFERENCE) SYNTH_KEEP=$$($(1)_SELECT))

# PATCH
# The patched netlist is linked on the kit's views, the changed registers'
# fan-in cones are copied into the start database and the dead gates swept.
# New flops join the scan chains.
$(1)_PATCH_INPUTS = $$($(1)_BUILD)/1_synth.v $$(if $$($(1)_SELECT),$$($(1)_REFERENCE)/1_synth.v) $$($(1)_START) \
  $$($(1)_START_SPEF) $$($(1)_CHAINS) flow/patch_link.tcl flow/functional_patch.py scripts/scan_shift.py

$$($(1)_BUILD)/$(1)_patch.inputs: $(1)-synth flow-force
	@$$(call flow_stamp,$$@,$$($(1)_PATCH_INPUTS),SCAN)

$$(addprefix $$($(1)_BUILD)/$(1)_,patch.odb repair.odb route.odb route.spef swap.odb slew.odb final.odb final.gds) \
  $$($(1)_VIEWS_DIR)/%: private FLOW_LOGS = $$($(1)_BUILD)/logs

$$($(1)_BUILD)/$(1)_patch.odb: $$($(1)_BUILD)/$(1)_patch.inputs
	@mkdir -p $$($(1)_REPORTS) $$($(1)_BUILD)/logs
	@$$(call flow_run,$(1)_link,NETLIST=$$($(1)_BUILD)/1_synth.v OUTPUT=$$($(1)_BUILD)/patched_netlist.odb \
	  $(OPENROAD) -no_init -exit flow/patch_link.tcl)
	$$(if $$($(1)_SELECT),@$$(call flow_run,$(1)_link_reference,NETLIST=$$($(1)_REFERENCE)/1_synth.v \
	  OUTPUT=$$($(1)_BUILD)/reference_netlist.odb $(OPENROAD) -no_init -exit flow/patch_link.tcl))
	@$$(call flow_run,$(1)_patch,ECO_NAME=$(1) INPUT=$$($(1)_START) PATCHED=$$($(1)_BUILD)/patched_netlist.odb OUTPUT=$$@.part \
	  $$(if $$($(1)_SELECT),REFERENCE=$$($(1)_BUILD)/reference_netlist.odb SELECT_NETS=$$($(1)_SELECT_NET)) \
	  REPORT_DIR=$$($(1)_REPORTS) CHAINS_IN=$$($(1)_CHAINS) CHAINS_OUT=$$($(1)_BUILD)/scan_chains.txt \
	  SPEF=$$($(1)_START_SPEF) SPEF_OUT=$$($(1)_BUILD)/$(1)_kept.spef $(OPENROAD) -python -exit flow/functional_patch.py)
	mv $$@.part $$@
	@head -6 $$($(1)_REPORTS)/$(1)_patch.rpt

# REPAIR AND ROUTE
# The new cells are legalized with every other cell locked, slew, setup and
# hold repaired under the update, and the touched nets routed again.
$$($(1)_BUILD)/$(1)_repair.odb: $$($(1)_BUILD)/$(1)_patch.odb $(KIT_UPDATE)/kit_update.rpt \
    flow/functional_eco.tcl flow/eco_procs.tcl flow/eco_settings.tcl flow/timing.tcl $(FLOW_CONSTRAINTS)
	@$$(call flow_run,$(1)_repair,$$($(1)_ENV) INPUT=$$< SPEF=$$($(1)_BUILD)/$(1)_kept.spef \
	  ADDED=$$($(1)_REPORTS)/$(1)_added.txt TOUCHED=$$($(1)_REPORTS)/$(1)_touched.txt OUTPUT=$$@ \
	  $(OPENROAD) -no_init -exit flow/functional_eco.tcl)
	@cat $$($(1)_REPORTS)/$(1)_timing.rpt $$($(1)_REPORTS)/$(1)_changes.rpt

$$($(1)_BUILD)/$(1)_route.odb: $$($(1)_BUILD)/$(1)_repair.odb flow/incremental_route.tcl
	@$$(call incremental_route,$$<,$$@,$$($(1)_BUILD)/logs,$$($(1)_ENV),$(1)_drt_violations.rpt)

$$($(1)_BUILD)/$(1)_route.spef: $$($(1)_BUILD)/$(1)_route.odb flow/extract.tcl
	@$$(call flow_run,$(1)_route_extract,$$($(1)_ENV) INPUT=$$< SPEF=$$@.tmp $(OPENROAD) -no_init -exit flow/extract.tcl)
	mv $$@.tmp $$@

# SWAPS AND FINISH
# The same threshold and slew swaps on the routed wires as the kit-update ECO.
$$($(1)_BUILD)/$(1)_swap.odb: $$($(1)_BUILD)/$(1)_route.odb $$($(1)_BUILD)/$(1)_route.spef \
    flow/route_swap.tcl flow/apply_swaps.py
	@$$(call flow_run,$(1)_swap,$$($(1)_ENV) INPUT=$$< SPEF=$$($(1)_BUILD)/$(1)_route.spef \
	  SWAPS=$$($(1)_BUILD)/$(1)_swaps.txt $(OPENROAD) -no_init -exit flow/route_swap.tcl)
	@cat $$($(1)_REPORTS)/route_swap_timing.rpt
	@$$(call flow_run,$(1)_apply,INPUT=$$< SWAPS=$$($(1)_BUILD)/$(1)_swaps.txt OUTPUT=$$@ \
	  $(OPENROAD) -python -exit flow/apply_swaps.py)

$$($(1)_BUILD)/$(1)_slew.odb: $$($(1)_BUILD)/$(1)_swap.odb $$($(1)_BUILD)/$(1)_route.spef \
    flow/eco_slew_swap.tcl flow/apply_swaps.py
	@$$(call flow_run,$(1)_slew_swap,$$($(1)_ENV) INPUT=$$< SPEF=$$($(1)_BUILD)/$(1)_route.spef \
	  SWAPS=$$($(1)_BUILD)/$(1)_slew_swaps.txt $(OPENROAD) -no_init -exit flow/eco_slew_swap.tcl)
	@cat $$($(1)_REPORTS)/eco_slew_swap.rpt
	@$$(call flow_run,$(1)_slew_apply,INPUT=$$< SWAPS=$$($(1)_BUILD)/$(1)_slew_swaps.txt OUTPUT=$$@ \
	  $(OPENROAD) -python -exit flow/apply_swaps.py)

$$($(1)_BUILD)/$(1)_final.odb: $$($(1)_BUILD)/$(1)_slew.odb flow/finish.tcl
	@$$(call flow_run,$(1)_final,$$($(1)_ENV) INPUT=$$< OUTPUT=$$@ $(OPENROAD) -no_init -exit flow/finish.tcl)
	@cat $$($(1)_REPORTS)/final_timing.rpt

$$($(1)_BUILD)/$(1)_final.gds: $$($(1)_BUILD)/$(1)_final.odb flow/stream.py
	@$$(call flow_run,$(1)_stream,$(PICTURE_PYTHON) flow/stream.py $$($(1)_BUILD)/$(1)_final.def \
	  $$($(1)_BUILD)/$(1)_final.part.gds)
	mv $$($(1)_BUILD)/$(1)_final.part.gds $$@

$(1): $$($(1)_BUILD)/$(1)_final.gds

$(1)-picture: $$($(1)_BUILD)/$(1)_final.png

$$($(1)_BUILD)/$(1)_final.png: $$($(1)_BUILD)/$(1)_final.odb flow/picture.py
	$(PICTURE_PYTHON) flow/picture.py $$($(1)_BUILD)/$(1)_final.def $$@

# HAND-OFF VIEWS
$(1)-views: $$(foreach corner,$(VIEW_CORNERS),$$($(1)_VIEWS_DIR)/$(DESIGN)_$$(corner).lib)

$$($(1)_VIEWS_DIR)/$(DESIGN)_%.lib: $$($(1)_BUILD)/$(1)_final.gds flow/views.tcl flow/corners.tcl $(FLOW_CONSTRAINTS)
	@mkdir -p $$($(1)_BUILD)/logs
	@$$(call flow_run,views_$$*,FLOW_SETTINGS_EXTRA=flow/eco_settings.tcl FINAL=$$($(1)_BUILD)/$(1)_final \
	  VIEWS_DIR=$$($(1)_VIEWS_DIR) CORNER=$$* SDC_FILE=$(FLOW_SDC) $(OPENROAD) -no_init -exit flow/views.tcl)

# REPORT, OWN CHECKS AND SIGN-OFF
# The report compares the ECO with its start, both under the update's RC.
$(1)-report: $$($(1)_BUILD)/$(1)_final.odb
	$(OPENROAD) -python -exit scripts/eco_report.py --start-name "start" --frozen $$($(1)_START) \
	  --frozen-update-spef $$($(1)_START_SPEF) --eco $$< --eco-spef $$($(1)_BUILD)/$(1)_final.spef \
	  --dont-use $(KIT_UPDATE)/dont_use.txt --changes $$($(1)_REPORTS)/$(1)_changes.rpt \
	  --logs $$($(1)_BUILD)/logs/report

$(1)-own-checks: $$($(1)_BUILD)/$(1)_final.gds
	@$$(MAKE) --no-print-directory own-checks OWN_NAME=$(1) OWN_FINAL=$$($(1)_BUILD)/$(1)_final \
	  OWN_CHAINS=$$($(1)_BUILD)/scan_chains.txt OWN_RTL=$$($(1)_SRC)/rtl

$(1)-signoff: $$($(1)_BUILD)/$(1)_final.gds
	@status=0; \
	signoff run $$($(1)_CONFIG) || status=1; \
	$$(MAKE) --no-print-directory $(1)-report || { echo "OWN CHECK FAILED: $(1)-report"; status=1; }; \
	$$(MAKE) --no-print-directory $(1)-own-checks || status=1; \
	exit $$$$status

# The patched RTL and bench, with coverage and mutants. The configuration
# names the kit update's extraction rules, so they are written first.
$(1)-test: $(1)-src kit-update
	signoff run $$($(1)_CONFIG) --only design,bench,coverage,mutants --out $(SIGNOFF_OUT)/$(1)_test
endef
