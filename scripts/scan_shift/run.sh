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
fi

fail() {
  echo "scan-sim: FAIL $*"
  exit 1
}

for tool in openroad iverilog vvp python3; do
  command -v $tool >/dev/null || fail "no $tool"
done

# newest stitched database: global placement or any later stage
if [ -z "${DB:-}" ]; then
  DB=$(ls -t "$BUILD"/4_1_global_place.odb "$BUILD"/[4-9]_*.odb 2>/dev/null | head -1 || true)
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

mkdir -p "$WORK"
echo "scan-sim: $DB, chain lengths ${plusargs[*]//+length?=/}"

# netlist, cell models from the slow Liberty, kit SRAM model
DB=$DB NETLIST=$WORK/netlist.v BREAK_CHAIN=$BREAK_CHAIN \
  timeout 300 openroad -no_init -no_splash -exit -threads 1 scripts/scan_shift/write_netlist.tcl \
  > "$WORK/write_netlist.log" 2>&1 || { tail -20 "$WORK/write_netlist.log"; fail "write_verilog"; }
grep '^write_netlist:' "$WORK/write_netlist.log" || true

LIBERTY=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_VERILOG=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python3 scripts/scan_shift/cell_models.py --liberty "$LIBERTY" --netlist "$WORK/netlist.v" \
  --skip RM_IHPSG13_2P_512x32_c2_bm_bist --output "$WORK/cells.v" || fail "cell models"

timeout 300 iverilog -g2012 -DFUNCTIONAL -o "$WORK/scan_shift.vvp" -s scan_shift_tb \
  scripts/scan_shift/scan_shift_tb.sv "$WORK/cells.v" "$WORK/netlist.v" \
  "$SRAM_VERILOG/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$SRAM_VERILOG/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$WORK/iverilog.log" 2>&1 || { tail -20 "$WORK/iverilog.log"; fail "iverilog"; }

status=0
timeout 600 vvp -n "$WORK/scan_shift.vvp" "${plusargs[@]}" > "$WORK/sim.log" 2>&1 || status=$?
grep -E '^(chain|ERROR)' "$WORK/sim.log" || true
[ $status -eq 0 ] || fail "simulation exit $status"
[ "$(grep -v "\$finish called" "$WORK/sim.log" | tail -1)" = "SCAN PASS" ] || fail "$(grep -c '^ERROR' "$WORK/sim.log") errors, see $WORK/sim.log"
echo "scan-sim: PASS"
