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
signoff_check_cores() {
  local jobs=$1 config=$2 out=$3
  shift 3
  signoff run "$config" -j "$jobs" --out "$out" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$out.log" | grep -q '^SIGNOFF \(PARTIAL\|PASS\|OPEN\)'
}

signoff_check() {
  signoff_check_cores "$cores" "$@"
}

# A step in the background: its output and status go to build/ci, and
# collect reports them in the order started. The levels' function checks
# run side by side, which keeps CI near 20 minutes.
started=()
background() {
  local name=$1
  shift
  started+=("$name")
  (
    start=$SECONDS
    "$@" > "build/ci/$name.out" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.status"
  ) &
}

collect() {
  wait
  local name status seconds
  for name in "${started[@]}"; do
    echo "=== $name"
    cat "build/ci/$name.out"
    read -r status seconds < "build/ci/$name.status" || status=1
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "--- $name passed ($seconds s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "--- $name FAILED ($seconds s)"
    fi
  done
  started=()
}

mkdir -p build/ci

# reference model and cases
step model-selftest python3 model/test_model.py
step cases-current python3 model/gen_cases.py --check

# splat accumulator against its reference sums
step splat-test make splat-test SPLAT_JOBS="$cores"

# function at every level, side by side, before any flow output exists
share=$(( cores / 3 > 0 ? cores / 3 : 1 ))
for level in urchin_bgs bgs_tile bgs_splat_slice; do
  background "signoff-$level" signoff_check_cores "$share" "signoff/$level.toml" "build/ci/$level" \
    --only "${CI_ONLY:-lock,design,bench,coverage,mutants}"
done
collect

# the top's bench at two Jacobi lanes, the other value of BGS_LANES, which
# the layout does not use
step signoff-urchin_bgs_lanes2 signoff_check signoff/urchin_bgs_lanes2.toml build/ci/urchin_bgs_lanes2 --only design,bench

# the tile through global placement, with its floorplan check and self-test
step tile-flow make ci-flow

# revisions round and full: the patches apply, the three normalizers equal
# their frozen form, and the bench passes on each patched copy
step rtl-round make rtl-round
step rtl-full make rtl-full
step normalize-equiv make check-normalize-equiv
step normalize-equiv-selftest make check-normalize-equiv-selftest
step signoff-bgs_tile_round signoff_check signoff/bgs_tile_round.toml build/ci/bgs_tile_round --only design,bench
step signoff-bgs_tile_full signoff_check signoff/bgs_tile_full.toml build/ci/bgs_tile_full --only design,bench

# retimed RTL against its previous version
step rtl-equivalence make rtl-equivalence EQUIVALENCE_OUT=build/ci/equivalence
step rtl-equivalence-selftest make rtl-equivalence-selftest EQUIVALENCE_OUT=build/ci/equivalence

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
