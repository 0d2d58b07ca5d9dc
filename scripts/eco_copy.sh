#!/usr/bin/env bash
# copies the tracked tree to build/eco/src and applies the REVISION patch of release 1.2 there
set -eu -o pipefail
cd "$(dirname "$0")/.."

patch_file=eco/revision.patch
copy=build/eco/src
stamp=build/eco/src.digest

if [ ! -f "$patch_file" ]; then
    echo "eco_copy: $patch_file is missing" >&2
    exit 1
fi

# tracked files as they are in the working tree
files=()
while IFS= read -r -d '' file; do
    if [ -e "$file" ] || [ -L "$file" ]; then
        files+=("$file")
    fi
done < <(git ls-files -z)
if [ ${#files[@]} -eq 0 ]; then
    echo "eco_copy: git lists no tracked files here" >&2
    exit 1
fi

# The stamp is a digest of the contents, because a clone or checkout gives every file a new date.
digest=$({ printf '%s\0' "${files[@]}" | xargs -0 sha256sum; sha256sum "$patch_file" scripts/eco_copy.sh; } \
    | sha256sum | cut -d ' ' -f 1)
if [ -d "$copy" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$digest" ]; then
    echo "eco copy is up to date: $copy"
    exit 0
fi

# The tree is copied and patched in a staging folder, and only files whose content differs are then
# written into the copy, so that the copy's own make keeps what it built from unchanged files.
rm -f "$stamp"
staging=build/eco/staging
rm -rf "$staging"
mkdir -p "$staging" "$copy"
printf '%s\0' "${files[@]}" | tar --null -T - -cf - | tar -xf - -C "$staging"

# Hunks must apply without fuzz, because a hunk placed on shifted lines can change the wrong statement.
# A copy that took the patch only in part is removed, so that no target can run on it.
log=build/eco/patch.log
if ! patch -d "$staging" -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -i "$PWD/$patch_file" > "$log" 2>&1; then
    cat "$log" >&2
    rm -rf "$copy" "$staging"
    echo "eco_copy: FAILED, $patch_file does not apply to this tree" >&2
    exit 1
fi
cat "$log"
rsync -rlc --delete "$staging/" "$copy/"
rm -rf "$staging"

echo "$digest" > "$stamp"
echo "eco copy written: $copy (${#files[@]} files)"
