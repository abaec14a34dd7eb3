# eqcheck job on standard output: equivalence_job TOP GOLDEN_X "CLOCKS" "HELD" "RESETS" LIBERTY...
# HELD and RESETS are NAME=VALUE words; HELD may be empty, and then no input is held
equivalence_job() {
  local top=$1 golden_x=$2 clocks=$3 held=$4 resets=$5
  shift 5

  local word liberty='' clock_list='' held_map='' reset_map=''
  for word in "$@"; do liberty+="'$word', "; done
  for word in $clocks; do clock_list+="'$word', "; done
  for word in $held; do held_map+="${word%%=*}: ${word#*=}, "; done
  for word in $resets; do reset_map+="${word%%=*}: ${word#*=}, "; done

  local constants=''
  if [[ -n $held_map ]]; then
    constants=$'\n'"constants: {${held_map%, }}"
  fi

  # eqcheck needs its pulse guard off with several clocks
  local control_rule=''
  if (( $(wc -w <<< "$clocks") > 1 )); then
    control_rule=$'\ncontrol_rule: off'
  fi

  cat <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]${constants}
reset: {${reset_map%, }}${control_rule}
reset_cycles: 3
hints: ['in/stages']
report_json: 'report.json'
budget_wall_s: 1800
threads: ${FLOW_THREADS:-4}
YAML
}
