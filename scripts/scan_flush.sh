#!/bin/sh
# usage: scripts/scan_flush.sh [PLACED_ODB] [WORK_DIR], from the repository's root
set -eu

database=${1:-build/base/results/asap7/spu/base/3_place.odb}
work=${2:-build/base/scan_flush}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
library=$FLOW_HOME/platforms/asap7/lib/NLDM

if [ ! -f "$database" ]; then
  echo "scan flush: FAIL, no database $database" >&2
  exit 1
fi
rm -rf "$work"
mkdir -p "$work/lib"
start=$(date +%s)

# netlist and chain trace
FLUSH_DB=$(realpath "$database") FLUSH_DIR=$(realpath "$work") \
  openroad -no_init -exit -threads 1 scripts/scan_flush.tcl > "$work/trace.log" 2>&1 || {
  tail -n 20 "$work/trace.log" >&2
  echo "scan flush: FAIL, openroad could not trace the chains" >&2
  exit 1
}
grep '^scan flush' "$work/trace.log"

# Cell models come from the kit's Liberty, read into Yosys from a copy in the work folder because
# the files are compressed. Liberty gives the clock gate no function, so the project's own model
# of ICGx2 stands in, and physical cells get empty modules.
for file in "$library"/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* "$library"/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*; do
  case $file in
    *.gz) gzip -dc "$file" > "$work/lib/$(basename "$file" .gz)" ;;
    *) cp "$file" "$work/lib/" ;;
  esac
done
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $work/lib/*.lib; write_verilog -noattr $work/cells.v"
for cell in $(grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$work/netlist.v" | sort -u); do
  echo "module $cell; endmodule" >> "$work/cells.v"
done
for cell in $(grep -oE '^ *ICG[A-Za-z0-9_]*' "$work/netlist.v" | sort -u); do
  if [ ! -f "tests/models/$cell.sv" ]; then
    echo "scan flush: FAIL, no model of the clock gate $cell in tests/models" >&2
    exit 1
  fi
done

# shift simulation
iverilog -g2012 -o "$work/flush.vvp" -s scan_flush_tb \
  scripts/scan_flush.sv "$work/netlist.v" "$work/cells.v" rtl/macros/*.sv tests/models/ICG*.sv \
  > "$work/compile.log" 2>&1 || {
  tail -n 20 "$work/compile.log" >&2
  echo "scan flush: FAIL, the netlist did not compile" >&2
  exit 1
}
status=0
vvp -n "$work/flush.vvp" +chains="$work/chains.txt" > "$work/flush.log" 2>&1 || status=$?
grep '^scan flush' "$work/flush.log" || tail -n 20 "$work/flush.log"
echo "scan flush: $(( $(date +%s) - start )) s"

if [ "$status" -ne 0 ] || ! grep -q '^scan flush: PASS' "$work/flush.log"; then
  echo "scan flush: FAIL" >&2
  exit 1
fi
if ! grep -q '^scan flush: .* 0 faults in the netlist' "$work/trace.log"; then
  echo "scan flush: FAIL, the netlist has faults" >&2
  exit 1
fi
