#!/bin/sh
set -eu

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: run.sh BUILD_FOLDER THREADS [FAULT]" >&2
  exit 2
fi
build=$1
threads=$2
fault=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
models="buffer_messages buffer_pipeline"
limit=300

for tool in rumur cc timeout awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (Debian package rumur, gcc, coreutils)" >&2
    exit 2
  fi
done

# FAULTS
# Each fault puts one rule back in a broken form, in a copy of one model.
case $fault in
  "")
    ;;
  install-window)
    models=buffer_messages
    old='  return l1[x].state != L1_NONE;'
    new='  return l1[x].state != L1_NONE & l1[x].state != L1_INSTALLING;'
    ;;
  inval-drops-hit)
    models=buffer_messages
    old='      if buffer[e].hit then'
    new='      if buffer[e].hit & buffer[e].state = B_FILLED then'
    ;;
  no-victim-mask)
    models=buffer_pipeline
    old='            if demand_visible(e) & tag_line(e) = line & !(allocate & e = victim) then'
    new='            if demand_visible(e) & tag_line(e) = line then'
    ;;
  no-allocation-bypass)
    models=buffer_pipeline
    old='          if allocate & response = line then'
    new='          if false then'
    ;;
  request-race)
    models=buffer_pipeline
    old='        elsif !buffer[e].requested & !(request & request_entry = e) then'
    new='        elsif !buffer[e].requested then'
    ;;
  demand-after-inval)
    models=buffer_pipeline
    old='        if buffer[e].hit | hit_now[e] then'
    new='        if buffer[e].hit then'
    ;;
  no-promote-hold)
    models=buffer_pipeline
    old='    if credits > 0 & !promote_hold then'
    new='    if credits > 0 then'
    ;;
  *)
    echo "model: unknown fault $fault" >&2
    exit 2
    ;;
esac

mkdir -p "$build"
summary=$build/summary.txt
: > "$summary"
failed=0

for name in $models; do
  copy=$build/$name.m
  log=$build/$name.log

  # COPY, WITH THE FAULT IF ANY
  if [ -n "$fault" ]; then
    if ! awk -v old="$old" -v new="$new" '
        $0 == old { print new; count++; next }
        { print }
        END { exit count != 1 }' "$here/$name.m" > "$copy"; then
      echo "model: fault $fault does not match exactly one line of $name.m" >&2
      exit 2
    fi
    echo "$name: fault $fault applied" | tee -a "$summary"
  else
    cp "$here/$name.m" "$copy"
  fi

  # GENERATE AND COMPILE
  rumur --threads "$threads" --output "$build/$name.c" "$copy" > "$build/$name.rumur.log" 2>&1 || {
    cat "$build/$name.rumur.log" >&2
    echo "model: rumur failed on $name" >&2
    exit 2
  }
  cc -std=c11 -O2 -mcx16 -march=x86-64-v2 -o "$build/$name" "$build/$name.c" -lpthread

  # CHECK
  start=$(date +%s)
  status=0
  timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .* rules fired.*/\1/p' "$log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, stopped after $limit s" | tee -a "$summary"
    failed=1
  elif [ "$status" -eq 0 ] && grep -q "No error found" "$log" && [ -n "$states" ]; then
    echo "$name: pass, $states states, $seconds s" | tee -a "$summary"
  else
    # the property that failed, then the rules of the trace
    echo "$name: FAIL, exit status $status, $seconds s (full trace in $log)" | tee -a "$summary"
    sed -n '/error trace for the error/,/^Startstate/p; /violated:/p' "$log" \
      | grep -v '^Startstate' | tee -a "$summary"
    grep '^Rule ' "$log" | tee -a "$summary" || true
    failed=1
  fi
done

exit $failed
