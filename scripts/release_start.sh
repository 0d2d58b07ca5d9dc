#!/usr/bin/env bash
# places release 1.0 again from its commit, as the start of the sign-off's frozen check
set -eu -o pipefail
cd "$(dirname "$0")/.."

commit=1363d67196ca837419c2761ab3f2d1445273ea73
release=build/release_1_0
source_dir=$release/src
start=$release/start.def
stamp=$release/start.commit

# the commit is fixed, so a start with its stamp is never stale
if [ -f "$start" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$commit" ]; then
    echo "release 1.0 start is up to date: $start"
    exit 0
fi

if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
    echo "release_start: commit $commit of release 1.0 is not in this repository" >&2
    echo "release_start: a shallow clone lacks it, so fetch the history first (git fetch --unshallow)" >&2
    exit 1
fi

# sources of the release
rm -f "$start" "$stamp"
rm -rf "$source_dir"
mkdir -p "$source_dir"
git archive "$commit" | tar -x -C "$source_dir"

# The release is built by its own Makefile. MAKEFLAGS is dropped because it carries the variables
# given to a calling make (BUILD, for one), which would steer the release's build as well.
log=$release/place.log
echo "placing release 1.0 in $source_dir, log in $log"
if ! env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C "$source_dir" place > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "release_start: placement of release 1.0 failed, see $log" >&2
    exit 1
fi

cp "$source_dir/build/flow/ruhr_det/placed.def" "$start"
echo "$commit" > "$stamp"
echo "release 1.0 start written: $start"
