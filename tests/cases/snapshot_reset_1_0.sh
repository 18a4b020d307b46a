#!/bin/sh
# Usage: snapshot_reset_1_0.sh PATCHED_PREFETCH_REGS.sv
# Puts the release 1.0 snapshot back in a patched copy of the registers: the
# core reset opens the snapshot's clock gate and clears the snapshot. The
# assertion on the snapshot stays.
set -eu
FILE=$1
sed -i -e 's/^    \.enable    (snapshot_load & ~rst),$/    .enable    (snapshot_load | rst),/' \
       -e 's/^    snapshot <= counter_value\[counter_index\];$/    if (rst) begin\
      snapshot <= 32'"'"'d0;\
    end else begin\
      snapshot <= counter_value[counter_index];\
    end/' $FILE
test $(grep -c -e '^    \.enable    (snapshot_load | rst),$' \
               -e "^      snapshot <= 32'd0;\$" \
               -e '^      snapshot <= counter_value\[counter_index\];$' \
               -e '^  snapshot_hold : assert property' $FILE) -eq 4
