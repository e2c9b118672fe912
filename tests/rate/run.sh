#!/usr/bin/env bash
# Sustained rate over join shares: tests/rate/run.sh SITES WORK [MIX...]
# Builds the bench of this checkout at SITES with a copy of the testbench that also prints the
# cycle of each window's last result word, writes the streams of mixes.py unless MIX folders are
# given, and runs test=throughput on each folder.
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}
sites=$1
work=$2
shift 2
mkdir -p "$work"

sed -E "s/(localparam int SITES = )[0-9]+;/\1$sites;/" rtl/cmu_pkg.sv > "$work/cmu_pkg.sv"
grep -q "localparam int SITES = $sites;" "$work/cmu_pkg.sv"
figure='^    \$display\("FIGURE %s_window_cycles %0d", name, measured\);'
grep -qE "$figure" tb/cmu_tb.sv
sed -E "s/($figure)/    for (int w = 0; w < case_windows[0]; w++) if (u_scoreboard.window_close_cycle.exists(w)) \$display(\"CLOSE %s %0d %0d\", name, w, u_scoreboard.window_close_cycle[w]);\n\1/" \
  tb/cmu_tb.sv > "$work/cmu_tb.sv"
grep -q '"CLOSE ' "$work/cmu_tb.sv"

mapfile -t sources < <(python3 -c '
import json
design = json.load(open("designs/cmu.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
')
for index in "${!sources[@]}"; do
  case ${sources[$index]} in
    rtl/cmu_pkg.sv) sources[$index]=$work/cmu_pkg.sv ;;
    tb/cmu_tb.sv) sources[$index]=$work/cmu_tb.sv ;;
  esac
done
python3 scripts/kit_cell_models.py --override tests/scan_shift/seq_cells.v "$work/kit_cells.v" >/dev/null

rm -rf "$work/obj"
verilator --binary --timing -j 4 --build-jobs 4 --top-module cmu_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$work/obj" -o bench rtl/macros/*.sv "$work/kit_cells.v" "${sources[@]}" > "$work/build.log" 2>&1 \
  || { grep "%Error" "$work/build.log" | head -20; exit 1; }

mixes=("$@")
if [[ ${#mixes[@]} -eq 0 ]]; then
  python3 tests/rate/mixes.py --sites "$sites" --out "$work/mixes" > "$work/mixes.log"
  mixes=("$work"/mixes/s"$sites"_j*)
fi

# four runs at a time
logs=()
for mix in "${mixes[@]}"; do
  name=$(basename "$mix")
  timeout 900 "$work/obj/bench" +test=throughput +period_ns=1 +cases="$mix" > "$work/$name.log" 2>&1 &
  while [[ $(jobs -rp | wc -l) -ge 4 ]]; do wait -n || true; done
done
wait || true
for mix in "${mixes[@]}"; do
  logs+=("$work/$(basename "$mix").log")
done
python3 tests/rate/period.py "$sites" "${logs[@]}"
