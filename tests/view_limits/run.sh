#!/usr/bin/env bash
# scripts/view_limits.py on small views: the limit written into every input
# pin and bus of a good view, and a stop on each bad one.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${1:-$(mktemp -d)}
mkdir -p "$work"
cases=tests/cases
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
passed=0
failed=0

# check NAME STATUS MESSAGE KIT VIEW: the script's status and the line it prints.
check() {
    local name=$1 want_status=$2 want_line=$3 kit_file=$4 view=$5 status=0 line
    cp "$view" "$work/$name.lib"
    python3 scripts/view_limits.py "$kit_file" "$work/$name.lib" > "$work/$name.log" 2>&1 || status=$?
    line=$(grep '^view_limits: ' "$work/$name.log" || true)
    if [ "$status" -eq "$want_status" ] && [[ "$line" == $want_line ]]; then
        passed=$((passed + 1))
        echo "  $name: status $status, $line"
    else
        failed=$((failed + 1))
        echo "  $name: status $status, '$line'; expected status $want_status, '$want_line'"
    fi
    if [ "$want_status" -ne 0 ] && ! cmp -s "$view" "$work/$name.lib"; then
        failed=$((failed + 1))
        echo "  $name: the view was changed although the script stopped"
    fi
}

check good 0 "view_limits: max_transition 320 on 4 input pins and buses of $work/good.lib" "$kit" $cases/view_limits_good.lib
# Every input pin and the bus carry the limit, and no output does.
limited=$(grep -c 'max_transition : 320;' "$work/good.lib" || true)
output_limited=$(awk '/pin\("result"\)/,/}/' "$work/good.lib" | grep -c max_transition || true)
if [ "$limited" -eq 4 ] && [ "$output_limited" -eq 0 ]; then
    passed=$((passed + 1))
    echo "  good: 4 limits written, none on the output"
else
    failed=$((failed + 1))
    echo "  good: $limited limits written and $output_limited on the output; expected 4 and 0"
fi
check again 1 "view_limits: $work/again.lib already has a max_transition" "$kit" "$work/good.lib"
check limited 1 "view_limits: $work/limited.lib already has a max_transition" "$kit" $cases/view_limits_limited.lib
check noinput 1 "view_limits: $work/noinput.lib has no input pin" "$kit" $cases/view_limits_noinput.lib
check unit 1 "view_limits: time_unit differs between $kit and $work/unit.lib" "$kit" $cases/view_limits_unit.lib
check unparsed 1 "view_limits: unparsed line in $work/unparsed.lib: direction : input; capacitance : 0.7;" "$kit" $cases/view_limits_unparsed.lib
check nokit 1 "view_limits: cannot read $work/absent.lib.gz*" "$work/absent.lib.gz" $cases/view_limits_good.lib
check kitlimit 1 "view_limits: $cases/view_limits_good.lib has no default_max_transition" $cases/view_limits_good.lib $cases/view_limits_good.lib

echo "view-limits test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
