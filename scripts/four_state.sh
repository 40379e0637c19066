#!/bin/sh
# usage: scripts/four_state.sh [RTL_DIR] [WORK_DIR], from the repository's root
set -eu

rtl=${1:-rtl}
work=${2:-build/four_state}

if [ ! -f "$rtl/spu_pkg.sv" ]; then
  echo "four state: FAIL, no package in $rtl" >&2
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

sources="$rtl/spu_pkg.sv $(ls "$rtl"/*.sv | grep -v '/spu_pkg\.sv$') $rtl/macros/*.sv tests/models/ICGx2_ASAP7_75t_L.sv"
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb scripts/four_state.sv $sources \
  > "$work/compile.log" 2>&1 || {
  grep -v 'sorry: constant selects' "$work/compile.log" | tail -n 20 >&2
  echo "four state: FAIL, the RTL did not compile" >&2
  exit 1
}

status=0
vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1 || status=$?
grep '^four state' "$work/four_state.log" || tail -n 20 "$work/four_state.log"
echo "four state: $(( $(date +%s) - start )) s"

if [ "$status" -ne 0 ] || ! grep -q '^four state: PASS' "$work/four_state.log"; then
  echo "four state: FAIL" >&2
  exit 1
fi
