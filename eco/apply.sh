#!/bin/bash
# Copies the released rtl/, tb/ and model/ into a folder and applies a stepping's patches to the copy.
# Files whose content is unchanged keep their dates, so that stages stamped by content are not redone.
# usage: eco/apply.sh OUT_DIR PATCH...
set -euo pipefail
out=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r rtl tb model "$work"/
for patch_file in "$@"; do
  if ! patch -d "$work" -p1 --forward --batch --no-backup-if-mismatch --reject-file=- -s < "$patch_file"; then
    echo "eco: $patch_file does not apply to the released sources" >&2
    exit 1
  fi
done

# copy what changed, and drop what the copy no longer holds
mkdir -p "$out"
(cd "$work" && find . -type f) | while read -r file; do
  if ! cmp -s "$work/$file" "$out/$file"; then
    mkdir -p "$(dirname "$out/$file")"
    cp "$work/$file" "$out/$file"
  fi
done
(cd "$out" && find . -type f ! -name applied) | while read -r file; do
  [ -e "$work/$file" ] || rm "$out/$file"
done
touch "$out"/applied
