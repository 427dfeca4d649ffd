#!/usr/bin/env bash
# usage: scripts/scan_shift/run.sh [--break CHAIN]
set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/mmr_frontend}
WORK=${WORK:-build/checks/scan_shift}
BREAK_CHAIN=""
if [ "${1:-}" = "--break" ]; then
  BREAK_CHAIN=${2:?--break needs a chain number}
  WORK=$WORK/break$BREAK_CHAIN
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--break CHAIN]"
  exit 2
fi

# three simulations in parallel, each on the flops of its own chains
GROUPS_OF_CHAINS=("0 1 2" "3 4 5" "6 7")

fail() {
  echo "scan-sim: FAIL $*"
  exit 1
}

for tool in openroad iverilog vvp python3; do
  command -v $tool >/dev/null || fail "no $tool"
done

# newest stitched database: global placement or any later stage
if [ -z "${DB:-}" ]; then
  DB=$(ls -t "$BUILD"/4_1_global_place.odb "$BUILD"/[4-9]_*.odb "$BUILD"/final.odb 2>/dev/null | head -1 || true)
fi
[ -n "$DB" ] && [ -f "$DB" ] || fail "no stitched database (4_1_global_place.odb or later) in $BUILD"
CHAINS_REPORT=$BUILD/reports/scan_chains.txt
[ -f "$CHAINS_REPORT" ] || fail "no $CHAINS_REPORT"
[ "$CHAINS_REPORT" -nt "$DB" ] && fail "$CHAINS_REPORT is newer than $DB"

# chain lengths from the stitching report; every line must be understood
declare -A length
while read -r line; do
  if [[ $line =~ ^chain\ ([0-9]+)\ length\ ([0-9]+)\ lockups\ [0-9]+\  ]]; then
    length[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
  elif [[ ! $line =~ ^lengths\ [0-9]+\ to\ [0-9]+, ]]; then
    fail "unparsed line in $CHAINS_REPORT: $line"
  fi
done < "$CHAINS_REPORT"
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
  [ -n "${length[$chain]:-}" ] || fail "chain $chain missing from $CHAINS_REPORT"
  plusargs+=("+length$chain=${length[$chain]}")
done
[ ${#length[@]} -eq 8 ] || fail "${#length[@]} chains in $CHAINS_REPORT, expected 8"
echo "scan-sim: $DB, chain lengths ${plusargs[*]//+length?=/}"

LIBERTY=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_VERILOG=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# netlist, cell models from the slow Liberty, kit SRAM model; the verdict is the last line of result
simulate() {
  local chains=$1 work=$2 mask=0
  for chain in $chains; do mask=$((mask | 1 << chain)); done
  mkdir -p "$work"
  echo "FAIL" > "$work/result"

  DB=$DB NETLIST=$work/netlist.v CHAINS=$chains BREAK_CHAIN=$BREAK_CHAIN \
    timeout 300 openroad -no_init -no_splash -exit -threads 1 scripts/scan_shift/write_netlist.tcl \
    > "$work/write_netlist.log" 2>&1 || { echo "write_verilog failed, see $work/write_netlist.log" >> "$work/result"; return; }
  python3 scripts/scan_shift/cell_models.py --liberty "$LIBERTY" --netlist "$work/netlist.v" \
    --skip RM_IHPSG13_2P_512x32_c2_bm_bist --output "$work/cells.v" > "$work/cell_models.log" 2>&1 \
    || { echo "cell models failed, see $work/cell_models.log" >> "$work/result"; return; }
  timeout 300 iverilog -g2012 -DFUNCTIONAL -o "$work/scan_shift.vvp" -s scan_shift_tb \
    scripts/scan_shift/scan_shift_tb.sv "$work/cells.v" "$work/netlist.v" \
    "$SRAM_VERILOG/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$SRAM_VERILOG/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$work/iverilog.log" 2>&1 || { echo "iverilog failed, see $work/iverilog.log" >> "$work/result"; return; }
  local status=0
  timeout 600 vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" "+chains=$(printf %x $mask)" \
    > "$work/sim.log" 2>&1 || status=$?
  if [ $status -ne 0 ]; then
    echo "simulation exit $status, see $work/sim.log" >> "$work/result"
  elif [ "$(grep -v '\$finish called' "$work/sim.log" | tail -1)" = "SCAN PASS" ]; then
    echo "PASS" >> "$work/result"
  else
    echo "errors in $work/sim.log" >> "$work/result"
  fi
}

for group in "${!GROUPS_OF_CHAINS[@]}"; do
  simulate "${GROUPS_OF_CHAINS[$group]}" "$WORK/group$group" &
done
wait

# every chain reported intact by exactly its own group
verdict=PASS
for group in "${!GROUPS_OF_CHAINS[@]}"; do
  work=$WORK/group$group
  grep -h '^write_netlist:' "$work/write_netlist.log" || true
  grep -hE '^(chain|ERROR)' "$work/sim.log" 2>/dev/null || true
  result=$(tail -1 "$work/result")
  if [ "$result" != "PASS" ]; then
    echo "scan-sim: chains ${GROUPS_OF_CHAINS[$group]}: $result"
    verdict=FAIL
  fi
done
for chain in 0 1 2 3 4 5 6 7; do
  grep -qh "^chain $chain: [0-9]* bits arrived intact after ${length[$chain]} cycles" "$WORK"/group*/sim.log 2>/dev/null \
    || verdict=FAIL
done
[ $verdict = PASS ] || fail "see $WORK"
echo "scan-sim: PASS"
