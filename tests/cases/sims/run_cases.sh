#!/bin/bash
# Fault cases of the scan, reset, flat timing and clock skew checks

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${SIMS_BUILD:-$root/build/sims}
work=$build/cases
make_command=${SIMS_MAKE:-make --no-print-directory -C $root}
tile_netlist=${SCAN_TILE_NETLIST:-$root/build/zeb_tile/results/asap7/zeb_tile/base/6_final.v}
tile_chains=${SCAN_TILE_CHAINS:-$root/build/zeb_tile/reports/asap7/zeb_tile/base/scan_chains_cts.rpt}
column_netlist=${SCAN_COLUMN_NETLIST:-$root/build/zeb_column/results/asap7/zeb_column/base/6_final.v}
column_chains=${SCAN_COLUMN_CHAINS:-$root/build/zeb_column/reports/asap7/zeb_column/base/scan_chains.rpt}
column_spef=${FLAT_COLUMN_SPEF:-$root/build/zeb_column/results/asap7/zeb_column/base/6_final.spef}
mkdir -p "$work"
passed=0
failed=0

say() {
  echo "sim_cases: $*"
}

# Run a check on good or faulty input and keep its output
# Each case expects the check to exit non-zero and to print the given FAIL line.
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  say "$name: make $*"
  $make_command "$@" SIMS_BUILD="$work/$name" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -E "$pattern" "$log" | head -n 1)
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    say "PASS $name: failed as expected: $line"
    passed=$((passed + 1))
  else
    say "FAIL $name: exit $status, no line like '$pattern', see $log"
    failed=$((failed + 1))
  fi
}

# Show how the good input fares on the same key
good_line() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  $make_command "$@" SIMS_BUILD="$work/$name" > "$log" 2>&1
  say "$name: $(grep -E "$pattern" "$log" | head -n 1 || true)"
}

# Scan: chains cut and crossed in the tile and column netlists
scan_cases() {
  # Cut a tile chain
  if python3 "$here/cut_scan_chain.py" "$tile_netlist" "$tile_chains" 3 1000 "$work/tile_cut.v"; then
    expect_fail scan_cut_chain '^scan_shift: chain 3 FAIL' scan-sim-tile SCAN_TILE_NETLIST="$work/tile_cut.v"
  else
    say "FAIL scan_cut_chain: cannot make the faulty netlist"
    failed=$((failed + 1))
  fi

  # Cut a column chain
  if python3 "$here/cut_scan_chain.py" "$column_netlist" "$column_chains" 5 600 "$work/column_cut.v"; then
    expect_fail scan_column_cut '^scan_shift: chain 5 FAIL' scan-sim-column SCAN_COLUMN_NETLIST="$work/column_cut.v"
  else
    say "FAIL scan_column_cut: cannot make the faulty netlist"
    failed=$((failed + 1))
  fi

  # Cross two column chains
  if python3 "$here/swap_scan_chains.py" "$column_netlist" "$column_chains" 1:600 2:900 "$work/column_swap.v"; then
    expect_fail scan_column_swap '^scan_shift: chain 1 FAIL' scan-sim-column SCAN_COLUMN_NETLIST="$work/column_swap.v"
  else
    say "FAIL scan_column_swap: cannot make the faulty netlist"
    failed=$((failed + 1))
  fi

  # Leave the end inverter of column chain 3 out of the report
  if sed -E 's/^3 ([0-9]+) 1 /3 \1 0 /' "$column_chains" > "$work/column_polarity.rpt" \
    && ! cmp -s "$column_chains" "$work/column_polarity.rpt"; then
    expect_fail scan_column_polarity '^scan_shift: chain 3 FAIL.*[(]256 inverted' scan-sim-column \
      SCAN_COLUMN_CHAINS="$work/column_polarity.rpt"
  else
    say "FAIL scan_column_polarity: chain 3 of $column_chains has no end inverter to leave out"
    failed=$((failed + 1))
  fi
}

