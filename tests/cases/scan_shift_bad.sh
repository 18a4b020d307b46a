#!/bin/sh
# Usage: scan_shift_bad.sh NETLIST CHAIN_FILE OUT_DIR
set -eu
NETLIST=$1
CHAINS=$2
OUT=$3
mkdir -p $OUT/short_chain $OUT/swapped_si

# CHAIN LIST WITH CHAIN 5 ONE FLOP SHORT
awk '{ line[NR] = $0 } $1 == "5" { last = NR } END { for (i = 1; i <= NR; i++) if (i != last) print line[i] }' \
  $CHAINS > $OUT/short_chain/scan_chains.txt

# NETLIST WITH TWO SI CONNECTIONS SWAPPED
# The flops at chain 2 position 100 and chain 7 position 300 trade their SI nets.
python3 - $NETLIST $CHAINS $OUT/swapped_si/netlist.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
names = [re.sub(r"\\(.)", r"\1", line.split()[3]) for line in open(sys.argv[2])
         if line.split()[:3] in (["2", "core_clk", "100"], ["7", "core_clk", "300"])]
spans = [re.search(r"\\" + re.escape(name) + r" +\([^;]*?\.SI\(([^()]*)\)", text).span(1) for name in names]
(a, b), (c, d) = sorted(spans)
open(sys.argv[3], "w").write(text[:a] + text[c:d] + text[b:c] + text[a:b] + text[d:])
EOF

# Both runs must fail.
status=0
if NETLIST=$NETLIST CHAIN_FILE=$OUT/short_chain/scan_chains.txt SCAN_BUILD=$OUT/short_chain python3 scripts/scan_shift.py; then
  echo "scan shift passed a chain list with chain 5 one flop short"; status=1
fi
if NETLIST=$OUT/swapped_si/netlist.v CHAIN_FILE=$CHAINS SCAN_BUILD=$OUT/swapped_si python3 scripts/scan_shift.py; then
  echo "scan shift passed a netlist with two SI connections swapped"; status=1
fi
exit $status
