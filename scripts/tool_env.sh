#!/bin/bash
# ============================================================================
# tool_env.sh
# Runs one tool step under the flow's own fixed environment
# ============================================================================

# scripts/tool_env.sh COMMAND [ARGUMENTS...]
#
# The tools' results depend on their whole process environment, not only
# on the variables that they read: from one scan database, the top's tree
# stage gave one of two databases by the environment alone (run 032: the
# same environment with and without LANG, which no step of the stage
# reads, gave different ones; run 030: a trial from an interactive shell
# and a release run under env -i). So every tool step of make runs here,
# in an environment built from nothing: the settings below, fixed, and
# the flow's own variables (the names in the case list), which make sets
# on each step's command line. Every other variable of the caller is
# dropped. A trial from a developer's shell and the release run then give
# their tools the same environment.

set -euo pipefail

if [ $# -eq 0 ]; then
  echo "tool_env.sh: no command given" >&2
  exit 2
fi

# The flow's own variables, in the order of their names
keep=()
while read -r name; do
  case $name in
    ABSTRACT_*|BRANCH_*|CELL_*|CHECK_*|CHECKS_*|FLAT_*|HOLD_*|LEVEL_*|PICTURE*|SPARE_*|STA_*|STAGE_*|VIEWS_*|GDS_ALLOW_EMPTY|QT_QPA_PLATFORM|CI)
      keep+=("$name=${!name}")
      ;;
  esac
done < <(compgen -e | LC_ALL=C sort)

# Installed paths that the flow needs, as the caller or the Makefile set them
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python_exe=${PYTHON_EXE:-python3}
pdk_root=${PDK_ROOT:-/opt/pdk}

home=/tmp/imber-rpb-tool-home
mkdir -p "$home"

exec env -i \
  HOME="$home" \
  LANG=C.UTF-8 \
  LC_ALL=C.UTF-8 \
  TZ=UTC \
  TMPDIR=/tmp \
  PATH=/usr/local/bin:/usr/bin:/bin \
  FLOW_HOME="$flow_home" \
  FLOW_LIB=flow/lib \
  PYTHON_EXE="$python_exe" \
  YOSYS_MAX_THREADS=1 \
  PDK_ROOT="$pdk_root" \
  "${keep[@]}" \
  "$@"
