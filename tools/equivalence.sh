#!/bin/bash
set -euo pipefail
source "$(dirname "$0")/equivalence_job.sh"
top=$1
netlist=$2
synth_dir=$3
out=$4
rtl_files=$5
black_boxes=$6
# clocks, held inputs, resets and scan outputs, as words (NAME=VALUE for held inputs and resets)
clocks=${7:-clk}
held=${8:-scan_en=0}
resets=${9:-rst_n=0}
scan_ports=${10:-scan_out}

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in LVT RVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
  done
done
for macro in fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32; do
  libs+=("$lib_dir/$macro.lib")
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
box_args=()
for box in $black_boxes; do
  box_args+=(--blackbox "$box")
done
remove_args=()
for port in $scan_ports; do
  remove_args+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" "${remove_args[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl_files > "$work/ref.log" 2>&1

# the same ports off a copy of the netlist, out of the header and with their declarations made wires
python3 - "$netlist" "$work/in/net.v" $scan_ports <<'PYTHON'
import re, sys
netlist, copy, removed = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(netlist).read()
header = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
ports = [port.strip() for port in header.group(1).split(',')]
missing = [port for port in removed if port not in ports]
if missing:
    sys.exit('not ports of ' + netlist + ': ' + ' '.join(missing))
kept = ', '.join(port for port in ports if port not in removed)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in removed:
    text, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+' + re.escape(port) + r'\s*;', r'wire\1 ' + port + ';', text)
    if count != 1:
        sys.exit(port + ' is not declared once as an output in ' + netlist)
open(copy, 'w').write(text)
PYTHON

cp -r "$synth_dir/stages" "$work/in/stages"

# where the reference holds x (a read past an end, an undriven net), the netlist may take any value there
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
equivalence_job "$top" "$golden_x" "$clocks" "$held" "$resets" "${libs[@]}" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > check.log 2>&1
