#!/bin/sh
# Usage: promote_rule_1_0.sh PATCHED_PREFETCH_BUFFER.sv
# Puts the release 1.0 rule back in a patched copy of the buffer: picks go
# on whether or not a promote is due. The request order stays.
set -eu
FILE=$1
grep -q "^  assign request_allowed = .* & ~promote_hold;$" $FILE
sed -i -e "s/^  assign request_allowed = (credit_count != 4'd0) \& (outstanding_count < request_limit) \& ~promote_hold;$/  assign request_allowed = (credit_count != 4'd0) \& (outstanding_count < request_limit);/" $FILE
test $(grep -c "^  assign request_allowed = (credit_count != 4'd0) & (outstanding_count < request_limit);$" $FILE) -eq 1