# Reset: a valid flag of the column and a count of the tile left without reset
make_rtl_copy() {
  local name=$1 file=$2 line=$3
  mkdir -p "$work/$name"
  python3 - "$root/$file" "$work/$name/$(basename "$file")" "$line" << 'EOF'
import sys
source, target, line = sys.argv[1:]
lines = open(source).read().split("\n")
found = [number for number, text in enumerate(lines) if text.strip() == line]
if len(found) != 1:
    sys.exit(f"{source}: {len(found)} lines read '{line}'")
del lines[found[0]]
open(target, "w").write("\n".join(lines))
EOF
  sed -e 's|//.*||' -e 's|#.*||' "$root/rtl/zeb_column.f" | grep -v '^\s*$' \
    | sed "s|^$file\$|$work/$name/$(basename "$file")|" > "$work/$name.f"
  grep -q "^$work/$name/" "$work/$name.f"
}

reset_cases() {
  if make_rtl_copy reset_result_valid rtl/top/zeb_result_port.sv "beat_valid <= 1'b0;"; then
    expect_fail reset_result_valid '^reset_xcheck: unknown .*result_valid' reset-xcheck \
      RESET_RTL_LIST="$work/reset_result_valid.f"
  else
    say "FAIL reset_result_valid: cannot make the faulty RTL"
    failed=$((failed + 1))
  fi

  if make_rtl_copy reset_tile_credit rtl/tile/zeb_tile.sv "released   <= '0;"; then
    expect_fail reset_tile_credit '^reset_xcheck: unknown .*credit_out' reset-xcheck \
      RESET_RTL_LIST="$work/reset_tile_credit.f"
  else
    say "FAIL reset_tile_credit: cannot make the faulty RTL"
    failed=$((failed + 1))
  fi
}

# Flat timing: a broadcast hop loaded 100 times, and the clock net into u_tile3 60 times
timing_cases() {
  if python3 "$here/scale_spef_net.py" "$column_spef" 'u_tile3:bc_in_data[5]' 100 "$work/slow_hop.spef"; then
    good_line flat_good_ss '^flat_timing: (PASS|FAIL) broadcast_hop setup' flat-timing FLAT_RUNS=ss:func
    expect_fail flat_slow_hop '^flat_timing: FAIL broadcast_hop setup' flat-timing FLAT_RUNS=ss:func \
      FLAT_COLUMN_SPEF="$work/slow_hop.spef"
  else
    say "FAIL flat_slow_hop: cannot make the faulty SPEF"
    failed=$((failed + 1))
  fi

  if python3 "$here/scale_spef_net.py" "$column_spef" 'u_tile3:clk_core' 60 "$work/late_clock.spef"; then
    good_line flat_good_ff '^flat_timing: (PASS|FAIL) broadcast_hop hold' flat-timing FLAT_RUNS=ff:func
    expect_fail flat_late_clock '^flat_timing: FAIL broadcast_hop hold' flat-timing FLAT_RUNS=ff:func \
      FLAT_COLUMN_SPEF="$work/late_clock.spef"

    # Clock skew: the same late clock
    good_line skew_good '^clock_skew: (PASS|FAIL) skew' clock-skew CLOCK_SKEW_CORNERS=ss
    expect_fail skew_late_clock '^clock_skew: FAIL skew' clock-skew CLOCK_SKEW_CORNERS=ss \
      FLAT_COLUMN_SPEF="$work/late_clock.spef"
  else
    say "FAIL flat_late_clock: cannot make the faulty SPEF"
    failed=$((failed + 1))
  fi

  # Flat timing: a missing SPEF
  expect_fail skew_missing_spef '^flat_timing: FAIL input: cannot read' clock-skew CLOCK_SKEW_CORNERS=ss \
    FLAT_COLUMN_SPEF="$work/missing.spef"
}

# Run the chosen groups, every group by default
groups=${*:-scan reset timing}
for group in $groups; do
  case $group in
    scan | reset | timing) ;;
    *)
      say "unknown group '$group' (scan, reset or timing)"
      exit 2
      ;;
  esac
done
for group in $groups; do
  say "$group cases"
  "${group}_cases"
done

say "$passed cases failed as expected, $failed did not"
[ $failed -eq 0 ]
