#!/usr/bin/env bash
# Run a command, KLayout, with the kit's technology and PyCell library, in a temporary folder of its own
#
# While it loads, the kit's PyCell library writes each PyCell module to the temporary folder under a fixed name
# (MODULE_pre.py), imports it and removes it. Two runs that load the library at once in one folder can remove each
# other's file, and the one that loses starts without the library. Each run here gets a folder that no other run
# shares, removed at its end.

set -euo pipefail
: "${PDK_ROOT:?kit klayout: PDK_ROOT is not set}"
[ "$#" -gt 0 ] || { echo "kit klayout: no command given" >&2; exit 2; }

own=$(mktemp -d "${TMPDIR:-/tmp}/kit_klayout.XXXXXX")
trap 'rm -rf "$own"' EXIT
KLAYOUT_PATH="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout" PDK=ihp-sg13g2 TMPDIR="$own" "$@"
