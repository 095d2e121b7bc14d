#!/bin/bash
# Release 1.2 input digests
set -euo pipefail
export LC_ALL=C

# Files that release 1.2's build reads for its layouts and sign-off, as paths from the project's root
export HELD='^(rtl/[^/]+|tb/.+|eco/rev12/[^/]+|constraints/[^/]+\.sdc|flow/lib/[^/]+|flow/(tile|cluster)/[^/]+\.tcl|designs/(tile|cluster)(_eco)?\.json|signoff/(tile|cluster)(_rev12|\.limits)?\.toml|tools/(synth\.tcl|gate_sim\.sh|hooks/[^/]+|equiv/[^/]+)|scripts/[^/]+|tests/(scan_shift|divider_phase|reset_x)/[^/]+|tests/cases/.+)$'
export SETTINGS='^flow/(tile|cluster)/settings\.mk$'
# Make files may gain targets, and the digest list does not hold itself
export LOOSE='\.mk$|^eco/rev12/inputs\.sha256$|^tools/rev12_inputs\.sha256$'
# The build reads these folders whole, so a file added to them changes it too
export CLOSED='^(rtl/[^/]+|tb/.+|constraints/[^/]+\.sdc)$'

held_paths() {
    awk '$0 ~ ENVIRON["SETTINGS"] || ($0 ~ ENVIRON["HELD"] && $0 !~ ENVIRON["LOOSE"])'
}

fail() {
    echo "inputs: FAIL, $*"
    exit 1
}

# Record the digests of the held files of a commit, taken from the commit itself; the files under tools/ go to a list
# of their own there, and the rest to the other
record() {
    local commit list paths count
    commit=$(git rev-parse --short=7 --verify "$1^{commit}") || fail "no commit $1"
    list=$2
    case $3 in
        tools) paths=$(git ls-tree -r --name-only "$commit" | held_paths | grep '^tools/' || true) ;;
        other) paths=$(git ls-tree -r --name-only "$commit" | held_paths | grep -v '^tools/' || true) ;;
        *) fail "record takes tools or other, not $3" ;;
    esac
    [ -n "$paths" ] || fail "no held files in $commit"
    count=$(echo "$paths" | wc -l)
    echo "inputs: recording $count files of $commit"

    # Extract the files of the commit into a scratch folder
    scratch=$(mktemp -d)
    trap 'rm -rf "$scratch"' EXIT
    echo "$paths" | GIT_LITERAL_PATHSPECS=1 xargs -d '\n' git archive --format=tar "$commit" | tar -x -C "$scratch"

    # Hash them there
    {
        echo "# Inputs of release 1.2 at commit $commit, written by make inputs-digest (scripts/input_digests.sh)"
        (cd "$scratch" && echo "$paths" | xargs -d '\n' sha256sum --)
    } > "$list.new"
    [ "$(grep -vc '^#' "$list.new")" -eq "$count" ] || fail "not every file of $commit was hashed"
    mv "$list.new" "$list"
    echo "inputs: wrote $list"
}

# Compare the files under a root folder with the recorded digests of every list
check() {
    local root=$1 list commit count=0 differ=0 line digest path
    shift
    listed=$(mktemp)
    trap 'rm -f "$listed"' EXIT
    for list in "$@"; do
    [ -s "$list" ] || fail "no digest list $list"
    commit=$(sed -n '1s/.* at commit \([0-9a-f]*\),.*/\1/p' "$list")
    [ -n "$commit" ] || fail "$list does not name its commit on its first line"
    echo "inputs: files under $root against $list, from $commit"

    # Check each recorded file
    while IFS= read -r line; do
        case $line in '#'*) continue ;; esac
        [[ $line =~ ^([0-9a-f]{64})\ \ (.+)$ ]] || fail "unparsed line in $list: $line"
        digest=${BASH_REMATCH[1]}
        path=${BASH_REMATCH[2]}
        echo "$path" >> "$listed"
        count=$((count + 1))
        if [ ! -f "$root/$path" ]; then
            echo "inputs: missing $path"
            differ=$((differ + 1))
        elif [ "$(sha256sum < "$root/$path" | cut -d ' ' -f 1)" != "$digest" ]; then
            echo "inputs: changed $path"
            differ=$((differ + 1))
        fi
    done < "$list"
    done
    [ "$count" -gt 0 ] || fail "no digests in $*"

    # Look for files added to the folders that the build reads whole
    while IFS= read -r path; do
        echo "inputs: added $path"
        differ=$((differ + 1))
    done < <(cd "$root" && find rtl tb constraints ! -type d 2>/dev/null | grep -E "$CLOSED" | sort \
        | comm -23 - <(sort "$listed"))

    [ "$differ" -eq 0 ] || fail "$differ files differ from the $count held at $commit, as named above"
    echo "inputs: PASS, the $count files held at $commit are unchanged"
}

case ${1:-} in
    record) [ $# -eq 4 ] || fail "usage: $0 record COMMIT LIST tools|other"; record "$2" "$3" "$4" ;;
    check) [ $# -ge 3 ] || fail "usage: $0 check ROOT LIST..."; shift; check "$@" ;;
    *) fail "usage: $0 record COMMIT LIST tools|other | check ROOT LIST..." ;;
esac
