#!/usr/bin/env bash
# usage: scripts/xcheck/run.sh [--missing-reset]
set -euo pipefail
cd "$(dirname "$0")/../.."

WORK=${WORK:-build/checks/xcheck}
DESIGN_JSON=${DESIGN_JSON:-design.json}

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "no $tool"
done

read -r -a rtl < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_JSON") \
  || fail "no file list in $DESIGN_JSON"
[ ${#rtl[@]} -gt 0 ] || fail "no file list in $DESIGN_JSON"

if [ $# -gt 1 ] || [ "${1:---missing-reset}" != --missing-reset ]; then
  echo "usage: $0 [--missing-reset]"
  exit 2
fi

# bad input: a copy of the AXI slave whose read-valid flop has lost its reset
if [ "${1:-}" = "--missing-reset" ]; then
  WORK=$WORK/missing_reset
  mkdir -p "$WORK"
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = axi_slave.sv ]; then
      original=${rtl[$index]}
      rtl[$index]=$WORK/axi_slave.sv
    fi
  done
  [ -n "${original:-}" ] || fail "no axi_slave.sv in $DESIGN_JSON"
  python3 - "$original" "$WORK/axi_slave.sv" <<'EOF' || fail "cannot write the bad copy"
import re, sys
text = open(sys.argv[1]).read()
reset_line = re.compile(r"^ *s_axi_rvalid <= 1'b0;\n", re.M)
match = reset_line.search(text)
if not match or "if (!reset_n)" not in text[text.rfind("always_ff", 0, match.start()):match.start()]:
    sys.exit("no reset of s_axi_rvalid found")
open(sys.argv[2], "w").write(text[:match.start()] + text[match.end():])
EOF
  echo "xcheck: $original replaced by $WORK/axi_slave.sv without the reset of s_axi_rvalid"
fi
mkdir -p "$WORK"

# kit models of the clock mux and clock gate cells, and the SRAM with its behavioural core
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "${rtl[@]}"; do
  [ -f "$file" ] || fail "no $file"
done

timeout 120 iverilog -g2012 -DFUNCTIONAL -o "$WORK/xcheck.vvp" -s xcheck_tb \
  scripts/xcheck/xcheck_tb.sv "${rtl[@]}" \
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  -l "$CELLS/sg13g2_udp.v" -l "$CELLS/sg13g2_stdcell.v" \
  > "$WORK/iverilog.log" 2>&1 || { grep -v 'sorry: ifnone' "$WORK/iverilog.log" | tail -20; fail "iverilog"; }

status=0
timeout 120 vvp -n "$WORK/xcheck.vvp" > "$WORK/sim.log" 2>&1 || status=$?
grep -E '^(ERROR|checked|[0-9]+ unknown)' "$WORK/sim.log" || true
[ $status -eq 0 ] || fail "simulation exit $status"
[ "$(grep -v '\$finish called' "$WORK/sim.log" | tail -1)" = "XCHECK PASS" ] || fail "see $WORK/sim.log"
echo "xcheck: PASS"
