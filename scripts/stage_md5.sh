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

# SPEF and GDS carry the date they were written: the SPEF's *DATE line and
# the GDS's BGNLIB and BGNSTR records are left out of their sums.
content_md5() {
  case $1 in
    *.spef) grep -v '^\*DATE' "$1" | md5sum | cut -c1-12 ;;
    *.gds)
      python3 - "$1" <<'PYTHON'
import hashlib, struct, sys
data = open(sys.argv[1], "rb").read()
digest = hashlib.md5()
offset = 0
while offset < len(data):
    length = struct.unpack(">H", data[offset:offset + 2])[0]
    if length < 4:
        break
    record = data[offset:offset + length]
    if record[2:4] in (b"\x01\x02", b"\x05\x02"):
        record = record[:4]
    digest.update(record)
    offset += length
print(digest.hexdigest()[:12])
PYTHON
      ;;
    *) md5sum < "$1" | cut -c1-12 ;;
  esac
}

printf 'level\tstage\tmd5\n'
found=0
for level in rpb_slice rpb_top rev_b/rpb_slice; do
  dir=$build/$level
  [ -d "$dir" ] || continue
  while read -r file; do
    printf '%s\t%s\t%s\n' "$level" "${file#$dir/}" "$(content_md5 "$file")"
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
