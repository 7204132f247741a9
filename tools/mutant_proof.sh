#!/usr/bin/env bash
# ------------------------------------------------------------------
# mutant_proof.sh  frame loader against a mutated copy, by eqcheck
# ------------------------------------------------------------------
set -euo pipefail

run_dir=$1
mutation=$2

wrapper=tests/mutant_proof/loader_top.sv
rtl_files=(rtl/rxb_sync.sv rtl/rxb_sram_sp512x64.sv rtl/rxb_loader_marker.sv rtl/rxb_loader_frame.sv)

read -r libraries < <(tclsh <<'EOF'
source flow/settings.tcl
puts [list $cell_lib_slow [lindex $sram_libs_slow 0]]
EOF
)
lib_args=()
for library in $libraries; do
    lib_args+=(--lib "$library")
done

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one below.
rm -rf "$run_dir"
mkdir -p "$run_dir/in" "$run_dir/mutant"
run_dir=$(realpath "$run_dir")

# Mutated copy of the loader
sed -f "$mutation" rtl/rxb_loader.sv > "$run_dir/mutant/rxb_loader.sv"
changed=$(diff rtl/rxb_loader.sv "$run_dir/mutant/rxb_loader.sv" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
    echo "mutant_proof: $mutation changed $changed lines, not 1"
    exit 3
fi
diff rtl/rxb_loader.sv "$run_dir/mutant/rxb_loader.sv" || true

# Reference of the original, netlist of the mutant
gatesyn ref --top loader_top "${lib_args[@]}" --all-boxes -o "$run_dir/in/ref.v" \
    --findings "$run_dir/ref_findings.txt" "${rtl_files[@]}" rtl/rxb_loader.sv "$wrapper" \
    > "$run_dir/ref.log" 2>&1 || { tail -n 20 "$run_dir/ref.log"; exit 4; }
gatesyn --top loader_top "${lib_args[@]}" --same-polarity --threads 8 --stages "$run_dir/in/stages" \
    -o "$run_dir/in/net.v" "${rtl_files[@]}" "$run_dir/mutant/rxb_loader.sv" "$wrapper" \
    > "$run_dir/synth.log" 2>&1 || { tail -n 20 "$run_dir/synth.log"; exit 4; }

cat > "$run_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'loader_top'
verilog_design2_top: 'loader_top'
liberty_files: [$(printf "'%s', " $libraries | sed 's/, $//')]
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: 8
budget_wall_s: 1200
budget_rss_gb: 16
EOF

status=0
(cd "$run_dir" && eqcheck --config job.yaml) > "$run_dir/eqcheck.out" 2>&1 || status=$?
grep -E 'Verdict' "$run_dir/eqcheck.out" | sed 's/^\[[^]]*\] //' || tail -n 20 "$run_dir/eqcheck.out"
echo "mutant_proof: exit $status"
exit "$status"
