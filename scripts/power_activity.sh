#!/bin/bash
# usage: power_activity.sh HARNESS TEST FIGURE_PREFIX SEED OUT_DIR
set -u
harness=$1
test=$2
prefix=$3
seed=$4
out=$5
run="+test=$test +seed=$seed +period_ns=0.888889"

# the whole run first, for its verdict and its window
$harness $run > $out/$test.bench.log 2>&1
last=$(grep -v '^- ' $out/$test.bench.log | tail -n 1)
if [ "$last" != "BENCH PASS" ]; then
  echo "POWER FAIL: test=$test does not pass on the netlist, see $out/$test.bench.log"
  exit 1
fi
start=$(sed -n "s/^FIGURE ${prefix}_start_ns \([0-9]*\)$/\1/p" $out/$test.bench.log)
end=$(sed -n "s/^FIGURE ${prefix}_end_ns \([0-9]*\)$/\1/p" $out/$test.bench.log)
if [ -z "$start" ] || [ -z "$end" ]; then
  echo "POWER FAIL: test=$test prints no ${prefix}_start_ns and ${prefix}_end_ns"
  exit 1
fi
echo "test=$test seed $seed window $start to $end ns"

# the same run dumped up to each end of the window; the window is their difference, and the second run counts
# the traffic and the macro enables inside it. Both runs are given the window, because the dump also holds the
# counters, which must agree up to its start.
window="+window_start_ns=$start +window_end_ns=$end"
$harness $run $window +dump_file=$out/$test.start.saif +finish_ns=$start > $out/$test.start.log 2>&1 || exit 1
$harness $run $window +dump_file=$out/$test.end.saif +finish_ns=$end > $out/$test.end.log 2>&1 || exit 1
grep -e '^WINDOW' -e '^MACRO' $out/$test.end.log > $out/$test.window
python3 scripts/saif_window.py --start $out/$test.start.saif --end $out/$test.end.saif --out $out/$test.saif || exit 1
rm -f $out/$test.start.saif $out/$test.end.saif
