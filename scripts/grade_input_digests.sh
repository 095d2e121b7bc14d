#!/bin/bash
# Input digests of a build beside release 1.2: the 1 GHz grade, or the build that the caller names by BUILD_NAME,
# HELD, CLOSED and FOLDERS
set -euo pipefail
export LC_ALL=C

# Files that only the build and its checks read, as paths from the project's root
export HELD=${HELD:-'^(flow/1ghz/(settings\.mk|trim\.tcl|cluster_eco\.tcl|cluster/.+)|constraints/1ghz/.+|designs/[^/]+_1ghz\.json|signoff/[^/]+_1ghz(\.limits)?\.toml|scripts/(path_classes\.tcl|tile_budget\.tcl|vt_table\.py|def_pins\.py)|tests/waited/waited_tb\.sv|tests/cases/waited/clear_wins\.sed)$'}

# The build reads these folders whole, so a file added to them changes it
export CLOSED=${CLOSED:-'^(constraints/1ghz|flow/1ghz/cluster)/.+$'}
FOLDERS=${FOLDERS:-'flow/1ghz constraints/1ghz designs signoff scripts tests/waited tests/cases/waited'}
BUILD_NAME=${BUILD_NAME:-the 1 GHz grade}

fail() {
    echo "grade inputs: FAIL, $*"
    exit 1
}

# Record the digests of the held files of a commit, taken from the commit itself
record() {
    local commit=$1 list=$2 paths count
    commit=$(git rev-parse --short=7 --verify "$commit^{commit}") || fail "no commit $1"
    paths=$(git ls-tree -r --name-only "$commit" | grep -E "$HELD" || true)
    [ -n "$paths" ] || fail "no held files in $commit"
    count=$(echo "$paths" | wc -l)
    echo "grade inputs: recording $count files of $commit"

    # Extract the files of the commit into a scratch folder
    scratch=$(mktemp -d)
    trap 'rm -rf "$scratch"' EXIT
    echo "$paths" | GIT_LITERAL_PATHSPECS=1 xargs -d '\n' git archive --format=tar "$commit" | tar -x -C "$scratch"

    # Hash them there
    {
        echo "# Inputs of $BUILD_NAME at commit $commit, written by make ${DIGEST_TARGET:-grade-inputs-digest} (scripts/grade_input_digests.sh)"
        (cd "$scratch" && echo "$paths" | xargs -d '\n' sha256sum --)
    } > "$list.new"
    [ "$(grep -vc '^#' "$list.new")" -eq "$count" ] || fail "not every file of $commit was hashed"
    mv "$list.new" "$list"
    echo "grade inputs: wrote $list"
}

# Compare the files under a root folder with the recorded digests
check() {
    local root=$1 list=$2 commit count=0 differ=0 line digest path folders=()
    [ -d "$root" ] || fail "no folder $root"
    [ -s "$list" ] || fail "no digest list $list"
    commit=$(sed -n '1s/.* at commit \([0-9a-f]*\),.*/\1/p' "$list")
    [ -n "$commit" ] || fail "$list does not name its commit on its first line"
    echo "grade inputs: files under $root against $list, from $commit"
    listed=$(mktemp)
    trap 'rm -f "$listed"' EXIT

    # Check each recorded file
    while IFS= read -r line; do
        case $line in '#'*) continue ;; esac
        [[ $line =~ ^([0-9a-f]{64})\ \ (.+)$ ]] || fail "unparsed line in $list: $line"
        digest=${BASH_REMATCH[1]}
        path=${BASH_REMATCH[2]}
        echo "$path" >> "$listed"
        count=$((count + 1))
        if [ ! -f "$root/$path" ]; then
            echo "grade inputs: missing $path"
            differ=$((differ + 1))
        elif [ "$(sha256sum < "$root/$path" | cut -d ' ' -f 1)" != "$digest" ]; then
            echo "grade inputs: changed $path"
            differ=$((differ + 1))
        fi
    done < "$list"
    [ "$count" -gt 0 ] || fail "no digests in $list"

    # Look for files added to the closed folders, or under a name that the grade would hold
    for path in $FOLDERS; do
        [ -d "$root/$path" ] && folders+=("$path")
    done
    [ ${#folders[@]} -gt 0 ] || fail "none of $FOLDERS under $root"
    while IFS= read -r path; do
        echo "grade inputs: added $path"
        differ=$((differ + 1))
    done < <(cd "$root" && find "${folders[@]}" ! -type d | grep -E "$CLOSED|$HELD" | sort | comm -23 - <(sort "$listed"))

    [ "$differ" -eq 0 ] || fail "$differ files differ from the $count held at $commit, as named above"
    echo "grade inputs: PASS, the $count files held at $commit are unchanged"
}

case ${1:-} in
    record) [ $# -eq 3 ] || fail "usage: $0 record COMMIT LIST"; record "$2" "$3" ;;
    check) [ $# -eq 3 ] || fail "usage: $0 check ROOT LIST"; check "$2" "$3" ;;
    *) fail "usage: $0 record COMMIT LIST | check ROOT LIST" ;;
esac
