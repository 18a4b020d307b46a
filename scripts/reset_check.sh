#!/bin/sh
# Usage: reset_check.sh [RTL_DIR]
#        reset_check.sh --netlist NETLIST [OUT_DIR]
set -eu
KIT=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$KIT"

# NETLIST MODE
# The kit has Verilog models under RVT names only, so every cell of the netlist gets a run-time
# copy under its own name. A cell without a model stops the check.
if [ "${1:-}" = "--netlist" ]; then
  NETLIST=$2
  test -f "$NETLIST"
  OUT=${3:-build/reset_check_netlist/$(basename "$NETLIST" .v)}
  mkdir -p $OUT
  python3 scripts/cell_models.py "$NETLIST" sim $OUT/cell_models.v
  iverilog -g2012 -o $OUT/reset_check.vvp -s reset_check_tb $OUT/cell_models.v \
    sim/fakeram_256x64.sv sim/fakeram7_64x256.sv "$NETLIST" tb/reset_check_tb.sv
  vvp -n $OUT/reset_check.vvp | tee $OUT/reset_check.log
  grep -q "^RESET CHECK PASS" $OUT/reset_check.log
  exit 0
fi

# RTL MODE
RTL_DIR=${1:-rtl}
OUT=build/reset_check
mkdir -p $OUT

# The kit has a Verilog model of the clock gate only under its RVT name, so a run-time copy is
# renamed to the LVT cell that the RTL instantiates.
{
  echo '`timescale 1ns/1ps'
  awk '/^primitive altos_latch /,/^endprimitive/' $KIT
  awk '/^module ICGx2_ASAP7_75t_R /,/^endmodule/' $KIT \
    | sed -e 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' \
          -e '/wire delayed_ENA, delayed_SE, delayed_CLK;/d' \
          -e 's/delayed_\(ENA\|SE\|CLK\)/\1/g' \
    | awk '/specify/{skip=!skip; next} !skip'
} > $OUT/icg_model.v
grep -q "module ICGx2_ASAP7_75t_L" $OUT/icg_model.v

FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$RTL_DIR/#g")
# Icarus cannot evaluate concurrent assertions, which the bench checks, so
# it leaves them out here.
iverilog -g2012 -gsupported-assertions -o $OUT/reset_check.vvp -s reset_check_tb $OUT/icg_model.v sim/fakeram_256x64.sv sim/fakeram7_64x256.sv $FILES tb/reset_check_tb.sv
vvp -n $OUT/reset_check.vvp | tee $OUT/reset_check.log
grep -q "^RESET CHECK PASS" $OUT/reset_check.log
