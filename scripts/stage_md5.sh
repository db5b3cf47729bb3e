#!/bin/bash
# ============================================================================
# stage_md5.sh
# MD5 of every stage result of both levels
# ============================================================================

# scripts/stage_md5.sh [BUILD] > table.tsv
#
# Two builds of one commit are compared stage by stage with diff on two
# such tables. A build without any stage result fails.

set -euo pipefail
build=${1:-build}

printf 'level\tstage\tmd5\n'
found=0
for level in rpb_slice rpb_top rev_b/rpb_slice; do
  dir=$build/$level
  [ -d "$dir" ] || continue
  while read -r file; do
    printf '%s\t%s\t%s\n' "$level" "${file#$dir/}" "$(md5sum < "$file" | cut -c1-12)"
    found=$((found + 1))
  done < <(find "$dir" -maxdepth 2 -type f \
             \( -name '[0-9]_*.odb' -o -name '[0-9]_*.v' -o -name '[0-9]_*.spef' \
                -o -name '[0-9]_*.gds' -o -name '[0-9]_*.def' -o -path '*/views/*.lib' \
                -o -path '*/views/*.lef' -o -path '*/abstract/*.lib' -o -path '*/abstract/*.lef' \) \
             | LC_ALL=C sort)
done

if [ "$found" -eq 0 ]; then
  echo "stage_md5.sh: no stage result under $build" >&2
  exit 1
fi
