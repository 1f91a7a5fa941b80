#!/usr/bin/env bash
# Four-state reset simulation of one level's gate netlist
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
start=$SECONDS

level=
netlist=
out=
liberty=
lanes=1
links=()
hold_port=
undriven_port=
verdict=reset_x
limit=${RESET_X_TIMEOUT:-180}

fail() {
  echo "reset_x: $*"
  echo "FAIL $verdict $level"
  exit 1
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "option $1 has no value"
  case $1 in
    --level) level=$2 ;;
    --netlist) netlist=$2 ;;
    --link) links+=("$2") ;;
    --out) out=$2 ;;
    --liberty) liberty=$2 ;;
    --lanes) lanes=$2 ;;
    --hold) hold_port=$2 ;;
    --undriven) undriven_port=$2 ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done
selftest=
if [ -n "$hold_port$undriven_port" ]; then
  selftest=yes
  verdict=reset_x_selftest
  [ -n "$hold_port" ] && [ -n "$undriven_port" ] || fail "the self-test needs --hold and --undriven"
fi

# inputs
case $level in
  bgs_tile | bgs_splat_slice | urchin_bgs) ;;
  *) fail "unknown level '$level'" ;;
esac
[ -n "$out" ] || fail "no output folder"
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$netlist" "${links[@]}"; do
  [ -s "$file" ] || fail "netlist '$file' is missing or empty"
done
libraries=("$liberty"/asap7sc7p5t_*_SS_nldm_*.lib)
[ -s "${libraries[0]}" ] || fail "no Liberty in '$liberty'"
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/{bad_netlist.v,cells.v,reset_x.vvp,compile.log,simulation.log}

# self-test input: one output held at its power-up value, one undriven
if [ -n "$selftest" ]; then
  timeout "$limit" python3 "$here/bad_netlist.py" "$netlist" "$out/bad_netlist.v" \
    --hold "$hold_port" --undriven "$undriven_port" || fail "bad netlist not written"
  netlist=$out/bad_netlist.v
fi

sources=("$netlist" "${links[@]}" "$root"/rtl/models/*.sv "$root/tb/cells/ICGx1_ASAP7_75t_R.v")

# cell models
timeout "$limit" python3 "$here/cell_models.py" --liberty "${libraries[@]}" \
  --output "$out/cells.v" "${sources[@]}" || fail "cell models not written"

# Warnings fail the check too, because a port connected at the wrong width
# still builds.
timeout "$limit" iverilog -g2012 -DLEVEL_"$level" -DLANES="$lanes" -o "$out/reset_x.vvp" \
  "$here/reset_x_tb.sv" "$out/cells.v" "${sources[@]}" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -qi warning "$out/compile.log"; then
  head -n 20 "$out/compile.log"
  fail "compilation failed (status $status), see $out/compile.log"
fi

# simulation
timeout "$limit" vvp -n "$out/reset_x.vvp" > "$out/simulation.log" 2>&1
status=$?
echo "reset_x: $level run in $((SECONDS - start)) s, logs in $out"
cat "$out/simulation.log"
[ $status -eq 124 ] && fail "simulation timed out after $limit s"

if [ -z "$selftest" ]; then
  if [ $status -ne 0 ] || [ "$(tail -n 1 "$out/simulation.log")" != "PASS reset_x $level" ]; then
    fail "control outputs unknown after reset, or the simulation failed (status $status)"
  fi
  exit 0
fi

# The self-test passes only when the check fails on both ports that were broken.
if [ $status -eq 0 ] || ! grep -q "^FAIL reset_x $level\$" "$out/simulation.log"; then
  fail "the check did not fail on the bad netlist"
fi
for port in "$hold_port" "$undriven_port"; do
  grep -q "^$port .*unknown at" "$out/simulation.log" || fail "the check did not find $port unknown"
done
echo "PASS $verdict $level"
