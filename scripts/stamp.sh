#!/bin/bash
# Writes a stage's input stamp only when the inputs' content has changed,
# so make redoes a stage on content, not on file dates.
set -euo pipefail

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$(for file in "$@"; do echo "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
