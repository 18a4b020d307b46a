#!/bin/sh
# Usage: views_sdc_bad.sh OUT_DIR
set -eu
OUT=$1
rm -rf $OUT
mkdir -p $OUT
status=0

# Each case is a copy of the block's constraints with one line the views
# can't take. The session must stop with its own message before it reads any
# database, and none is given.
bad_case() {
  name=$1
  line=$2
  mkdir -p $OUT/$name
  cp constraints/*.sdc $OUT/$name/
  printf '%s\n' "$line" >> $OUT/$name/l1d_prefetch_func.sdc
  if FINAL=$OUT/none VIEWS_DIR=$OUT/$name/views CORNER=ss SDC_FILE=$OUT/$name/l1d_prefetch_func.sdc \
      openroad -no_init -no_splash -exit flow/views.tcl > $OUT/$name.log 2>&1; then
    echo "$name: passed a bad input"
    status=1
  elif ! grep -q 'FLW-0100' $OUT/$name.log; then
    echo "$name: stopped without its own message:"
    tail -n 5 $OUT/$name.log
    status=1
  else
    echo "$name: $(grep 'FLW-0100' $OUT/$name.log | head -n 1)"
  fi
}

bad_case add_delay 'set_input_delay {*}$core -max 650 -add_delay $commit'
bad_case helper_call 'set_output_delay -clock core_clk -max [mean_clock_arrival core_clk] $demand_out'
bad_case reference_pin 'set_input_delay -clock core_clk -reference_pin [get_pins x/CLK] -max 0 $commit'
bad_case other_source 'source /opt/signoff/extra.tcl'
bad_case reference_elsewhere 'set_max_delay 500 {*}$core -from $commit'
bad_case unknown_command 'set_sense -stop_propagation [get_ports core_clk]'

exit $status
