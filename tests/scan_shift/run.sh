#!/usr/bin/env bash
# Scan shift through every chain, in Verilator with the kit's cell models
#   tests/scan_shift/run.sh tile [TILE_NETLIST_OR_ODB]
#   tests/scan_shift/run.sh unit [TOP_NETLIST TILE_NETLIST]
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

level=${1:-unit}
work=${CHECKS_DIR:-build/checks}/scan_shift/$level
mkdir -p "$work"
python3 scripts/kit_cell_models.py --override tests/scan_shift/seq_cells.v "$work/kit_cells.v" >/dev/null \
  || fail "no kit cell models"

case $level in
  tile)
    netlists=("${2:-build/cmu_tile/6_final.v}")
    top=cmu_tile
    defines=(-DTILE)
    ;;
  unit)
    netlists=("${2:-build/cmu/6_final.v}" "${3:-build/cmu_tile/6_final.v}")
    top=cmu
    defines=()
    ;;
  *)
    fail "unknown level '$level' (tile or unit)"
    ;;
esac

# netlists, written from a database where one is given
for index in "${!netlists[@]}"; do
  file=${netlists[$index]}
  [[ -f $file ]] || fail "missing netlist $file"
  if [[ $file == *.odb ]]; then
    verilog=$work/$(basename "$file" .odb).v
    echo "read_db $file; write_verilog $verilog" > "$work/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || fail "could not write a netlist from $file"
    netlists[$index]=$verilog
  fi
done

# chains
python3 tests/scan_shift/chains.py --top $top --plusargs "$work/plusargs.txt" "${netlists[@]}" \
  || fail "chain trace"

# shift
# Icarus took 18 minutes for one tile's chain, because every shift toggles the whole logic cone.
rm -rf "$work/obj"
verilator --binary --timing -j 4 --build-jobs 4 --top-module scan_shift_tb "${defines[@]}" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --Mdir "$work/obj" -o scan_shift \
  tests/scan_shift/scan_shift_tb.sv "${netlists[@]}" rtl/macros/*.sv "$work/kit_cells.v" \
  > "$work/compile.log" 2>&1 || { grep "%Error" "$work/compile.log" | head -20; fail "compile failed"; }
timeout "${SIM_TIMEOUT:-3600}" "$work/obj/scan_shift" $(cat "$work/plusargs.txt") > "$work/sim.log" 2>&1 || true
grep "^scan_shift:" "$work/sim.log" | head -20 || true
grep -q "^scan_shift: PASS" "$work/sim.log" || fail "see $work/sim.log"
