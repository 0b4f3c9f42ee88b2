#!/usr/bin/env bash
# Words: DIR TOP NETLIST SDC LIBERTY_FILES CLOCKS RESETS REMOVED_PORTS BLACKBOXES STATIC_INPUTS SOURCES...
# Lists are given as one word each, separated by spaces.
set -euo pipefail
folder=$1 top=$2 netlist=$3 sdc=$4 libraries=$5 clocks=$6 resets=$7 removed=$8 blackboxes=$9 static_inputs=${10}
shift 10
project=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}
budget=${EQ_BUDGET_S:-1500}

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level below.
mkdir -p "$folder/inputs"
folder=$(readlink -f "$folder")
rm -f "$folder"/*.json "$folder"/*.log "$folder"/*.yaml "$folder"/*.out

# REFERENCE AND NETLIST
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
gatesyn ref --top "$top" "${reference_options[@]}" --threads "$threads" \
  --findings "$folder/inputs/ref.findings" -o "$folder/inputs/ref.v" "$@" > "$folder/ref.log" 2>&1 ||
  { tail -20 "$folder/ref.log"; exit 1; }

# SYNTHESIS WITH STAGES
# The project's synthesis script runs again with its inner stages written out.
# Its netlist is the middle step of the proof, and the stages guide the search
# from the RTL to it; nothing in them is taken as proved.
rm -rf "$folder/inputs/stages" "$folder/stages_run"
mkdir -p "$folder/stages_run"
THREADS=$threads CLOCK_GATING=${CLOCK_GATING:-auto} gatesyn -e \
  "set argv [list $top $folder/stages_run/synth.v $sdc {$blackboxes} $*]" \
  "rename synthesize flow_synthesize" \
  "proc synthesize {args} { flow_synthesize {*}\$args -stages $folder/inputs/stages }" \
  "source $project/tools/synth.tcl" > "$folder/stages_run/synth.log" 2>&1 ||
  { tail -20 "$folder/stages_run/synth.log"; exit 1; }
python3 "$project/tools/remove_ports.py" "$folder/stages_run/synth.v" "$folder/inputs/synth.v" --top "$top" "${remove_options[@]}"
if [ -n "${EQ_FLOW_SYNTH:-}" ]; then
  if cmp -s "$folder/stages_run/synth.v" "$EQ_FLOW_SYNTH"; then
    echo "equivalence: the middle netlist equals the flow's synthesis"
  else
    echo "equivalence: the middle netlist differs from the flow's synthesis ($EQ_FLOW_SYNTH)"
  fi
fi

# JOBS
# The chain has two proofs: the RTL against the second synthesis, then that
# netlist against the final one. Each is complete, so the middle netlist need
# not be the flow's.
#
# From the RTL, registers are free and both designs start from the reset. The
# slow library has no flop with an asynchronous set, so synthesis builds those
# as reset flops holding the complement, which a register-by-register pairing
# refuses. Registers without reset may power up as anything after it, and an x
# of the RTL (reads past the end of an array) may take any value.
#
# Layout only buffers, resizes and swaps in scan flops, so the second proof
# pairs registers by name and compares them from every state.
#
# Several clocks turn the pulse rule off, so glitches and crossings go
# unchecked. With one clock the rule cannot pair the complement registers while
# a static input (test_mode) switches their clear. The first proof then runs
# without it, and once more with the rule for each level of each static input.
quote() { printf "'%s'" "$1"; }
join() { local out="" item; for item in "$@"; do out="${out:+$out, }$(quote "$item")"; done; printf '[%s]' "$out"; }
reset_map=""
for reset in $resets; do
  reset_map="${reset_map:+$reset_map, }$reset: 0"
done
rtl_rule=on
layout_rule=on
if [ -n "$static_inputs" ]; then
  rtl_rule=off
fi
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  rtl_rule=off
  layout_rule=off
  static_inputs=""
fi

write_job() {
  local name=$1 golden=$2 candidate=$3 constants=$4 rule=$5
  shift 5
  {
    echo "input_paths:"
    echo "  - ['inputs/$golden', 'inputs/ref.v.boxes']"
    echo "  - ['inputs/$candidate', 'inputs/ref.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: $(join $libraries)"
    printf '%s\n' "$@"
    echo "clock: $(join $clocks)"
    echo "constants: {$constants}"
    if [ "$rule" = off ]; then
      echo "control_rule: off"
    fi
    echo "threads: $threads"
    echo "report_json: $name.json"
    echo "log_file: $name.log"
  } > "$folder/$name.yaml"
}

from_rtl=(
  "coarse_cells: true"
  "mode: reset"
  "reset: {$reset_map}"
  "reset_cycles: 8"
  "unset_registers: chosen_after_reset"
  "golden_x: dont_care"
  "hints: ['inputs/stages']"
)
write_job rtl ref.v synth.v "scan_en: 0" $rtl_rule "${from_rtl[@]}"
jobs=(rtl)
for input in $static_inputs; do
  for level in 0 1; do
    write_job "rtl_${input}_$level" ref.v synth.v "scan_en: 0, $input: $level" on "${from_rtl[@]}"
    jobs+=("rtl_${input}_$level")
  done
done
# The layout copies clock gates whose registers lie far apart, each copy on
# the gate's own inputs. The proof takes every clock gate as the enable of its
# registers, so that a copy needs no partner: with copies as registers of
# their own (cloned_gates: allow) a changed gate in the layout gave no answer
# (exit 2) instead of a difference.
write_job layout synth.v net.v "scan_en: 0" $layout_rule "registers: paired" "clock_gates: as_enables"
jobs+=(layout)

# RUN
# Only exit 0 passes: 1 is a difference, 2 no answer, higher a refused input.
# The budget is shared, each proof getting what the earlier ones left.
cd "$folder"
start=$(date +%s)
status=0
for job in "${jobs[@]}"; do
  left=$(( budget - ($(date +%s) - start) ))
  if [ $left -lt 1 ]; then
    echo "equivalence: $top $job not run, the budget of $budget s is spent"
    [ $status = 1 ] || status=2
    continue
  fi
  echo "budget_wall_s: $left" >> "$job.yaml"
  job_start=$(date +%s)
  job_status=0
  eqcheck --config "$job.yaml" > "$job.out" 2>&1 || job_status=$?
  grep -h "Verdict" "$job.out" | tail -1 || true
  echo "equivalence: $top $job exit $job_status after $(( $(date +%s) - job_start )) s"
  if [ $job_status = 1 ] || { [ $job_status -gt $status ] && [ $status != 1 ]; }; then
    status=$job_status
  fi
done
echo "equivalence: $top exit $status after $(( $(date +%s) - start )) s"
exit $status
