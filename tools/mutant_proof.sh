#!/bin/bash
# usage: mutant_proof.sh TOP OUT "RTL_FILES" "MUTATED_RTL_FILES" [CLOCKS [RESETS]]
set -euo pipefail
source "$(dirname "$0")/equivalence_job.sh"
top=$1
out=$2
rtl_files=$3
mutated_files=$4
clocks=${5:-clk}
resets=${6:-rst_n=0}

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in LVT RVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
  done
done

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in"
mkdir -p "$work/in"

lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# the mutated RTL as gates, every register kept as written so that the two designs pair register by register
gatesyn --top "$top" "${lib_args[@]}" --same-polarity --registers keep --threads "${FLOW_THREADS:-4}" \
  --stages "$work/in/stages" -o "$work/in/net.v" $mutated_files > "$work/synth.log" 2>&1
gatesyn ref --top "$top" "${lib_args[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl_files \
  > "$work/ref.log" 2>&1

# every power-up of the mutated design, once reset, acts as one of the RTL; no input is held
equivalence_job "$top" free "$clocks" '' "$resets" "${libs[@]}" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > check.log 2>&1
