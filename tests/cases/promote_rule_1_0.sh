#!/bin/sh
# Usage: promote_rule_1_0.sh PATCHED_PREFETCH_BUFFER.sv
# Puts the release 1.0 rule back in a patched copy of the buffer: a pick is
# sent and marked whether or not a promote is due. The request order stays.
set -eu
FILE=$1
sed -i -e 's/^  assign request_sent = request_fire & ~promote_hold;$/  assign request_sent = request_fire;/' \
       -e "s/^  assign request_taken = promote_hold ? '0 : request_pick;$/  assign request_taken = request_pick;/" $FILE
test $(grep -c -e '^  assign request_sent = request_fire;$' -e '^  assign request_taken = request_pick;$' $FILE) -eq 2
