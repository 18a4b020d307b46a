#!/bin/sh
# Usage: reset_check_bad.sh NETLIST OUT_DIR
set -eu
NETLIST=$1
OUT=$2
mkdir -p $OUT/no_reset $OUT/no_model

# NETLIST WITH THE RESET OF HEAD_VALID BROKEN
# The reset gate at the D pin of the promote stage's head_valid flop (l1_fill_valid) becomes an
# inverter of the flop's QN, so the flop holds its unknown start through both resets. Tying off
# only the gate's reset input is not enough, because the flop then clears itself in the first idle
# cycle with l1_fill_ready high.
python3 - $NETLIST $OUT/no_reset/netlist.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
flop = re.search(r"\\u_prefetch_buffer/l1_fill_valid\$_SDFF_PP0_ +\(.*?\);", text, re.S).group(0)
state = re.search(r"\.QN\(([^()]*)\)", flop).group(1).strip()
data = re.search(r"\.D\(([^()]*)\)", flop).group(1).strip()
gate = re.search(r"^ *(\w+) +(\S+) +\(([^;]*?)\.Y\(" + re.escape(data) + r" *\)\);", text, re.M | re.S)
print(f"{gate.group(2)[1:]} ({gate.group(1)}) driving {data[1:]} replaced by an inverter of {state[1:]}")
inverter = f" INVx1_ASAP7_75t_R {gate.group(2)}  (.A({state} ),\n    .Y({data} ));"
open(sys.argv[2], "w").write(text[:gate.start()] + inverter + text[gate.end():])
PYTHON

# NETLIST WITH A CELL THAT HAS NO VERILOG MODEL
# The kit's SRAM threshold flavour has Liberty views but no Verilog models.
sed '0,/BUFx2_ASAP7_75t_R /s//BUFx2_ASAP7_75t_SRAM /' $NETLIST > $OUT/no_model/netlist.v
grep -q "BUFx2_ASAP7_75t_SRAM " $OUT/no_model/netlist.v

# Both runs must fail.
status=0
if sh scripts/reset_check.sh --netlist $OUT/no_reset/netlist.v $OUT/no_reset; then
  echo "reset check passed a netlist with the reset of head_valid broken"; status=1
fi
if sh scripts/reset_check.sh --netlist $OUT/no_model/netlist.v $OUT/no_model; then
  echo "reset check passed a netlist with a cell that has no model"; status=1
fi
exit $status
