#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT_DIR" >&2
  exit 2
fi
out=$1
build=${BUILD_DIR:-build}
top_dir=${TOP_DIR:-$build/qm_tile}
top_stage=${TOP_STAGE:-6_eco}
modes="func shift"

# SOURCES
# level, view name, source path; the kit has one set of extraction rules, so the level's one
# SPEF serves as both max and min.
declare -a views=()
for level in qm_port qm_central; do
  results=$build/$level/results/asap7/$level/base
  views+=("$level $level.gds $results/6_final.gds")
  views+=("$level $level.lef $build/$level/views/$level.lef")
  for corner in SS TT FF; do
    views+=("$level ${level}_$corner.lib $build/$level/views/${level}_$corner.lib")
  done
  views+=("$level $level.v $results/6_final.v")
  views+=("$level $level.max.spef $results/6_final.spef")
  views+=("$level $level.min.spef $results/6_final.spef")
done
views+=("qm_tile qm_tile.gds $top_dir/$top_stage.gds")
views+=("qm_tile qm_tile.lef $top_dir/views/qm_tile.lef")
for corner in SS TT FF; do
  views+=("qm_tile qm_tile_$corner.lib $top_dir/views/qm_tile_$corner.lib")
done
views+=("qm_tile qm_tile.v $top_dir/$top_stage.v")
views+=("qm_tile qm_tile.max.spef $top_dir/$top_stage.spef")
views+=("qm_tile qm_tile.min.spef $top_dir/$top_stage.spef")

# CHECK
missing=0
for entry in "${views[@]}"; do
  read -r level name source <<< "$entry"
  if [ ! -s "$source" ]; then
    echo "missing view of $level: $source" >&2
    missing=$((missing + 1))
  fi
done
for level in qm_port qm_central qm_tile; do
  if ! grep -q '::SIGNOFF_MODE' "constraints/$level.sdc"; then
    echo "constraints/$level.sdc does not take its mode from SIGNOFF_MODE" >&2
    missing=$((missing + 1))
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "$missing views missing, nothing collected" >&2
  exit 1
fi

# COPY
# Each mode's SDC is the level's constraints with the mode named ahead of them.
for entry in "${views[@]}"; do
  read -r level name source <<< "$entry"
  mkdir -p "$out/$level"
  cp "$source" "$out/$level/$name"
done
for level in qm_port qm_central qm_tile; do
  for mode in $modes; do
    { echo "set ::SIGNOFF_MODE $mode"; cat "constraints/$level.sdc"; } > "$out/$level/${level}_$mode.sdc"
  done
done
echo "collected ${#views[@]} views and the constraints of each mode in $out"
