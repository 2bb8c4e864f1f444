#!/bin/bash
# Usage: equivalence.sh NETLIST STAGES WORK FILE_LIST
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
file_list=$4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_libs=()
for size in 512x64 256x64 512x32 256x32; do
  sram_libs+=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib")
done
library_options=()
for library in "$cell_lib" "${sram_libs[@]}"; do
  library_options+=(--lib "$library")
done

# INPUTS
# eqcheck refuses links and inputs in its own folder, so everything sits one folder below the real work path.

rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp -r "$stages" "$work/stages"

gatesyn ref --top image_verifier "${library_options[@]}" \
  --remove-port scan_out --findings "$work/ref/findings.txt" \
  -o "$work/ref/image_verifier.v" $(cat "$file_list") > "$work/ref.log" 2>&1

# The scan outputs carry the chains, which the reference does not have
perl -0pe 's/(module\s+image_verifier\s*\([^;]*?)\s*,?\s*\bscan_out\b(\s*[,)])/$1$2/; s/^(\s*)output\s*\[15:0\]\s*scan_out;/$1wire [15:0] scan_out;/m' \
  "$netlist" > "$work/net/image_verifier.v"

# JOB
# Two clocks, so the control rule is off, and scan is held off so the chains read as the functional paths.

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/image_verifier.v', 'ref/image_verifier.v.boxes']
  - ['net/image_verifier.v', 'ref/image_verifier.v.boxes']
verilog_design1_top: 'image_verifier'
verilog_design2_top: 'image_verifier'
liberty_files: ['$cell_lib', $(printf "'%s', " "${sram_libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
threads: ${THREADS:-2}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
