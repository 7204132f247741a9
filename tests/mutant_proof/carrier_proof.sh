#!/usr/bin/env bash
# ------------------------------------------------------------------
# carrier_proof.sh  carrier loop against a mutated copy, by sby
# ------------------------------------------------------------------
set -euo pipefail

run_dir=$1
mutation=$2
freq=$3
depth=${PROOF_DEPTH:-10}

case $freq in
    free) freq_mode=0 ;;
    hold) freq_mode=1 ;;
    late) freq_mode=2 ;;
    *)
        echo "carrier_proof: CARRIER_FREQ is free, hold or late, not $freq"
        exit 3
        ;;
esac

rm -rf "$run_dir"
mkdir -p "$run_dir"
run_dir=$(realpath "$run_dir")

# Mutated copy of the loop, under a name of its own
sed -f "$mutation" rtl/rxb_carrier.sv > "$run_dir/rxb_carrier_mutant.sv"
changed=$(diff rtl/rxb_carrier.sv "$run_dir/rxb_carrier_mutant.sv" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
    echo "carrier_proof: $mutation changed $changed lines, not 1"
    exit 3
fi
diff rtl/rxb_carrier.sv "$run_dir/rxb_carrier_mutant.sv" || true
sed -i 's/^module rxb_carrier (/module rxb_carrier_mutant (/' "$run_dir/rxb_carrier_mutant.sv"

cat > "$run_dir/proof.sby" <<EOF
[options]
mode prove
depth $depth

[engines]
smtbmc yices

[script]
read_slang --top carrier_proof -G FREQ_MODE=$freq_mode rxb_sincos_table.sv rxb_carrier.sv rxb_carrier_mutant.sv carrier_top.sv carrier_proof.sv
prep -top carrier_proof
flatten
cutpoint t:\$mul

[files]
$PWD/rtl/rxb_sincos_table.sv
$PWD/rtl/rxb_carrier.sv
$run_dir/rxb_carrier_mutant.sv
$PWD/tests/mutant_proof/carrier_top.sv
$PWD/tests/mutant_proof/carrier_proof.sv
EOF

# sby sets bit 1 of its exit code for a trace that breaks an
# assertion, and others for an open induction, a timeout or an error.
start=$(date +%s)
status=0
(cd "$run_dir" && timeout "${PROOF_WALL:-900}" sby -f proof.sby) > "$run_dir/sby.out" 2>&1 || status=$?
grep -E 'summary: (engine|Elapsed)|Assert failed|DONE' "$run_dir/sby.out" | sed 's/^SBY [0-9:]* //' || tail -n 20 "$run_dir/sby.out"
case $status in
    0) verdict=0 ;;
    2) verdict=1 ;;
    *) verdict=2 ;;
esac
echo "carrier_proof: exit $verdict after $(( $(date +%s) - start )) s"
exit "$verdict"
