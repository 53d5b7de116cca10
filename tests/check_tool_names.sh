#!/bin/bash
# Tool-name rule: the names of the EDA tools (tools/tool_names.txt) stand only in tools/. Searches
# every tracked and untracked, not ignored, file outside tools/ for each name, in any case, and
# prints each line found. Exit 0 only when the search ran and found nothing; a missing git or name
# list, an unparsed line of the list, a search error or a time-out fails.
set -u

REPO=$(cd "$(dirname "$0")/.." && pwd)
cd "$REPO" || exit 1
NAMES=tools/tool_names.txt

fail() {
    echo "ERROR: $1"
    echo "tool names: FAIL"
    exit 1
}

command -v git > /dev/null || fail "missing tool git"
git rev-parse --is-inside-work-tree > /dev/null 2>&1 || fail "$REPO is not a git worktree"
[ -f "$NAMES" ] || fail "missing file $NAMES"

# One name a line; '#' starts a comment line; blank lines are skipped
patterns=()
line_number=0
while IFS= read -r line || [ -n "$line" ]; do
    line_number=$((line_number + 1))
    case "$line" in
        ''|'#'*) continue ;;
    esac
    if ! printf '%s\n' "$line" | grep -q -E '^[A-Za-z0-9_.-]+$'; then
        fail "unparsed line $line_number of $NAMES: $line"
    fi
    patterns+=(-e "$line")
done < "$NAMES"
[ ${#patterns[@]} -gt 0 ] || fail "$NAMES names no tool"

# git grep exits 0 when it finds a line, 1 when it finds none, and above 1 on an error
timeout 300 git grep --untracked -F -i -n "${patterns[@]}" -- . ':!tools/'
status=$?
case $status in
    0) echo "tool names: FAIL (names of tools outside tools/, listed above)"; exit 1 ;;
    1) echo "tool names: PASS ($(( ${#patterns[@]} / 2 )) names, no file outside tools/ names one)"; exit 0 ;;
    124) fail "git grep timed out after 300 s" ;;
    *) fail "git grep exit $status" ;;
esac
