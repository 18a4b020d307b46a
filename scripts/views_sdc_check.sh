#!/bin/sh
# Usage: views_sdc_check.sh FINAL VIEWS_DIR OUT_DIR
set -eu
FINAL=$1
VIEWS=$2
OUT=$3
mkdir -p $OUT

# Each corner and mode is timed in two sessions, the block's SDC first.
check() {
  corner=$1
  mode=$2
  ODB=$FINAL.odb SPEF=$FINAL.spef CORNER=$corner SDC=constraints/l1d_prefetch_$mode.sdc \
    TABLE=$OUT/block_${mode}_$corner.tcl openroad -no_init -exit scripts/views_sdc_check.tcl \
    > $OUT/block_${mode}_$corner.log 2>&1 || { echo "$mode $corner: block session failed"; return 1; }
  ODB=$FINAL.odb SPEF=$FINAL.spef CORNER=$corner SDC=$VIEWS/l1d_prefetch_${mode}_$corner.sdc \
    BLOCK_TABLE=$OUT/block_${mode}_$corner.tcl TABLE=$OUT/compare_${mode}_$corner.txt \
    openroad -no_init -exit scripts/views_sdc_check.tcl > $OUT/view_${mode}_$corner.log 2>&1
}

status=0
for corner in ${CORNERS:-ss tt ff}; do
  for mode in func shift; do
    if check $corner $mode; then
      echo "$mode $corner: pass"
    else
      echo "$mode $corner: FAIL"
      status=1
    fi
    [ -f $OUT/compare_${mode}_$corner.txt ] && cat $OUT/compare_${mode}_$corner.txt
  done
done
exit $status
