#!/bin/bash
# usage: run_fault.sh fail|pass CHECK NAME DIR [INPUT...] -- COMMAND...
# fail: the check must fail on the bad input described in DIR/NAME.fault; pass: it must pass on the good one
set -u
expect=$1
check=$2
name=$3
dir=$4
shift 4
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
missed=$dir/missed.txt
log=$dir/logs/$name.log
mkdir -p $dir/logs

report() {
  printf '%-22s %-20s %s\n' "$check" "$name" "$1"
  if [ -n "${2:-}" ]; then
    echo "$check $name: $2" >> $missed
  fi
}

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    report "input missing: $input" "input missing"
    exit 0
  fi
done

if [ "$expect" = fail ]; then
  fault=$(head -n 1 $dir/$name.fault 2>/dev/null)
  case "$fault" in
    "" | "FAULT NOT MADE"*)
      report "${fault:-FAULT NOT MADE: no description}" "no bad input"
      exit 0
      ;;
  esac
fi

"$@" > $log 2>&1
status=$?

# a pass on the bad input, or a failure on the good one, is listed and fails the target
if [ "$expect" = fail ]; then
  if [ $status -eq 0 ]; then
    report "$fault => PASSED, see $log" "passed on a bad input"
  else
    report "$fault => $(grep -m 1 FAIL $log || echo "exit status $status, no FAIL line")"
  fi
elif [ $status -ne 0 ]; then
  report "good input => $(grep -m 1 FAIL $log || echo "exit status $status"), see $log" "failed on the good input"
else
  report "good input => $(grep PASS $log | tail -n 1 | grep . || tail -n 1 $log)"
fi
