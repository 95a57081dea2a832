#!/usr/bin/env bash
# Write a content hash of the given files to STAMP, touching it only when the hash changes.
# Make rules depend on the stamp, so a stage is redone when its inputs' content changes,
# not when their dates do.
set -euo pipefail

stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
sum=$(for file in "$@"; do
  printf '%s  ' "$file"
  sha256sum < "$file" | cut -d' ' -f1
done | sha256sum | cut -d' ' -f1)

if [[ ! -f $stamp ]] || [[ $(cat "$stamp") != "$sum" ]]; then
  echo "$sum" > "$stamp"
fi
