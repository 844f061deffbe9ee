#!/bin/bash
# Stage stamps of the four-bank revisions against those of a release build.
#   release_stamps.sh write BUILD_ROOT LIST   list the stamps of BUILD_ROOT/dge and BUILD_ROOT/dge_trim
#   release_stamps.sh compare LIST            compute this checkout's stamps and compare them with LIST
set -euo pipefail

levels="base:dge trim:dge_trim"
stages="synth floorplan global place tree cts grt route eco finish"

list_stamps() {
    local root=$1
    for pair in $levels; do
        local level=${pair#*:}
        for stage in $stages; do
            [ -f "$root/$level/stamps/$stage" ] || { echo "missing stamp $root/$level/stamps/$stage" >&2; exit 1; }
            echo "$level $stage $(cat "$root/$level/stamps/$stage")"
        done
    done
}

case ${1:-} in
write)
    { echo "# stage stamps, written by scripts/release_stamps.sh write from the build of the release run"
      list_stamps "$2"; } > "$3"
    ;;
compare)
    list=$2
    [ -f "$list" ] || { echo "FAIL  no stamp list $list"; exit 1; }
    scratch=$(mktemp -d)
    trap 'rm -rf "$scratch"' EXIT
    for pair in $levels; do
        revision=${pair%%:*}
        level=${pair#*:}
        make -s -n REVISION=$revision BUILD="$scratch/$level" synth > /dev/null
    done
    current=$(list_stamps "$scratch")
    status=0
    count=0
    while read -r level stage hash; do
        case $level in "#"*|"") continue ;; esac
        count=$((count + 1))
        now=$(awk -v l="$level" -v s="$stage" '$1 == l && $2 == s {print $3}' <<< "$current")
        if [ "$now" = "$hash" ]; then
            echo "SAME  $level $stage"
        else
            echo "FAIL  $level $stage: ${now:-no stamp} against the release's $hash"
            status=1
        fi
    done < "$list"
    [ "$count" -eq 20 ] || { echo "FAIL  $list holds $count stamps, not 20"; status=1; }
    [ $status -eq 0 ] && echo "STAMPS SAME: $count stage stamps equal the release's" || echo "STAMPS DIFFER"
    exit $status
    ;;
*)
    echo "usage: $0 write BUILD_ROOT LIST | compare LIST" >&2
    exit 2
    ;;
esac
