#!/usr/bin/env bash
# ------------------------------------------------------------------
# mutant_proof.sh  one unit against a mutated copy, by eqcheck
# ------------------------------------------------------------------
set -euo pipefail

run_dir=$1
mutation=$2
top=${3:-loader_top}
threads=${EQCHECK_THREADS:-8}
wall=${EQCHECK_WALL:-1200}

# Unit of each wrapper
case $top in
    loader_top)
        unit=rtl/rxb_loader.sv
        wrapper=tests/mutant_proof/loader_top.sv
        rtl_files=(rtl/rxb_sync.sv rtl/rxb_sram_sp512x64.sv rtl/rxb_loader_marker.sv rtl/rxb_loader_frame.sv)
        ;;
    carrier_*)
        unit=rtl/rxb_carrier.sv
        wrapper=tests/mutant_proof/carrier_top.sv
        rtl_files=(rtl/rxb_sincos_table.sv)
        ;;
    *)
        echo "mutant_proof: no unit has the wrapper $top"
        exit 3
        ;;
esac
unit_name=$(basename "$unit")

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

# Mutated copy of the unit
sed -f "$mutation" "$unit" > "$run_dir/mutant/$unit_name"
changed=$(diff "$unit" "$run_dir/mutant/$unit_name" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
    echo "mutant_proof: $mutation changed $changed lines, not 1"
    exit 3
fi
diff "$unit" "$run_dir/mutant/$unit_name" || true

# Reference of the original, netlist of the mutant
start=$(date +%s)
gatesyn ref --top "$top" "${lib_args[@]}" --all-boxes -o "$run_dir/in/ref.v" \
    --findings "$run_dir/ref_findings.txt" "${rtl_files[@]}" "$unit" "$wrapper" \
    > "$run_dir/ref.log" 2>&1 || { tail -n 20 "$run_dir/ref.log"; exit 4; }
gatesyn --top "$top" "${lib_args[@]}" --same-polarity --threads "$threads" --stages "$run_dir/in/stages" \
    -o "$run_dir/in/net.v" "${rtl_files[@]}" "$run_dir/mutant/$unit_name" "$wrapper" \
    > "$run_dir/synth.log" 2>&1 || { tail -n 20 "$run_dir/synth.log"; exit 4; }

cat > "$run_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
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
trace_vcd: difference.vcd
threads: $threads
budget_wall_s: $wall
budget_rss_gb: 16
EOF

status=0
(cd "$run_dir" && eqcheck --config job.yaml) > "$run_dir/eqcheck.out" 2>&1 || status=$?
grep -E 'Verdict' "$run_dir/eqcheck.out" | sed 's/^\[[^]]*\] //' || tail -n 20 "$run_dir/eqcheck.out"
echo "mutant_proof: exit $status after $(( $(date +%s) - start )) s"
exit "$status"
