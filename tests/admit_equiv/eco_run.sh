#!/usr/bin/env bash
# ============================================================================
# eco_run.sh
# Formal equality of both revisions' admit queues, bit clear
# ============================================================================

# Usage from the repository root:
#   tests/admit_equiv/eco_run.sh [WORKDIR]
# ECO_RTL names the folder of the patched sources (build/eco/src/rtl by
# default, made by make eco-sources). Results go to WORKDIR, which must lie
# below build/ (build/eco/admit_equiv by default).

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

export ECO_RTL="${ECO_RTL:-build/eco/src/rtl}"
workdir="${1:-build/eco/admit_equiv}"

case "$workdir" in
  build/*..*) echo "eco_equiv: work folder must lie below build/" >&2; exit 2 ;;
  build/*) ;;
  *) echo "eco_equiv: work folder must lie below build/" >&2; exit 2 ;;
esac

for file in mrr_pkg.sv mrr_admit_queue.sv mrr_update_port.sv; do
  if [ ! -f "$ECO_RTL/$file" ]; then
    echo "eco_equiv: $ECO_RTL/$file not found" >&2
    exit 2
  fi
done

mkdir -p "$workdir"

# Both queues carry one module name, so the base one is renamed in a copy
export ECO_BASE_QUEUE="$workdir/mrr_admit_queue_base.sv"
sed 's/^module mrr_admit_queue\b/module mrr_admit_queue_base/' rtl/mrr_admit_queue.sv > "$ECO_BASE_QUEUE"
if ! grep -q '^module mrr_admit_queue_base\b' "$ECO_BASE_QUEUE"; then
  echo "eco_equiv: base queue not renamed" >&2
  exit 2
fi

# ----------------------------------------------------------------------------
# Proof, cover and the failing variant
# ----------------------------------------------------------------------------

# Each task runs one solver process. The bad task passes only when the
# solver finds the counterexample.
failed=0
for task in prove cover bad; do
  status=0
  timeout 300 sby -f -j 1 -d "$workdir/$task" tests/admit_equiv/eco_equiv.sby "$task" \
    > "$workdir/$task.log" 2>&1 || status=$?

  grep -E "summary: (engine|successful|  failed|  reached)|DONE" "$workdir/$task.log" || true
  if [ "$task" = bad ]; then
    if grep -q "DONE (FAIL" "$workdir/$task.log" && grep -q "Assert failed" "$workdir/$task.log"; then
      echo "eco_equiv: bad PASS, the bit set is caught"
    else
      echo "eco_equiv: bad FAIL, no counterexample with the bit set (see $workdir/$task.log)"
      failed=1
    fi
  elif [ "$status" -ne 0 ] || ! grep -q "DONE (PASS" "$workdir/$task.log"; then
    echo "eco_equiv: $task FAIL (see $workdir/$task.log)"
    failed=1
  else
    echo "eco_equiv: $task PASS"
  fi
done

exit "$failed"
