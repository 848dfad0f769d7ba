#!/usr/bin/env bash
# ============================================================================
# run.sh
# Plain and restructured admit queues compared cycle for cycle
# ============================================================================

# Usage from the repository root:
#   tests/admit_compare/run.sh [WORKDIR]
# ADMIT_QUEUE names the restructured queue under test (rtl/mrr_admit_queue.sv
# by default). With ADMIT_COMPARE=eco the base revision is compared instead
# with the atomic quiesce revision in ECO_RTL (build/eco/src/rtl by default),
# whose ATOMIC_QUIESCE both runs leave at 0. SIM_TOOL overrides the simulator
# that tools/tools.mk names. Results go to WORKDIR, which must lie below
# build/ (build/admit_compare by default).

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

queue="${ADMIT_QUEUE:-rtl/mrr_admit_queue.sv}"
mode="${ADMIT_COMPARE:-queue}"
eco_rtl="${ECO_RTL:-build/eco/src/rtl}"
workdir="${1:-build/admit_compare}"

case "$mode" in
  queue) variants=(plain restructured) ;;
  eco)   variants=(base eco) ;;
  *) echo "admit_compare: ADMIT_COMPARE must be queue or eco" >&2; exit 2 ;;
esac

case "$workdir" in
  build/*..*) echo "admit_compare: work folder must lie below build/" >&2; exit 2 ;;
  build/*) ;;
  *) echo "admit_compare: work folder must lie below build/" >&2; exit 2 ;;
esac

if [ ! -f "$queue" ]; then
  echo "admit_compare: $queue not found" >&2
  exit 2
fi
if [ "$mode" = eco ] && [ ! -f "$eco_rtl/mrr_admit_queue.sv" ]; then
  echo "admit_compare: $eco_rtl/mrr_admit_queue.sv not found" >&2
  exit 2
fi

clock_gate_cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$clock_gate_cells" ]; then
  echo "admit_compare: kit cell models not found under \$FLOW_HOME" >&2
  exit 2
fi

rm -rf "$workdir"
mkdir -p "$workdir/plain"

# ----------------------------------------------------------------------------
# Sources of both builds
# ----------------------------------------------------------------------------

read -r -a rtl_files <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
read -r -a bench_files <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")"

# The adapter takes the restructured queue's name, so the slice is unchanged
sed 's/^module mrr_admit_queue_plain_wrap\b/module mrr_admit_queue/' \
  tests/cases/mrr_admit_queue_plain_wrap.sv > "$workdir/plain/mrr_admit_queue.sv"

sources() {
  local variant="$1"
  local file
  for file in "${rtl_files[@]}"; do
    if [ "$variant" = eco ]; then
      echo "$eco_rtl/${file#rtl/}"
    elif [ "$variant" = base ] || [ "$file" != rtl/mrr_admit_queue.sv ]; then
      echo "$file"
    elif [ "$variant" = plain ]; then
      echo tests/cases/mrr_admit_queue_plain.sv
      echo "$workdir/plain/mrr_admit_queue.sv"
    else
      echo "$queue"
    fi
  done
  echo sim/fakeram_256x64.v
  echo sim/fakeram7_64x256.v
  printf '%s\n' "${bench_files[@]}"
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One run through the simulator macro of tools/sim.mk
simulate() {
  local variant="$1"
  local name="$2"
  local plusargs="$3"
  local log="$workdir/$variant.$name.log"
  local args
  args="$(sources "$variant" | tr '\n' ' ') \$(SIM_LIBRARY) $clock_gate_cells \$(SIM_GATE) $plusargs +period_ns=0.941"
  make -s --no-print-directory -f tools/tools.mk -f tools/sim.mk \
    ${SIM_TOOL:+SIM_TOOL="$SIM_TOOL"} SIM_THREADS=1 \
    --eval "admit_compare_run: ; \$(call run_sim,mrr_tb,$log,$args)" admit_compare_run || true
  grep '^TRACE ' "$log" > "$workdir/$variant.$name.trace" || true
  # The simulator may append its own summary after the bench's last line
  if [ "$(grep '^BENCH ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "admit_compare: $variant $name did not pass (see $log)"
    return 1
  fi
}

failed=0
for run in workload updates; do
  for variant in "${variants[@]}"; do
    simulate "$variant" "$run" "+test=$run +trace" || failed=1
  done
  first="$workdir/${variants[0]}.$run.trace"
  second="$workdir/${variants[1]}.$run.trace"
  if [ ! -s "$first" ]; then
    echo "admit_compare: $run FAIL, no trace from the ${variants[0]} run"
    failed=1
  elif cmp -s "$first" "$second"; then
    echo "admit_compare: $run PASS, $(wc -l < "$first") trace lines identical"
  else
    echo "admit_compare: $run FAIL, traces differ:"
    diff "$first" "$second" | head -n 8 || true
    failed=1
  fi
done

exit "$failed"
