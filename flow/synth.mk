PYTHON ?= python3
DESIGN_JSON ?= design.json
SYNTH_OUT ?= build/l1d_prefetch
SYNTH_TOP ?= l1d_prefetch

# SYNTHESIS SETTINGS
SYNTH_VT ?= LVT RVT SLVT
SYNTH_PERIOD_PS ?= 1176
SYNTH_ABC_SCRIPT ?= flow/synth/abc_delay.script
SYNTH_UNITS ?= producer_window pair_table prefetch_queue prefetch_buffer prefetch_regs table_sram buffer_sram clock_gate sync_2ff
SYNTH_THREADS ?= 4

SYNTH_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_SCRIPTS = flow/synth.tcl $(SYNTH_ABC_SCRIPT) $(DESIGN_JSON)
SYNTH_SETTINGS = $(SYNTH_TOP) | $(SYNTH_VT) | $(SYNTH_PERIOD_PS) | $(SYNTH_UNITS) | $(FLOW_HOME)$(if $(SYNTH_DONT_USE_FILE), | $(shell cat $(SYNTH_DONT_USE_FILE)))$(if $(SYNTH_KEEP), | keep $(SYNTH_KEEP))

.PHONY: synth synth-timing synth-inputs

synth: $(SYNTH_OUT)/1_synth.v $(SYNTH_OUT)/synth_cells.rpt $(SYNTH_OUT)/synth_slvt.rpt

synth-timing: $(SYNTH_OUT)/synth_timing.rpt

# INPUT STAMP
# The stamp is rewritten only when the content of an input or a setting
# changes, so synthesis does not follow file dates.
$(SYNTH_OUT)/1_synth.stamp: synth-inputs
	@mkdir -p $(@D)
	@test -n "$(SYNTH_FILES)" || { echo "synth: no files listed in $(DESIGN_JSON)" >&2; exit 1; }
	@{ sha256sum $(SYNTH_FILES) $(SYNTH_SCRIPTS) && echo "$(SYNTH_SETTINGS)" && yosys -V; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(SYNTH_OUT)/1_synth.v: $(SYNTH_OUT)/1_synth.stamp
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_OUT) SYNTH_FILES="$(SYNTH_FILES)" SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_ABC_SCRIPT=$(SYNTH_ABC_SCRIPT) SYNTH_UNITS="$(SYNTH_UNITS)" \
	SYNTH_THREADS=$(SYNTH_THREADS) YOSYS_MAX_THREADS=$(SYNTH_THREADS) TMPDIR=/tmp $(if $(SYNTH_KEEP),SYNTH_KEEP="$(SYNTH_KEEP)") \
	yosys -q -l $(SYNTH_OUT)/1_synth.log -c flow/synth.tcl

$(SYNTH_OUT)/synth_cells.rpt: $(SYNTH_OUT)/1_synth.v scripts/cell_count.py
	$(PYTHON) scripts/cell_count.py --top $(SYNTH_TOP) $< > $@.new
	mv $@.new $@

$(SYNTH_OUT)/synth_slvt.rpt: $(SYNTH_OUT)/1_synth.v scripts/slvt_share.py
	$(PYTHON) scripts/slvt_share.py $< > $@.new
	mv $@.new $@

# NETLIST TIMING
$(SYNTH_OUT)/synth_timing.rpt: $(SYNTH_OUT)/1_synth.v flow/synth/timing.tcl constraints/l1d_prefetch_func.sdc constraints/l1d_prefetch.sdc
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_NETLIST=$< SYNTH_VT="$(SYNTH_VT)" SYNTH_SDC=constraints/l1d_prefetch_func.sdc \
	sta -no_init -no_splash -threads $(SYNTH_THREADS) -exit flow/synth/timing.tcl > $@.new
	mv $@.new $@
