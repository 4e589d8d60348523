#!/usr/bin/env bash
# Landing checks, run by make ci from the repository root
set -uo pipefail

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" 2>&1 | tee "$out/$name.log"; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        echo "--- $name FAILED in $((SECONDS - start)) s, log in $out/$name.log"
    fi
}

# Model
step model python3 -m pytest -q tests

# Sources and bench
step channel_sources signoff run signoff/hank_channel.toml --only lock,design,bench,coverage,mutants -j 12 --out "$out/hank_channel"
step top_sources signoff run signoff/hank_pdc.toml --only lock,design,bench,coverage,mutants -j 12 --out "$out/hank_pdc"
step mutant_proofs python3 scripts/mutant_proofs.py --work "$out/mutant_proofs"

# Partition through global placement
step channel_place make place-ci
placed=build/hank_channel/4_1_global_place.odb

# Constraints and taps before routing
step channel_early signoff run signoff/hank_channel.toml --early "$placed" -j 4 --out "$out/hank_channel.early"
step top_synth make synth LEVEL=hank_pdc
step top_early signoff run signoff/hank_pdc.toml --early build/hank_pdc/1_synth.v -j 4 --out "$out/hank_pdc.early"

# Floorplan and scan targets
step channel_floorplan openroad -no_init -no_splash -python -exit scripts/check_floorplan.py "$placed" hank_channel

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
