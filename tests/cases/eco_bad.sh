#!/bin/sh
# Usage: eco_bad.sh START.odb REPLACED.odb OUT_DIR
# START is the database the ECO read, REPLACED the one it wrote after its
# replacements.
set -eu
START=$1
REPLACED=$2
OUT=$3
rm -rf $OUT
mkdir -p $OUT
status=0

expect_failure() {
  name=$1
  shift
  if "$@" > $OUT/$name.log 2>&1; then
    echo "$name: passed a bad input"
    status=1
  elif ! grep -q "FAIL" $OUT/$name.log; then
    echo "$name: stopped without its own verdict:"
    tail -n 5 $OUT/$name.log
    status=1
  else
    echo "$name: $(grep FAIL $OUT/$name.log | head -n 1)"
  fi
}

# REPORT: AN ECO DATABASE WITHOUT ITS PARASITICS
expect_failure report_no_spef \
  openroad -python -no_splash -exit scripts/eco_report.py --frozen $START --frozen-spef $OUT/none.spef \
  --frozen-update-spef $OUT/none.spef --eco $REPLACED --eco-spef $OUT/none.spef \
  --dont-use build/kit_update/dont_use.txt --logs $OUT/report_logs

exit $status
