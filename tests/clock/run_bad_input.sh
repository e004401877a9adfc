#!/usr/bin/env bash
#==============================================================================
# run_bad_input.sh : clock check must fail on bad limits and wires
#==============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
make=${MAKE:-make}
layout=${CLOCK_DEF:-build/pd/final.def}
[ -f "$layout" ] || layout=build/pd/7_cts.def
scratch=build/checks/clock_bad_input
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

# expect_failure NAME DEF PATTERN.. : clock-check must exit 1 and print every PATTERN
expect_failure() {
    local name=$1 def=$2
    shift 2
    env "${limits[@]}" $make --no-print-directory clock-check CLOCK_DEF="$def" \
        CLOCK_DIR="$scratch/$name" > "$scratch/$name.log" 2>&1
    local status=$?
    sed "s/^/$name: /" "$scratch/$name.log" | grep -E ': (PASS|FAIL|clock check)' | head -16
    local missing=()
    for pattern in "$@"; do
        grep -q -E -- "$pattern" "$scratch/$name/check.log" || missing+=("$pattern")
    done
    if [ "$status" -ne 0 ] && [ "${#missing[@]}" -eq 0 ]; then
        echo "$name: failed as it must"
        passed=$((passed + 1))
    else
        echo "$name: exit $status; not found: ${missing[*]:-none}"
        failed=$((failed + 1))
    fi
}

if [ ! -f "$layout" ]; then
    echo "no layout with a clock tree ($layout)"
    echo "0 passed, 1 failed"
    exit 1
fi

# Limits below any tree: 0.1 ns of insertion delay, no skew at all, and
# 0.05 ns of transition
limits=(CLOCK_INSERTION_LIMIT_NS=0.1 CLOCK_SKEW_LIMIT_NS=0.0 CLOCK_TRANSITION_LIMIT_NS=0.05)
expect_failure wrong_limits "$layout" '^FAIL insertion delay clk ' '^FAIL skew clk ' \
    '^FAIL insertion delay pclk ' '^FAIL skew pclk ' '^FAIL clock transition '

# Of the trunk nets that keep the rule on the layout as built, the one with
# the most met3 and met4 wiring loses its rule, so that its wires fall to
# the default width
limits=()
env $make --no-print-directory clock-check CLOCK_DEF="$layout" CLOCK_DIR="$scratch/as_built" \
    > "$scratch/as_built.log" 2>&1
sed -n 's/^  \([^ ]*\): .*/\1/p' "$scratch/as_built/check.log" | sed 's/\\//g' > "$scratch/faulty_nets.txt"
net=$(awk 'FNR == NR { faulty[$1] = 1; next }
           /^NETS / { nets = 1 } /^END NETS/ { nets = 0 }
           nets && /^    - / { name = $2; rule = /NONDEFAULTRULE/; plain = name; gsub(/\\/, "", plain) }
           nets && rule && !(plain in faulty) && / (ROUTED|NEW) met[34] \(/ && !/TAPER/ { count[name]++ }
           END { for (n in count) if (count[n] > best) { best = count[n]; found = n } print found }' \
           "$scratch/faulty_nets.txt" "$layout")
routed=yes
if [ -z "$net" ]; then
    # No routed trunk net: the first net with a rule loses it
    routed=no
    net=$(awk '/^NETS / { nets = 1 } nets && /^    - / && /NONDEFAULTRULE/ { print $2; exit }' "$layout")
fi
if [ -z "$net" ]; then
    echo "narrowed_wire: no trunk net with a rule in $layout"
    failed=$((failed + 1))
else
    awk -v net="$net" '/^    - / { current = $2 }
                       current == net { sub(/ \+ NONDEFAULTRULE [^ ]+/, "") } { print }' "$layout" > "$scratch/narrowed.def"
    pattern=$(printf '%s' "$net" | sed 's/[][\\.$*^]/\\&/g')
    if [ "$routed" = yes ]; then
        expect_failure narrowed_wire "$scratch/narrowed.def" '^FAIL trunk rule assigned ' '^FAIL trunk wiring ' \
            "^  $pattern: no non-default rule" "^  $pattern: .* [1-9][0-9.]* um below the rule's width"
    else
        expect_failure narrowed_wire "$scratch/narrowed.def" '^FAIL trunk rule assigned ' \
            "^  $pattern: no non-default rule"
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
