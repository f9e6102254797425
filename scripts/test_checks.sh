#!/bin/bash
# Target check tests

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_WORK:-$root/build/checks}
openroad_exe=${OPENROAD:-openroad}
levels=${CHECK_LEVELS:-zeb_tile zeb_column}
cases_file=$root/tests/cases/checks.txt
# CHECK_FAULTS=0 runs the checks on the good layouts alone, as CI does.
[ "${CHECK_FAULTS:-1}" = 0 ] && cases_file=/dev/null
edit_script=$root/tests/cases/edit_layout.tcl
tile_build=${TILE_BUILD:-$root/build/zeb_tile}
column_build=${COLUMN_BUILD:-$root/build/zeb_column}
passed=0
failed=0
mkdir -p "$work"

# Good layouts of each level
declare -A layout
layout[zeb_tile:placed]=${TILE_PLACED_DEF:-$tile_build/zeb_tile_placed.def}
layout[zeb_tile:final]=${TILE_FINAL_DEF:-$tile_build/results/asap7/zeb_tile/base/6_final.def}
layout[zeb_column:placed]=${COLUMN_PLACED_DEF:-$column_build/zeb_column_placed.def}
layout[zeb_column:final]=${COLUMN_FINAL_DEF:-$column_build/results/asap7/zeb_column/base/6_final.def}

pass() {
  passed=$((passed + 1))
  echo "test_checks: pass: $*"
}

fail() {
  failed=$((failed + 1))
  echo "test_checks: FAIL: $*"
}

# Read a level's flow settings through the flow's own makefile
load_settings() {
  local level=$1 line name value
  local names="DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES MAX_ROUTING_LAYER"
  [ "$level" = zeb_tile ] && names="$names TILE_EAST_STRIP"
  unset DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES MAX_ROUTING_LAYER TILE_EAST_STRIP
  local values
  # FLOW_VARIABLES is left unquoted, so that it can hold several assignments.
  # shellcheck disable=SC2086
  if ! values=$(make --no-print-directory -f "$FLOW_HOME/Makefile" \
      DESIGN_CONFIG="$root/flow/$level/config.mk" ${FLOW_VARIABLES:-} \
      $(for name in $names; do echo "print-$name"; done) 2>/dev/null); then
    return 1
  fi
  while IFS= read -r line; do
    name=${line%%:*}
    value=${line#*:}
    export "$name=${value# }"
  done <<< "$values"
  [ "${DESIGN_NAME:-}" = "$level" ]
}

# Run one check on one layout with optional VAR=VALUE settings
# VAR=-WORD drops the words of the flow's value that contain WORD.
run_check() {
  local check=$1 input=$2 log=$3
  shift 3
  local assignments=() setting name value word kept
  for setting in "$@"; do
    name=${setting%%=*}
    value=${setting#*=}
    if [ "${value:0:1}" = "-" ]; then
      kept=""
      for word in ${!name}; do
        [[ $word == *"${value:1}"* ]] || kept="$kept $word"
      done
      value=${kept# }
    fi
    assignments+=("$name=$value")
  done
  env CHECK_DEF="$input" "${assignments[@]}" \
    "$openroad_exe" -no_splash -threads 2 -exit "$root/scripts/check_$check.tcl" > "$log" 2>&1
}

failing_keys() {
  sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' "$1" | sort | tr '\n' ' '
}

declare -A good_failures
for level in $levels; do
  echo "test_checks: $level"
  if ! load_settings "$level"; then
    fail "$level: cannot read the flow settings of $root/flow/$level/config.mk"
    continue
  fi

  # Good layouts must pass
  # The floorplan check also reads the routed layout, which shows the pin alignment of the
  # tile array from the routed database.
  for run in floorplan:placed floorplan:final cells:final; do
    check=${run%%:*}
    kind=${run#*:}
    input=${layout[$level:$kind]}
    log=$work/${level}_good_${check}_$kind.log
    # The faulty cases start from the placed layout for the floorplan and the final one for cells
    case_input=$([ "$run" = floorplan:final ] && echo 0 || echo 1)
    if [ ! -r "$input" ]; then
      fail "$level: no $kind layout $input"
      [ $case_input -eq 1 ] && good_failures[$level:$check]=missing
      continue
    fi
    # The routed layout holds no blockages, so only its pins, ports and instances are read
    keys=""
    if [ "$run" = floorplan:final ]; then
      keys=$([ $level = zeb_tile ] && echo "input,pins_aligned,pins_east,ports,layers,power_pins" \
        || echo "input,ports_north,tiles,layers")
    fi
    run_check $check "$input" "$log" CHECK_KEYS="$keys"
    status=$?
    grep -E '^(PASS|FAIL|NOT RUN) ' "$log" | sed "s/^/test_checks:   /"
    failures=$(failing_keys "$log")
    [ $case_input -eq 1 ] && good_failures[$level:$check]=$failures
    if [ $status -eq 0 ] && [ -z "$failures" ]; then
      pass "$level: check_$check passes on $input"
    else
      fail "$level: check_$check fails on the good layout $input (see $log)"
    fi
  done

  # Faulty layouts must fail on the named key
  while read -r name case_level check kind edit key settings; do
    [ -z "$name" ] || [ "${name:0:1}" = "#" ] || [ "$case_level" != "$level" ] && continue
    log=$work/$name.log
    if [ "$kind" = missing ]; then
      input=$work/$name.missing.def
      rm -f "$input"
    else
      input=${layout[$level:$kind]}
      if [ ! -r "$input" ]; then
        fail "$name: no $kind layout $input"
        continue
      fi
      if [ "$edit" != "-" ]; then
        edited=$work/$name.def
        if ! EDIT=$edit EDIT_INPUT=$input EDIT_OUTPUT=$edited \
            "$openroad_exe" -no_splash -threads 2 -exit "$edit_script" > "$work/$name.edit.log" 2>&1 \
            || [ ! -s "$edited" ]; then
          fail "$name: edit $edit failed (see $work/$name.edit.log)"
          continue
        fi
        input=$edited
      fi
    fi
    # shellcheck disable=SC2086
    run_check $check "$input" "$log" $settings
    status=$?
    keys=$(failing_keys "$log")
    if [ "$key" = "-" ]; then
      if [ "$keys" = "${good_failures[$level:$check]:-}" ]; then
        pass "$name: same results as the good layout"
      else
        fail "$name: fails '$keys', the good layout '${good_failures[$level:$check]:-}'"
      fi
    elif [ $status -ne 0 ] && grep -q "^FAIL $key:" "$log"; then
      pass "$name: $(grep -m 1 "^FAIL $key:" "$log" | cut -c 1-150)"
    else
      fail "$name: $key did not fail (exit $status, see $log)"
    fi
    [ "$edit" != "-" ] && rm -f "$work/$name.def"
  done < "$cases_file"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
