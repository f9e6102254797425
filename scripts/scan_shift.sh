#!/bin/bash
# Scan shift simulation of a netlist

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
case $level in
  tile) chains=8 ;;
  column) chains=9 ;;
  *)
    echo "usage: scan_shift.sh tile|column"
    exit 2
    ;;
esac
work=${SCAN_WORK:-$root/build/sims/scan_$level}
models=${SCAN_MODELS:-$root/build/cells/asap7_models.v}
tile_netlist=${SCAN_TILE_NETLIST:-$root/build/zeb_tile/results/asap7/zeb_tile/base/6_final.v}
tile_chains=${SCAN_TILE_CHAINS:-$root/build/zeb_tile/reports/asap7/zeb_tile/base/scan_chains_cts.rpt}
column_netlist=${SCAN_COLUMN_NETLIST:-$root/build/zeb_column/results/asap7/zeb_column/base/6_final.v}
column_chains=${SCAN_COLUMN_CHAINS:-$root/build/zeb_column/reports/asap7/zeb_column/base/scan_chains.rpt}
pattern_bits=${SCAN_PATTERN_BITS:-256}
time_limit=${SCAN_TIME_LIMIT:-1800}
mkdir -p "$work"
log=$work/scan_shift.log
files=$work/files.f

say() {
  echo "scan_shift: $*"
}

fail() {
  say "FAIL $level: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Get the simulator's command from the tool include
# The command reads the file list written below and runs the bench as its top.
simulate=${SCAN_SIM:-}
if [ -z "$simulate" ]; then
  simulate=$(make -s --no-print-directory -C "$root" -f tools/tools.mk -f tools/sim.mk \
    --eval "print-sim: ; @echo \$(call sim_netlist,$files,scan_shift_tb)" print-sim 2>/dev/null)
fi
read -r program _ <<< "$simulate"
if [ -z "${program:-}" ] || ! command -v "$program" > /dev/null; then
  fail "no simulator command ('$simulate')"
fi

# Check the inputs
inputs=("$models" "$tile_netlist" "$tile_chains" "$root/tb/scan_shift_tb.sv")
if [ "$level" = column ]; then
  inputs+=("$column_netlist" "$column_chains" "$root/tb/models/fakeram_256x128.sv")
fi
for file in "${inputs[@]}"; do
  [ -r "$file" ] || fail "cannot read $file"
done

# Read the tile's chain lengths and end inverters
# Each header line gives a chain's flop count, and the rows below must list as many.
declare -a tile_length tile_inverter
for ((chain = 0; chain < 8; chain++)); do
  header=$(grep -E "^# chain $chain: [0-9]+ flops, inverter at the end: [01]$" "$tile_chains" | head -n 1)
  count=$(sed -E 's/^# chain [0-9]+: ([0-9]+) flops.*/\1/' <<< "$header")
  inverter=$(sed -E 's/.*inverter at the end: ([01])$/\1/' <<< "$header")
  rows=$(awk -v chain=$chain '$1 == chain && $2 ~ /^[0-9]+$/ { count++ } END { print count + 0 }' "$tile_chains")
  if [ -z "$header" ] || [ "$count" -ne "$rows" ]; then
    fail "tile chain $chain: header gives '${count}' flops and inverter '${inverter}', $rows rows listed in $tile_chains"
  fi
  tile_length[chain]=$count
  tile_inverter[chain]=$inverter
done
unread=$(grep -cvE '^(# chain position flop$|# chain [0-7]: |[0-7] [0-9]+ [^ ]+$)' "$tile_chains")
[ "$unread" -eq 0 ] || fail "$unread lines of $tile_chains not understood"
say "tile chains from $tile_chains: ${tile_length[*]} flops, end inverters ${tile_inverter[*]}"

# Add the column's own part of each chain
# Chains 0 to 7 run through all eight tiles before the column's registers, and chain 8
# holds the column's clk_fabric registers alone.
declare -a length stages
if [ "$level" = tile ]; then
  for ((chain = 0; chain < 8; chain++)); do
    length[chain]=${tile_length[chain]}
    stages[chain]=$((tile_length[chain] + tile_inverter[chain]))
  done
else
  for ((chain = 0; chain < 9; chain++)); do
    row=$(awk -v chain=$chain '!/^#/ && $1 == chain' "$column_chains")
    read -r _ count inverter names <<< "$row"
    listed=$(wc -w <<< "$names")
    if [ -z "$row" ] || [ "$(wc -l <<< "$row")" -ne 1 ] || ! [[ "$count" =~ ^[0-9]+$ && "$inverter" =~ ^[01]$ ]] || [ "$count" -ne "$listed" ]; then
      fail "column chain $chain: '${count:-}' flops, inverter '${inverter:-}', $listed names in $column_chains"
    fi
    if [ $chain -lt 8 ]; then
      length[chain]=$((8 * tile_length[chain] + count))
      stages[chain]=$((8 * (tile_length[chain] + tile_inverter[chain]) + count + inverter))
    else
      length[chain]=$count
      stages[chain]=$((count + inverter))
    fi
  done
  unread=$(grep -cvE '^(# chain flops inverter |[0-8] [0-9]+ [01]( [^ ]+)*$)' "$column_chains")
  [ "$unread" -eq 0 ] || fail "$unread lines of $column_chains not understood"
  say "column chains from $column_chains: ${length[*]} flops"
fi

# Work out each chain's polarity
# Every scan flop drives the next from its inverting output (QN), so a chain inverts when
# its flops and end inverters add up to an odd number.
declare -a invert
for ((chain = 0; chain < chains; chain++)); do
  invert[chain]=$((stages[chain] % 2))
done
say "$level chain polarities (1 inverts): ${invert[*]}"

# Write the file list and the chain lengths for the bench
{
  echo "$models"
  if [ "$level" = column ]; then
    echo "$root/tb/models/fakeram_256x128.sv"
    echo "$tile_netlist"
    echo "$column_netlist"
    echo "+define+SCAN_COLUMN"
  else
    echo "$tile_netlist"
  fi
  echo "$root/tb/scan_shift_tb.sv"
  echo "+pattern=$pattern_bits"
  for ((chain = 0; chain < chains; chain++)); do
    echo "+length$chain=${length[chain]}"
    echo "+invert$chain=${invert[chain]}"
  done
} > "$files"

# Shift the pattern through every chain
say "$level: simulating $([ "$level" = column ] && echo "$column_netlist with ")$tile_netlist"
start=$(date +%s)
timeout "$time_limit" $simulate > "$log" 2>&1 &
runner=$!
tail -n +1 -f "$log" --pid=$runner 2> /dev/null | grep --line-buffered '^scan_shift:'
wait $runner
status=$?
seconds=$(($(date +%s) - start))

# Judge the run by its exit and its last verdict
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)$' "$log" | tail -n 1)
if [ $status -eq 124 ]; then
  fail "no result within $time_limit s, see $log"
elif [ $status -ne 0 ] || [ "$verdict" != "SCAN SHIFT PASS" ]; then
  grep -E '^(ERROR|Error|error)' "$log" | head -n 5
  fail "simulation ended with exit $status and '${verdict:-no verdict}' after $seconds s, see $log"
fi
say "PASS $level: $chains chains shifted $pattern_bits bits end to end in $seconds s, log in $log"
echo "SCAN SHIFT PASS"
