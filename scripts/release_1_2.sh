#!/usr/bin/env bash
# builds the layout of release 1.2 from its commit: the base with spare cells, then the REVISION ECO on it
set -eu -o pipefail
cd "$(dirname "$0")/.."

commit=33369de022b0f636585759b496cc810599004c27
release=build/release_1_2
source_dir=$release/src
stamp=$release/layout.commit
outputs=$source_dir/build/flow/ruhr_det

# The commit is fixed, so sources with its stamp are never stale, and the release's make then only adds
# what is missing.
if [ "$(cat "$stamp" 2>/dev/null)" != "$commit" ]; then
    if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
        echo "release_1_2: commit $commit of release 1.2 is not in this repository" >&2
        echo "release_1_2: a shallow clone lacks it, so fetch the history first (git fetch --unshallow)" >&2
        exit 1
    fi
    rm -f "$stamp"
    rm -rf "$source_dir"
    mkdir -p "$source_dir"
    git archive "$commit" | tar -x -C "$source_dir"
fi

# The release is built by its own Makefile. MAKEFLAGS is dropped because it carries the variables
# given to a calling make (BUILD, for one), which would steer the release's build as well.
log=$release/layout.log
echo "building release 1.2 in $source_dir, log in $log"
if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$source_dir" place final eco-final >> "$log" 2>&1; then
    tail -n 20 "$log"
    echo "release_1_2: the layout of release 1.2 failed, see $log" >&2
    exit 1
fi

echo "$commit" > "$stamp"
echo "release 1.2 layout: $outputs/placed.def and final.def (base), $outputs/revision/final.def (ECO)"
