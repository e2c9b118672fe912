#!/usr/bin/env bash
# The bench's bist and throughput runs on the unit built with SITES = 16
set -euo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "sites16: FAIL: $*"
  exit 1
}

work=${CHECKS_DIR:-build/checks}/sites16
cases=tests/cases/sites16
runs=(bist throughput)
mkdir -p "$work"

# package with 16 sites
sed -E 's/(localparam int SITES = )[0-9]+;/\116;/' rtl/cmu_pkg.sv > "$work/cmu_pkg.sv"
grep -q "localparam int SITES = 16;" "$work/cmu_pkg.sv" || fail "no SITES in rtl/cmu_pkg.sv"

# cases of both runs
for name in directed stop throughput spanning dense; do
  for kind in desc result odd; do
    [[ -f $cases/$name.$kind.hex ]] || fail "missing $cases/$name.$kind.hex"
  done
done

# design and bench files as the sign-off bench reads them, the package swapped
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("designs/cmu.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
') || fail "cannot read designs/cmu.json"
for index in "${!sources[@]}"; do
  [[ -f ${sources[$index]} ]] || fail "missing ${sources[$index]}"
  [[ ${sources[$index]} == rtl/cmu_pkg.sv ]] && sources[$index]=$work/cmu_pkg.sv
done
python3 scripts/kit_cell_models.py --override tests/scan_shift/seq_cells.v "$work/kit_cells.v" >/dev/null \
  || fail "no kit cell models"

# build
# The C++ is compiled without optimization: the two runs take about 15 s that way, and the build
# is 90 s shorter than at -O1.
rm -rf "$work/obj"
verilator --binary --timing -j 4 --build-jobs 4 --top-module cmu_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$work/obj" -o bench \
  rtl/macros/*.sv "$work/kit_cells.v" "${sources[@]}" \
  > "$work/build.log" 2>&1 || { grep "%Error" "$work/build.log" | head -20; fail "build failed, see $work/build.log"; }

# Runs listed as misses: the tokens test=NAME in the reason of the row sites16 of signoff/pending.
# A listed run may fail only on its rate figures (ERROR lines "N cycles per window, more than M")
# after running to its end; any other failure, and a listed run that passes, fail this check.
[[ -f signoff/pending ]] || fail "missing signoff/pending"
listed=$(awk '$1 == "sites16" { print }' signoff/pending | grep -o "test=[a-z_]*" | sed 's/test=//' | sort -u || true)
rate_error='^ERROR: [0-9.]+ ns: [a-z_]+: [0-9]+ cycles per window, more than [0-9]+$'

# runs
status=0
for run in "${runs[@]}"; do
  log=$work/$run.log
  timeout 120 "$work/obj/bench" +test=$run +period_ns=1 +cases=$cases > "$log" 2>&1 || true
  grep "^FIGURE\|^ERROR" "$log" | head -20 || true
  last=$(grep -v "^- " "$log" | tail -1)
  is_listed=0
  grep -qx "$run" <<< "$listed" && is_listed=1
  if [[ $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    if [[ $is_listed -eq 1 ]]; then
      echo "sites16: test=$run passes but is listed as a miss in signoff/pending (row sites16): take it off the row"
      status=1
    else
      echo "sites16: test=$run BENCH PASS"
    fi
  elif [[ $is_listed -eq 1 && $last == "BENCH FAIL" ]] && grep -q "^ERROR" "$log" \
      && ! grep "^ERROR" "$log" | grep -qvE "$rate_error"; then
    echo "sites16: test=$run LISTED MISS (signoff/pending, row sites16): fails on its rate figures alone"
  else
    echo "sites16: test=$run failed, last line '$last', see $log"
    status=1
  fi
done
[[ $status -eq 0 ]] || fail "a run did not pass"
if [[ -n $listed ]]; then
  echo "sites16: PASS with listed misses: $(echo $listed)"
else
  echo "sites16: PASS"
fi
