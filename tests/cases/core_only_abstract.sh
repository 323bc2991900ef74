#!/usr/bin/env bash
# A slice abstract whose obstructions stop at the core's east and west edges,
# as the tree stage's abstract of t06 did
# usage: core_only_abstract.sh ABSTRACT_IN ABSTRACT_OUT
set -euo pipefail
awk '
  /^  OBS/ { inside = 1 }
  inside && $1 == "RECT" { printf "     RECT  %.3f %.3f %.3f %.3f ;\n", $2 + 1.08, $3, $4 - 1.08, $5; next }
  /^  END/ { inside = 0 }
  { print }
' "$1" > "$2"
grep -q 'RECT  1.080 ' "$2"
