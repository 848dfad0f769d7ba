#!/usr/bin/env bash
# ============================================================================
# run.sh
# Formal equivalence of the admit queue restructuring
# ============================================================================

# Usage from the repository root:
#   tests/admit_equiv/run.sh [WORKDIR]
# ADMIT_RTL names the folder holding mrr_admit_queue.sv and
# mrr_update_port.sv (rtl by default). Results go to WORKDIR, which must
# lie below build/ (build/admit_equiv by default).

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

export ADMIT_RTL="${ADMIT_RTL:-rtl}"
workdir="${1:-build/admit_equiv}"

case "$workdir" in
  build/*..*) echo "admit_equiv: work folder must lie below build/" >&2; exit 2 ;;
  build/*) ;;
  *) echo "admit_equiv: work folder must lie below build/" >&2; exit 2 ;;
esac

for file in mrr_admit_queue.sv mrr_update_port.sv; do
  if [ ! -f "$ADMIT_RTL/$file" ]; then
    echo "admit_equiv: $ADMIT_RTL/$file not found" >&2
    exit 2
  fi
done

mkdir -p "$workdir"

# ----------------------------------------------------------------------------
# Proof and cover
# ----------------------------------------------------------------------------

# Each task runs one solver process
failed=0
for task in prove cover; do
  status=0
  timeout 300 sby -f -j 1 -d "$workdir/$task" tests/admit_equiv/admit_equiv.sby "$task" \
    > "$workdir/$task.log" 2>&1 || status=$?

  grep -E "summary: (engine|successful|  failed|  reached)|DONE" "$workdir/$task.log" || true
  if [ "$status" -ne 0 ] || ! grep -q "DONE (PASS" "$workdir/$task.log"; then
    echo "admit_equiv: $task FAIL (see $workdir/$task.log)"
    failed=1
  else
    echo "admit_equiv: $task PASS"
  fi
done

exit "$failed"
