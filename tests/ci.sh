#!/usr/bin/env bash
# The checks that run on every landing. Each step is run even when an
# earlier one failed, and the last line counts them.
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
cores=${CI_CORES:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - start)) s)"
  fi
}

# signoff prints a verdict on its last line; --only and --early give
# PARTIAL at best
signoff_check() {
  local config=$1 out=$2
  shift 2
  signoff run "$config" -j "$cores" --out "$out" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$out.log" | grep -q '^SIGNOFF \(PARTIAL\|PASS\|OPEN\)'
}

mkdir -p build/ci

# reference model and cases
step model-selftest python3 model/test_model.py
step cases-current python3 model/gen_cases.py --check

# splat accumulator against its reference sums
step splat-test make splat-test SPLAT_JOBS="$cores"

# function at every level
for level in urchin_bgs bgs_tile bgs_splat_slice; do
  step "signoff-$level" signoff_check "signoff/$level.toml" "build/ci/$level" --only "${CI_ONLY:-lock,design,bench,coverage,mutants}"
done

# retimed RTL against its previous version
step rtl-equivalence make rtl-equivalence EQUIVALENCE_OUT=build/ci/equivalence
step rtl-equivalence-selftest make rtl-equivalence-selftest EQUIVALENCE_OUT=build/ci/equivalence

# the tile through global placement, with its floorplan check and self-test
step tile-flow make ci-flow

# constraints and taps before routing
step early-bgs_tile signoff_check signoff/bgs_tile.toml build/ci/early_bgs_tile --early build/bgs_tile/4_1_global.odb
step synth-bgs_splat_slice make synth LEVEL=bgs_splat_slice
step early-bgs_splat_slice signoff_check signoff/bgs_splat_slice.toml build/ci/early_bgs_splat_slice --early build/bgs_splat_slice/1_synth.v
step synth-urchin_bgs make top-synth
step early-urchin_bgs signoff_check signoff/urchin_bgs.toml build/ci/early_urchin_bgs --early build/urchin_bgs/1_synth.v

# no control output unknown after reset, on each synthesized netlist
for level in bgs_tile bgs_splat_slice urchin_bgs; do
  step "reset-x-$level" make reset-x-check LEVEL=$level
done
step reset-x-selftest make reset-x-check-selftest LEVEL=bgs_tile

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
