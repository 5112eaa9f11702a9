#!/bin/bash
# Rewrites a stamp file only when its content changes, so that the stamp's
# date is the date of the last change. The content is TEXT if given, else
# the sha256 of SOURCE.
# Usage: scripts/stamp.sh STAMP SOURCE [TEXT]
set -eu -o pipefail
stamp=$1
source=$2

mkdir -p "$(dirname "$stamp")"
if [ $# -ge 3 ]; then
  printf '%s\n' "$3" >"$stamp.new"
else
  sha256sum "$source" >"$stamp.new"
fi

# A new stamp takes its source's date, so a build made before stamps existed
# is judged by dates once instead of being rebuilt whole.
if [ ! -f "$stamp" ]; then
  touch -r "$source" "$stamp.new"
  mv "$stamp.new" "$stamp"
elif cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
