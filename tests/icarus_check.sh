#!/usr/bin/env bash
# Icarus runs of the reset and BIST testbenches, on the RTL or on the final netlists
#   tests/icarus_check.sh reset_x|bist rtl [RTL_DIR]
#   tests/icarus_check.sh reset_x|bist netlist [TOP_NETLIST TILE_NETLIST]
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}

test=${1:-}
view=${2:-rtl}

fail() {
  echo "$test: FAIL: $*"
  exit 1
}

case $test in
  reset_x) bench=(tests/reset_x/reset_x_tb.sv reset_x_tb) ;;
  bist) bench=(tests/bist_netlist/bist_tb.sv bist_tb) ;;
  *) fail "unknown test '$test' (reset_x or bist)" ;;
esac

work=${CHECKS_DIR:-build/checks}/$test/$view
mkdir -p "$work"
python3 scripts/kit_cell_models.py "$work/kit_cells.v" >/dev/null || fail "no kit cell models"

# design
macro_dir=${MACRO_DIR:-rtl/macros}
case $view in
  rtl)
    rtl_dir=${3:-rtl}
    [[ -f $rtl_dir/cmu.sv ]] || fail "no RTL in $rtl_dir"
    RTL_DIR=$rtl_dir OUTPUT=$work/cmu_rtl.v yosys -q -l "$work/elaborate.log" -c scripts/icarus_rtl.tcl \
      >/dev/null || fail "elaboration failed, see $work/elaborate.log"
    design=("$work/cmu_rtl.v")
    ;;
  netlist)
    top_netlist=${3:-build/cmu/6_final.v}
    tile_netlist=${4:-build/cmu_tile/6_final.v}
    for file in "$top_netlist" "$tile_netlist"; do
      [[ -f $file ]] || fail "missing netlist $file"
    done
    design=("$tile_netlist" "$top_netlist")
    ;;
  *)
    fail "unknown view '$view' (rtl or netlist)"
    ;;
esac
models=("$macro_dir"/*.sv)
[[ -f ${models[0]} ]] || fail "no SRAM models in $macro_dir"

# compile and run
iverilog -g2012 -s "${bench[1]}" -o "$work/sim.vvp" \
  rtl/cmu_pkg.sv "${bench[0]}" "${design[@]}" "${models[@]}" "$work/kit_cells.v" \
  > "$work/compile.log" 2>&1 || { grep -v "sorry:" "$work/compile.log" | head -20; fail "compile failed"; }

# A stuck simulation counts as a failure.
timeout "${SIM_TIMEOUT:-7200}" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || true
grep "^$test:" "$work/sim.log" | head -40 || true
grep -q "^$test: PASS" "$work/sim.log" || fail "see $work/sim.log"
