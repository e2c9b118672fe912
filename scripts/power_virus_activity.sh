#!/usr/bin/env bash
# Power-virus rounds on the RTL, its activity on the final netlists of the top and the tile, and its power at SS
#   scripts/power_virus_activity.sh OUT_DIR [TOP_NETLIST TILE_NETLIST]
# Builds and logs go to POWER_VIRUS_WORK_DIR (build/checks/power_virus), the results to OUT_DIR.
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "power_virus_activity: FAIL: $*"
  exit 1
}

out=${1:-}
[[ -n $out ]] || fail "no output folder given"
top_netlist=${2:-build/cmu/6_final.v}
tile_netlist=${3:-build/cmu_tile/6_final.v}
top_dir=$(dirname "$top_netlist")
tile_dir=$(dirname "$tile_netlist")
threads=${THREADS:-4}
for file in "$top_netlist" "$tile_netlist" "$top_dir/6_final_SS.spef" "$tile_dir/6_final_SS.spef"; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$out" "${POWER_VIRUS_WORK_DIR:-build/checks/power_virus}"
out=$(cd "$out" && pwd)
work=$(cd "${POWER_VIRUS_WORK_DIR:-build/checks/power_virus}" && pwd)

# cell models
python3 scripts/kit_cell_models.py --override tests/scan_shift/seq_cells.v "$work/kit_cells.v" >/dev/null \
  || fail "no kit cell models"

# The dump is bound into the bench from here, so that the bench itself stays as sign-off runs it.
cat > "$work/activity_dump.sv" <<'EOF'
module activity_dump;
  string path;
  initial begin
    if ($value$plusargs("dump=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, cmu_tb.dut);
    end
  end
  final $display("activity: dump closed at %0.1f ns", $realtime);
endmodule
bind cmu_tb activity_dump u_activity_dump();
EOF

# rounds, on the RTL
# Verilator dumps the whole bench whatever scope $dumpvars names, so this VCD is large (about 250 MB)
# and goes once the rounds are counted.
rtl_files=$(python3 -c "import json; d = json.load(open('designs/cmu.json')); print(' '.join(d['files'] + d['bench']['files']))") \
  || fail "cannot read designs/cmu.json"
rm -rf "$work/rtl_obj"
verilator --binary --timing --trace -j "$threads" --build-jobs "$threads" --top-module cmu_tb \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --Mdir "$work/rtl_obj" -o bench \
  rtl/macros/*.sv $rtl_files "$work/activity_dump.sv" "$work/kit_cells.v" \
  > "$work/rtl_compile.log" 2>&1 || { grep "%Error" "$work/rtl_compile.log" | head -20; fail "RTL compile failed"; }
timeout "${SIM_TIMEOUT:-3600}" "$work/rtl_obj/bench" +test=power_virus +period_ns=1 +dump="$work/rounds.vcd" \
  > "$work/rtl_sim.log" 2>&1 || true
grep -q "^BENCH PASS" "$work/rtl_sim.log" || fail "bench did not pass on the RTL, see $work/rtl_sim.log"
python3 scripts/power_virus_rounds.py "$work/rounds.vcd" 1 > "$out/rounds.txt" || { cat "$out/rounds.txt"; exit 1; }
rm -f "$work/rounds.vcd"
cat "$out/rounds.txt"

# netlists
# Yosys names most cells and nets with a leading underscore, which Verilator leaves out of a dump
# unless told otherwise. Verilator holds about 7 GB while it converts both netlists, so the C++ is
# compiled only after it has exited.
rm -rf "$work/obj"
start=$SECONDS
verilator --cc --exe --main --timing --trace-saif --trace-underscore --top-module cmu_tb \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --Mdir "$work/obj" --prefix Vbench -o bench \
  rtl/cmu_pkg.sv tb/cmu_tb_scoreboard.sv tb/cmu_tb.sv "$work/activity_dump.sv" \
  "$top_netlist" "$tile_netlist" rtl/macros/*.sv "$work/kit_cells.v" \
  > "$work/compile.log" 2>&1 || { grep "%Error" "$work/compile.log" | head -20; fail "Verilator failed on the netlists"; }
make -s -C "$work/obj" -f Vbench.mk -j "$threads" >> "$work/compile.log" 2>&1 \
  || { grep -i "error" "$work/compile.log" | head -20; fail "compile failed"; }
echo "power_virus_activity: netlist build $((SECONDS - start)) s"

start=$SECONDS
timeout "${SIM_TIMEOUT:-3600}" "$work/obj/bench" +test=power_virus +period_ns=1 +dump="$out/power_virus.saif" \
  > "$out/sim.log" 2>&1 || true
echo "power_virus_activity: netlist run $((SECONDS - start)) s"
grep -E "^(case|FIGURE|BENCH|ERROR|activity)" "$out/sim.log" | head -20 || true
grep -q "^BENCH PASS" "$out/sim.log" || fail "bench did not pass on the netlists, see $out/sim.log"
[[ -s $out/power_virus.saif ]] || fail "no SAIF written"

# Verilator writes the package's parameters as a second top instance, which sta's SAIF reader refuses.
awk '/^ \(INSTANCE cmu_pkg/ {skip = 1} !skip {print} skip && /^ \)$/ {skip = 0}' "$out/power_virus.saif" \
  > "$work/power_virus.saif" && mv "$work/power_virus.saif" "$out/power_virus.saif"
grep -q "^ (INSTANCE cmu_tb" "$out/power_virus.saif" || fail "no cmu_tb scope in the SAIF"
duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$out/power_virus.saif")
[[ -n $duration ]] || fail "no DURATION in the SAIF"
echo "power_virus_activity: SAIF over $((duration / 1000)) ns from time 0, reset included"

# power at the sign-off corner
TOP_NETLIST=$top_netlist TILE_NETLIST=$tile_netlist TOP_SPEF=$top_dir/6_final_SS.spef \
  TILE_SPEF=$tile_dir/6_final_SS.spef SAIF=$out/power_virus.saif UNANNOTATED=$work/unannotated.txt \
  sta -no_init -exit -threads "$threads" scripts/power_virus_power.tcl > "$work/power.log" 2>&1 \
  || { tail -20 "$work/power.log"; fail "power report failed, see $work/power.log"; }
sed -n '/^Annotated /,/^unannotated/p; /^Group /,/^ *[0-9.]*% *[0-9.]*% *[0-9.]*%$/p; /^activity /,$p' \
  "$work/power.log" | tee "$out/power.txt"
