#!/bin/bash
# Usage: copy_patched.sh SUM FROM DEST PATCH...
# Copies rtl, tb and model from FROM into DEST and applies the patches, then marks DEST with the
# inputs' sum. Makes that run side by side share these copies, so the work is done under a lock
# and only when DEST does not already carry that sum.
set -e
sum=$1 from=$2 dest=$3
shift 3
mkdir -p "$dest"
exec 9> "$dest/.lock"
flock 9
if cmp -s "$sum" "$dest/applied"; then
	exit 0
fi
rm -rf "$dest/rtl" "$dest/tb" "$dest/model" "$dest/applied"
cp -r "$from/rtl" "$from/tb" "$from/model" "$dest/"
for patch in "$@"; do
	patch -p1 --no-backup-if-mismatch -d "$dest" < "$patch"
done
cp "$sum" "$dest/applied"
