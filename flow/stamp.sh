#!/bin/bash
# Usage: flow/stamp.sh STAMP INPUT...
# Rewrites STAMP only when the content of the inputs changes, so that make
# reruns a stage for a real change and not for a new date. An input that is
# not a file (a setting or a tool version) counts as its own text.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for input in "$@"; do
  if [ -f "$input" ]; then
    printf '%s %s\n' "$(sha256sum < "$input" | cut -c1-64)" "$input"
  else
    printf 'setting %s\n' "$input"
  fi
done)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  printf '%s\n' "$new" > "$stamp"
fi
