#!/bin/bash
# Every run of the bench list in design.json, or the runs given as arguments,
# four at a time. A run passes when the simulator exits 0, its last line is
# BENCH PASS and no assertion printed ERROR.
set -u
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$out/runs.txt"
else
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$out/runs.txt"
fi

run_one() {
  local args=$1
  local name
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  local log=$2/$name.log
  local start=$SECONDS
  # shellcheck disable=SC2086
  poppy sim --top qm_tile_tb -I tb -y rtl -y tb/models +libext+.sv rtl/qm_pkg.sv \
    model/qm_reference_pkg.sv tb/qm_tile_tb.sv $args > "$log" 2>&1
  local code=$?
  local verdict=PASS
  [ $code -eq 0 ] || verdict=FAIL
  [ "$(tail -n 1 "$log")" = "BENCH PASS" ] || verdict=FAIL
  grep -q '^ERROR' "$log" && verdict=FAIL
  # one write per run, so that parallel runs do not interleave their lines
  printf '%-40s %s  exit %d, %d assertion errors, %d s\n%s\n' "$name" "$verdict" "$code" \
    "$(grep -c '^ERROR' "$log")" $((SECONDS - start)) "$(grep -E '^TEST |^FIGURE ' "$log" | sed 's/^/    /')"
}
export -f run_one

tr '\n' '\0' < "$out/runs.txt" | xargs -0 -P 4 -I{} bash -c 'run_one "$1" "$2"' _ {} "$out" | tee "$out/summary.txt"
! grep -q ' FAIL ' "$out/summary.txt"
