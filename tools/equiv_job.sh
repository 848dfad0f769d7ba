#!/bin/sh
# ============================================================================
# equiv_job.sh
# Job file for eqcheck of a layout netlist
# ============================================================================

# Arguments: top module, wall-clock budget in s, threads, library list
# file, clock ports
top=$1
wall=$2
threads=$3
libraries=$4
shift 4
clocks=$*

printf "input_paths:\n"
printf "  - ['in/ref.v', 'in/ref.v.boxes']\n"
printf "  - ['in/net.v', 'in/ref.v.boxes']\n"
printf "verilog_design1_top: '%s'\n" "$top"
printf "verilog_design2_top: '%s'\n" "$top"
printf "liberty_files: [%s]\n" "$(sed "s/.*/'&'/" "$libraries" | paste -sd, -)"
printf "mode: replace\n"
printf "golden_x: free\n"
printf "coarse_cells: true\n"
printf "clock: [%s]\n" "$(printf "'%s'\n" $clocks | paste -sd, -)"
# Several clocks: the pulse guard does not apply, and the crossings are left
# to the crossing checks
if [ $# -gt 1 ]; then
  printf "control_rule: off\n"
fi
printf "hints: ['in/stages']\n"
printf "constants: {scan_en: 0}\n"
printf "budget_wall_s: %s\n" "$wall"
printf "threads: %s\n" "$threads"
printf "report_json: 'report.json'\n"
