#!/usr/bin/env bash
#==============================================================================
# run_bad_input.sh : hand-off checks refuse bad views
#==============================================================================
# Run by make views-bad-input on built views (VIEWS_DIR, VIEW_TOP, PINS_DOC,
# OPENROAD, PYTHON). Each case spoils a copy of one view.
set -u
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
views=$VIEWS_DIR
top=$VIEW_TOP
passed=0
failed=0

# expect_failure NAME MESSAGE COMMAND..: the command must exit non-zero and say MESSAGE
expect_failure() {
    local name=$1 message=$2
    shift 2
    "$@" > "$scratch/$name.log" 2>&1
    local status=$?
    grep -E "FAIL|differ|DIFFERS|does not exist|Error" "$scratch/$name.log" | head -4 | sed "s/^/$name: /"
    if [ "$status" -ne 0 ] && grep -qF "$message" "$scratch/$name.log"; then
        echo "$name: refused as expected"
        passed=$((passed + 1))
    else
        echo "$name: exit $status, expected a failure with '$message'"
        failed=$((failed + 1))
    fi
}

# Pin order: one pin moved in a copy of the committed files, one file gone
cp -r "$PINS_DOC" "$scratch/pins_moved"
sed -i 's/^crank_valid,input,met3,[0-9.]*,/crank_valid,input,met3,1230.000,/' "$scratch/pins_moved/west.csv"
expect_failure pin_moved "crank_valid: offset_um" \
    "$PYTHON" scripts/pin_order_check.py --fresh "$views/pins" --committed "$scratch/pins_moved"

cp -r "$PINS_DOC" "$scratch/pins_missing"
rm "$scratch/pins_missing/east.csv"
expect_failure pin_file_missing "east.csv does not exist" \
    "$PYTHON" scripts/pin_order_check.py --fresh "$views/pins" --committed "$scratch/pins_missing"

# Abstract: one VPWR strap left out, one signal pin moved
awk '/^  PIN VPWR/ { in_pin = 1 } /^  END VPWR/ { in_pin = 0 }
     in_pin && !dropped && /^ +RECT  0 .* 1676 / { dropped = 1; next } { print }' \
    "$views/$top.lef" > "$scratch/strap_missing.lef"
expect_failure strap_missing "FAIL supply VPWR" \
    "$PYTHON" scripts/abstract_check.py --lef "$scratch/strap_missing.lef" --def "$views/$top.def" --top "$top"

awk '/^  PIN crank_valid$/ { in_pin = 1 } in_pin && /^ +RECT / { sub(/RECT  0 /, "RECT  0.5 "); in_pin = 0 } { print }' \
    "$views/$top.lef" > "$scratch/pin_moved.lef"
expect_failure signal_pin_moved "FAIL signal pins" \
    "$PYTHON" scripts/abstract_check.py --lef "$scratch/pin_moved.lef" --def "$views/$top.def" --top "$top"

# Abstract as OpenROAD reads it: VPWR no longer a power pin
sed '/^  PIN VPWR/,/^  END VPWR/ s/USE POWER/USE SIGNAL/' "$views/$top.lef" > "$scratch/supply_signal.lef"
pins=$(cat "$views"/pins/*.csv | grep -v -c -E '^(#|pin,)')
expect_failure supply_as_signal "FAIL supply pins" \
    env VIEW_LEF="$scratch/supply_signal.lef" VIEW_TOP="$top" VIEW_PINS="$pins" \
    "$OPENROAD" -no_init -no_splash -exit scripts/abstract_read.tcl

# SDC: a file that sources the sign-off helper, and one with a bad command
{ cat "$views/${top}_func.sdc"; echo "source /opt/signoff/sdc.tcl"; } > "$scratch/sources.sdc"
expect_failure sdc_sources "FAIL stands alone" \
    env VIEWS_DIR="$views" VIEW_TOP="$top" VIEW_MODE=func VIEW_CORNER=ss_100C_1v60 VIEW_SDC="$scratch/sources.sdc" \
    "$OPENROAD" -no_init -no_splash -exit scripts/sdc_check.tcl

{ cat "$views/${top}_func.sdc"; echo "set_port_budget crank_valid 1.0"; } > "$scratch/bad_command.sdc"
expect_failure sdc_bad_command "FAIL SDC read" \
    env VIEWS_DIR="$views" VIEW_TOP="$top" VIEW_MODE=func VIEW_CORNER=ss_100C_1v60 VIEW_SDC="$scratch/bad_command.sdc" \
    "$OPENROAD" -no_init -no_splash -exit scripts/sdc_check.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
