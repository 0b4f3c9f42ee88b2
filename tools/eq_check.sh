#!/usr/bin/env bash
# Words: DIR TOP NETLIST SDC LIBERTY_FILES CLOCKS RESETS REMOVED_PORTS BLACKBOXES SOURCES...
# Lists are given as one word each, separated by spaces.
set -euo pipefail
folder=$1 top=$2 netlist=$3 sdc=$4 libraries=$5 clocks=$6 resets=$7 removed=$8 blackboxes=$9
shift 9
project=$(cd "$(dirname "$0")/.." && pwd)

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level below.
mkdir -p "$folder/inputs"
folder=$(readlink -f "$folder")
rm -f "$folder/report.json" "$folder/eqcheck.log"

# INPUTS
remove_options=()
for port in $removed; do
  remove_options+=(--port "$port")
done
python3 "$project/tools/remove_ports.py" "$netlist" "$folder/inputs/net.v" --top "$top" "${remove_options[@]}"

reference_options=()
for library in $libraries; do
  reference_options+=(--lib "$library")
done
for port in $removed; do
  reference_options+=(--remove-port "$port")
done
for box in $blackboxes; do
  reference_options+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${reference_options[@]}" --threads "${THREADS:-3}" \
  --findings "$folder/inputs/ref.findings" -o "$folder/inputs/ref.v" "$@" > "$folder/ref.log" 2>&1 ||
  { tail -20 "$folder/ref.log"; exit 1; }

# HINTS
# The project's synthesis script is run again with its inner stages written out,
# which guide the search; nothing in them is taken as proved. The same inputs
# give the same netlist, so the stages are those of the flow's netlist as long
# as the sources have not changed since.
rm -rf "$folder/inputs/stages" "$folder/stages_run"
mkdir -p "$folder/stages_run"
THREADS=${THREADS:-3} CLOCK_GATING=${CLOCK_GATING:-auto} gatesyn -e \
  "set argv [list $top $folder/stages_run/synth.v $sdc {$blackboxes} $*]" \
  "rename synthesize flow_synthesize" \
  "proc synthesize {args} { flow_synthesize {*}\$args -stages $folder/inputs/stages }" \
  "source $project/tools/synth.tcl" > "$folder/stages_run/synth.log" 2>&1 ||
  { tail -20 "$folder/stages_run/synth.log"; exit 1; }
if [ -n "${EQ_FLOW_SYNTH:-}" ]; then
  if cmp -s "$folder/stages_run/synth.v" "$EQ_FLOW_SYNTH"; then
    echo "equivalence: the hints come from a synthesis equal to the flow's"
  else
    echo "equivalence: the hints come from a synthesis that differs from the flow's ($EQ_FLOW_SYNTH)"
  fi
fi

# JOB
# Registers are free and both designs start from the reset, because the slow
# library has no flop with an asynchronous set: synthesis builds those as reset
# flops holding the complement, which a register-by-register pairing refuses.
# Registers without reset may power up as anything after it. An x of the RTL
# (reads past the end of an array) may take any value, as synthesis takes it.
# Several clocks turn the pulse rule off, so glitches and crossings go unchecked.
quote() { printf "'%s'" "$1"; }
join() { local out="" item; for item in "$@"; do out="${out:+$out, }$(quote "$item")"; done; printf '[%s]' "$out"; }
reset_map=""
for reset in $resets; do
  reset_map="${reset_map:+$reset_map, }$reset: 0"
done
{
  echo "input_paths:"
  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  echo "liberty_files: $(join $libraries)"
  echo "coarse_cells: true"
  echo "mode: reset"
  echo "reset: {$reset_map}"
  echo "reset_cycles: 8"
  echo "unset_registers: chosen_after_reset"
  echo "golden_x: dont_care"
  echo "clock: $(join $clocks)"
  echo "constants: {scan_en: 0}"
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "threads: ${THREADS:-3}"
  echo "budget_wall_s: ${EQ_BUDGET_S:-1500}"
  echo "hints: ['inputs/stages']"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$folder/job.yaml"

# RUN
# Only exit 0 is a pass: 1 is a difference, 2 no answer, higher a refused input.
cd "$folder"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log | tail -1 || true
echo "equivalence: $top exit $status after $(( $(date +%s) - start )) s"
exit $status
