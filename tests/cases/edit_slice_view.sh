#!/usr/bin/env bash
# Bad input for check-slice-views: the first delay table value of a Liberty
# view is changed in its first digit
set -euo pipefail
python3 - "$1" <<'PY'
import re, sys
path = sys.argv[1]
lines = open(path).read().split("\n")
for index, line in enumerate(lines):
    match = re.search(r'values\s*\(\s*"\s*(\d)', line)
    if match:
        digit = str((int(match.group(1)) + 1) % 10)
        lines[index] = line[:match.start(1)] + digit + line[match.end(1):]
        break
else:
    sys.exit(f"{path}: no values table")
open(path, "w").write("\n".join(lines))
PY
