#!/usr/bin/env bash
# Shows that scripts/check_base_layers.py fails where it must: makes bad candidates from a reference GDS
# of sundog_ebc with KLayout (tests/base_layers/make_candidates.py) and runs the check on each.
#
# Usage: tests/base_layers/run_checks.sh [REFERENCE.gds [SCRATCH_DIR]]
#   REFERENCE.gds  default build/base/final.gds
#   SCRATCH_DIR    default build/base_layers_checks; holds the candidates (about 60 MB each) and reports
#
# Cases and the check's expected exit status (0 pass, 1 base layers differ, 2 input error):
#   self              the reference against itself                               0
#   a_moved           one standard cell moved by one placement site (0.48 um)    1
#   b_filler_removed  one filler cell removed                                    1
#   c_swapped         one cell swapped for another master of the same width      1
#   d_metal2          one shape added on Metal2 only; the report must list
#                     Metal2.drawing among the changed layers                     0
#   e_new_layer       a base layer (ThickGateOx) that the reference lacks         1
#   f_no_top          the top cell renamed                                        2
#   g_text, g_truncated  unreadable candidates                                    2
#   h_zero_shapes     two files with no shape below Metal1                        2
# A case whose exit status differs, or whose report lacks what it must show, is a MISS. Exit 0 only
# when there is no miss. The last line reads "checks: N passed, N failed".
set -u
cd "$(dirname "$0")/../.."
REF=${1:-build/base/final.gds}
WORK=${2:-build/base_layers_checks}
PY=${PYTHON_EXE:-python3}
THREADS=${THREADS:-4}

since() {  # seconds since the date +%s.%N in $1
    awk -v a="$1" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }'
}

if [ ! -f "$REF" ]; then
    echo "run_checks: no reference $REF"
    exit 2
fi
mkdir -p "$WORK/reports"
start=$(date +%s.%N)
echo "reference: $(realpath "$REF")"
echo "scratch:   $(realpath "$WORK")"
echo "host: $(nproc) cores, check with $THREADS threads; klayout $($PY -c 'import klayout; print(klayout.__version__)')"
t0=$(date +%s.%N)
$PY tests/base_layers/make_candidates.py "$REF" "$WORK" || { echo "run_checks: making the candidates failed"; exit 2; }
echo "candidates made in $(since "$t0") s"
echo

passed=0
failed=0
printf '%-17s %8s %5s %8s  %s\n' case expected got seconds result
while IFS=$'\t' read -r name ref cand expected text; do
    report=$WORK/reports/$name.txt
    log=$WORK/reports/$name.log
    t0=$(date +%s.%N)
    $PY scripts/check_base_layers.py "$ref" "$cand" --top sundog_ebc --report "$report" --threads "$THREADS" \
        > "$log" 2>&1
    got=$?
    seconds=$(since "$t0")
    miss=""
    [ "$got" = "$expected" ] || miss="exit $got, expected $expected"
    if [ -z "$miss" ] && [ ! -s "$report" ]; then miss="no report"; fi
    if [ -z "$miss" ]; then
        case $name in
            d_metal2)
                sed -n '/^Changed layers/,/^$/p' "$report" | grep -q '^  Metal2.drawing 10/0 ' \
                    || miss="Metal2.drawing not listed as changed" ;;
            self)
                grep -q '^Changed layers (Metal1 and above, not failing): none$' "$report" \
                    || miss="changed layers listed against itself" ;;
            e_new_layer)
                grep -q '^ThickGateOx.drawing 44/0 .*only in candidate' "$report" \
                    || miss="ThickGateOx not reported as only in the candidate" ;;
        esac
        if [ "$expected" = 1 ] && ! grep -q '^Differences on ' "$report"; then miss="no difference located"; fi
        if [ "$expected" = 0 ] && ! grep -q '^BASE LAYERS PASS$' "$report"; then miss="no PASS line"; fi
    fi
    if [ -z "$miss" ]; then
        passed=$((passed + 1))
        result="ok"
    else
        failed=$((failed + 1))
        result="MISS: $miss"
    fi
    printf '%-17s %8s %5s %8s  %s\n' "$name" "$expected" "$got" "$seconds" "$result"
    echo "    $text"
    grep -E '^BASE LAYERS' "$report" 2>/dev/null | cut -c1-300 | sed 's/^/    /'
    sed -n '/^Changed layers/,/^$/p' "$report" 2>/dev/null | sed '/^$/d; s/^/    /'
    grep -E '^time: ' "$report" 2>/dev/null | sed 's/^/    /'
done < "$WORK/cases.txt"

echo
echo "total $(since "$start") s"
echo "checks: $passed passed, $failed failed"
[ "$failed" = 0 ]
