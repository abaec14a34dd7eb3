#!/bin/bash
# Usage: run_models.sh BUILD_DIR
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:?build folder}
threads=${MODEL_THREADS:-4}
seconds=${MODEL_SECONDS:-300}
mkdir -p "$build"

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $tool not found (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done

# message model stops at a state with no rule enabled; the cycle model always
# has the idle cycle, so it stops at a state that only repeats itself
declare -A deadlock=([slot_messages]=stuck [slot_cycles]=stuttering)
rules="OLD_RELEASE OLD_REUSE OLD_EXTENT OLD_EARLY_REQUEST OLD_ALL_PENDING"
failed=0

run() {
  local model=$1 rule=$2 expect=$3
  local name=$model${rule:+_$rule}
  local source=$build/$name.m

  if [ -n "$rule" ]; then
    sed "s/^  $rule : false;/  $rule : true;/" "$here/$model.m" > "$source"
    if ! grep -q "^  $rule : true;" "$source"; then
      echo "FAIL $name: no switch $rule in $model.m"
      failed=1
      return
    fi
  else
    cp "$here/$model.m" "$source"
  fi

  if ! rumur --deadlock-detection ${deadlock[$model]} --colour off --threads $threads \
        --output "$build/$name.c" "$source" > "$build/$name.gen.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the checker"
    failed=1
    return
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: checker does not compile"
    failed=1
    return
  fi

  local start=$SECONDS
  timeout $seconds "$build/$name" > "$build/$name.log" 2>&1
  local code=$?
  local time=$((SECONDS - start))
  local states=$(sed -n 's/^\t\([0-9]*\) states,.*/\1/p' "$build/$name.log")
  local error=$(sed -n '/error trace for the error/,/^End/p' "$build/$name.log" \
      | sed 1d | grep -m1 -v '^[[:space:]]*$' | sed 's/^[[:space:]]*//')

  if [ $code -eq 124 ]; then
    echo "FAIL $name: not finished in $seconds s"
    failed=1
  elif [ "$expect" = pass ] && [ $code -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "PASS $name: ${states:-?} states, $time s"
  elif [ "$expect" = fail ] && [ $code -ne 0 ] && grep -q "error(s) found" "$build/$name.log"; then
    echo "PASS $name: old rule fails as expected, $time s: $error"
  else
    echo "FAIL $name: expected $expect, exit $code${error:+: $error} (see $build/$name.log)"
    failed=1
  fi
}

for model in slot_messages slot_cycles; do
  run $model "" pass
  for rule in $rules; do
    run $model $rule fail
  done
done

exit $failed
