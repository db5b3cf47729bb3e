#!/usr/bin/env bash
# ============================================================================
# tool_stamp.sh
# Tool builds and kit content for the stage stamps
# ============================================================================

# A tool's version line does not change with every build of it, so each
# executable is hashed as well. A wrapper script is followed to the
# program that it starts.
set -euo pipefail

for tool in yosys yosys-abc openroad sta klayout; do
  path=$(command -v "$tool") || { echo "tool_stamp: $tool not found" >&2; exit 1; }
  if [ "$(head -c 2 "$path")" = "#!" ]; then
    target=$(grep -oE '/[^ "]+\.bin' "$path" | head -1 || true)
    [ -n "$target" ] && path=$target
  fi
  echo "$tool $(sha256sum "$(readlink -f "$path")" | cut -c1-16)"
done
yosys -V
echo "openroad $(openroad -version)"

# Every file of the kit that a stage reads lies under the platform folder
kit=${FLOW_HOME:?}/platforms/asap7
[ -d "$kit" ] || { echo "tool_stamp: no kit at $kit" >&2; exit 1; }
echo "kit $( (cd "$kit" && find . -type f | LC_ALL=C sort | xargs sha256sum) | sha256sum | cut -c1-16)"
