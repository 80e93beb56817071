#!/bin/bash
# ============================================================================
# stamp.sh : content key of a stage's inputs
# ============================================================================
# Usage: stamp.sh KEY_FILE INPUT...
# Writes the SHA-256 of the inputs' names and contents to KEY_FILE, and
# touches KEY_FILE only when that key changed, so make redoes a stage only
# when the content of one of its inputs changed.
set -euo pipefail

key_file=$1
shift

mkdir -p "$(dirname "$key_file")"
new_key=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)

if [ -f "$key_file" ] && [ "$(cat "$key_file")" = "$new_key" ]; then
  exit 0
fi
echo "$new_key" > "$key_file"
