#!/usr/bin/env bash
# ============================================================================
# cell_models.sh
# Kit cell models for every threshold flavour
# ============================================================================

# The kit ships its models for RVT alone. The LVT and SLVT cells behave
# alike, so their models are the RVT text under the other suffix. The kit
# repeats its primitives in every file, and they are kept once here.
set -euo pipefail

out=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

mkdir -p "$(dirname "$out")"

# Each primitive once, however many files define it
cat "$models"/asap7sc7p5t_*_RVT_*.v \
  | awk '/^primitive/ { name = $2; keep = !(name in seen); seen[name] = 1 }
         /^primitive/, /^endprimitive/ { if (keep) print }' > "$out.new"

for flavour in R L SL; do
  cat "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v \
    | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
    | sed -E "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavour/g" >> "$out.new"
done
mv "$out.new" "$out"
