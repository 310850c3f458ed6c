#!/bin/sh
# Patched copy of the project for a later stepping
set -eu
cd "$(dirname "$0")/.."

# Check the arguments
if [ $# -ne 2 ]; then
    echo "usage: eco/make_copy.sh STEPPING DEST (for example: eco/make_copy.sh d build/d/src)"
    exit 2
fi
dest=$2

# Each stepping carries the patches of the steppings before it
case $1 in
    c) steppings="c" ;;
    d) steppings="c d" ;;
    *) echo "make_copy: FAIL no stepping $1 (c or d)"; exit 1 ;;
esac
patch_files=
for stepping in $steppings; do
    folder=eco/${stepping}_stepping
    if [ ! -d "$folder" ] || [ -z "$(ls "$folder"/*.patch 2>/dev/null)" ]; then
        echo "make_copy: FAIL no patches in $folder"
        exit 1
    fi
    patch_files="$patch_files $(ls "$folder"/*.patch)"
done

# Keep the copy while its sources and patches are unchanged
# The hash covers every tracked file of the working tree but the run
# records, and the patches, so an uncommitted change to the release sources
# also makes a new copy, while a sign-off that records its figures does not.
hash=$( { git ls-files -z -- . ':!runs' | xargs -0 sha256sum; sha256sum $patch_files; } | sha256sum | cut -d' ' -f1)
if [ -f "$dest/.copy_stamp" ] && [ "$(cat "$dest/.copy_stamp")" = "$hash" ]; then
    echo "make_copy: $dest is up to date"
    exit 0
fi

# Copy the tracked files
rm -rf "$dest"
mkdir -p "$dest"
git ls-files -z | grep -z -v '^eco/' | xargs -0 cp --parents -t "$dest"
echo "make_copy: copied $(git ls-files | grep -c -v '^eco/') files to $dest"

# Apply the stepping's patches in order
for patch_file in $patch_files; do
    if ! patch -p1 -s -N -d "$dest" --no-backup-if-mismatch -r - < "$patch_file"; then
        echo "make_copy: FAIL $patch_file does not apply"
        exit 1
    fi
    echo "make_copy: applied $patch_file"
done
echo "$hash" > "$dest/.copy_stamp"
