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
top_views=${TOP_VIEWS_DIR:-$top_dir/views}

# SOURCES
# level, view name, source path
# Every corner's SPEF is the level's one extraction, because the kit has one set of rules.
declare -a views=()
for level in qm_port qm_central; do
  results=$build/$level/results/asap7/$level/base
  views+=("$level $level.gds $results/6_final.gds")
  views+=("$level $level.lef $build/$level/views/$level.lef")
  views+=("$level $level.v $results/6_final.v")
  for corner in SS TT FF; do
    views+=("$level ${level}_$corner.lib $build/$level/views/${level}_$corner.lib")
    views+=("$level ${level}_$corner.spef $results/6_final.spef")
  done
done
views+=("qm_tile qm_tile.gds $top_dir/$top_stage.gds")
views+=("qm_tile qm_tile.lef $top_views/qm_tile.lef")
views+=("qm_tile qm_tile.v $top_dir/$top_stage.v")
for corner in SS TT FF; do
  views+=("qm_tile qm_tile_$corner.lib $top_views/qm_tile_$corner.lib")
  views+=("qm_tile qm_tile_$corner.spef $top_dir/$top_stage.spef")
done

# CHECK
missing=0
for entry in "${views[@]}"; do
  read -r level name source <<< "$entry"
  if [ ! -s "$source" ]; then
    echo "missing view of $level: $source" >&2
    missing=$((missing + 1))
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "$missing views missing, nothing collected" >&2
  exit 1
fi

# COPY
for entry in "${views[@]}"; do
  read -r level name source <<< "$entry"
  mkdir -p "$out/$level"
  cp "$source" "$out/$level/$name"
done
echo "collected ${#views[@]} views in $out"
