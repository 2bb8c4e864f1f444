#!/bin/bash
# Usage: [SYNTHESIZED=NETLIST] equivalence.sh NETLIST STAGES WORK FILE_LIST
set -euo pipefail

netlist=$(realpath -e "$1")
stages=$(realpath -e "$2")
work=$(realpath -m "$3")
file_list=$4
synthesized=${SYNTHESIZED:+$(realpath -e "$SYNTHESIZED")}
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
library_list=$(printf "'%s', " "$cell_lib" "${sram_libs[@]}" | sed 's/, $//')

# The scan outputs carry the chains, which neither the reference nor the synthesized netlist has
hide_scan_out() {
  perl -0pe 's/(module\s+image_verifier\s*\([^;]*?)\s*,?\s*\bscan_out\b(\s*[,)])/$1$2/; s/^(\s*)output\s*\[15:0\]\s*scan_out;/$1wire [15:0] scan_out;/m' \
    "$1" > "$2"
}

# AGAINST THE RTL
# eqcheck refuses links and inputs in its own folder, so everything sits one folder below the real work path.
# Two clocks, so the control rule is off, and scan is held off so the chains read as the functional paths.

prove_against_rtl() {
  local folder=$1 candidate=$2
  mkdir -p "$folder/ref" "$folder/net"
  cp -r "$stages" "$folder/stages"

  gatesyn ref --top image_verifier "${library_options[@]}" \
    --remove-port scan_out --findings "$folder/ref/findings.txt" \
    -o "$folder/ref/image_verifier.v" $(cat "$file_list") > "$folder/ref.log" 2>&1
  hide_scan_out "$candidate" "$folder/net/image_verifier.v"

  cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['ref/image_verifier.v', 'ref/image_verifier.v.boxes']
  - ['net/image_verifier.v', 'ref/image_verifier.v.boxes']
verilog_design1_top: 'image_verifier'
verilog_design2_top: 'image_verifier'
liberty_files: [$library_list]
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

  (cd "$folder" && eqcheck --config job.yaml)
}

# AGAINST THE SYNTHESIZED NETLIST
# The layout keeps every register and clock gate by name, so the two netlists pair register by register.

prove_against_synthesized() {
  local folder=$1
  mkdir -p "$folder/synthesized" "$folder/net"
  hide_scan_out "$synthesized" "$folder/synthesized/image_verifier.v"
  hide_scan_out "$netlist" "$folder/net/image_verifier.v"

  cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['synthesized/image_verifier.v']
  - ['net/image_verifier.v']
verilog_design1_top: 'image_verifier'
verilog_design2_top: 'image_verifier'
liberty_files: [$library_list]
registers: paired
mode: strict
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
threads: ${THREADS:-2}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

  (cd "$folder" && eqcheck --config job.yaml)
}

rm -rf "$work"
if [[ -z $synthesized ]]; then
  prove_against_rtl "$work" "$netlist"
else
  prove_against_synthesized "$work/layout"
  prove_against_rtl "$work/synthesis" "$synthesized"
fi
