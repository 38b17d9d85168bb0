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
mkdir -p "$out"
rsync -r --checksum --delete --exclude applied "$work"/ "$out"/
touch "$out"/applied
