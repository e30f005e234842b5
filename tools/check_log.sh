#!/bin/bash
# Usage: tools/check_log.sh LOG
# Fails a layout stage whose constraints named an object that does not exist
# (STA-0363 to STA-0369), or whose exception lost all its objects (STA-0473).
set -euo pipefail
if grep -E '\[WARNING STA-036[3-9]\]|\[WARNING STA-0473\]' "$1"; then
  echo "$1: a constraint matches nothing" >&2
  exit 1
fi
