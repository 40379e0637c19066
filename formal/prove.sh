#!/bin/sh
set -eu

miter=$1
change=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
work=${3:-build/formal/$miter-$change}
mkdir -p "$work"
work=$(cd "$work" && pwd)
limit=${PROOF_SECONDS:-3000}

top=$(sed -n 's/^\/\/ top: //p' "$here/$miter.v")
units=$(sed -n 's/^\/\/ units: //p' "$here/$miter.v")
wrapper=$(sed -n 's/^\/\/ wrapper: //p' "$here/$miter.v")
models=$(sed -n 's/^\/\/ models: //p' "$here/$miter.v")
defines=$(sed -n 's/^\/\/ defines: //p' "$here/$miter.v")

# a change may place the mutated unit, for example at its lane
for file in "$here/changes/$change.ys" "$here/changes/$change.patch"; do
  if [ -f "$file" ]; then
    defines="$defines $(sed -n 's/^# defines: //p' "$file")"
  fi
done

# second copy of the RTL, with the change where it is a patch
rm -rf "$work/rtl"
cp -r "$root/rtl" "$work/rtl"
if [ -f "$here/changes/$change.patch" ]; then
  patch -s -d "$work/rtl" -p1 <"$here/changes/$change.patch"
fi

read_copy() {
  files=""
  for unit in $units; do
    files="$files $1/$unit.sv"
  done
  printf 'read_slang --single-unit --ignore-timing'
  for unit in $units; do
    printf ' --top %s' "$unit"
  done
  printf ' -I%s %s/spu_pkg.sv %s %s/reset_clock_gate.sv %s/icg_model.sv' "$1" "$1" "$files" "$1" "$here"
  for model in $models; do
    printf ' %s/%s' "$here" "$model"
  done
  printf '\n'
  if [ -n "$wrapper" ]; then
    printf 'read_verilog -sv %s %s/%s\n' "$defines" "$here" "$wrapper"
  fi
  printf 'hierarchy -top %s\nproc\nmemory\nflatten\nopt_clean\nrename %s %s_%s\n' "$top" "$top" "$2" "$top"
}

{
  read_copy "$root/rtl" gold
  echo "design -stash gold"
  read_copy "$work/rtl" mutant
  if [ -f "$here/changes/$change.ys" ]; then
    echo "cd mutant_$top"
    echo "script $here/changes/$change.ys"
    echo "cd .."
  fi
  echo "opt_clean"
  echo "design -stash mutant"
  echo "read_verilog -formal $defines $here/$miter.v"
  echo "design -copy-from gold -as gold_$top gold_$top"
  echo "design -copy-from mutant -as mutant_$top mutant_$top"
  cat <<SCRIPT
hierarchy -top $miter
proc
flatten
$(if [ -f "$here/$miter.ys" ]; then echo "script $here/$miter.ys"; fi)
opt_clean
write_json $work/flat.json
SCRIPT
} >"$work/model.ys"

cat >"$work/aiger.ys" <<SCRIPT
read_json $work/flat.json
opt_clean
select -assert-none t:\$dlatch
formalff -clk2ff -ff2anyinit
formalff -anyinit2ff
setundef -undriven -anyseq
setundef -init -zero
async2sync
chformal -assume -early
chformal -live -fair -cover -remove
opt_clean
delete -output
techmap
opt -fast
abc -g AND
opt_clean
stat
write_aiger -I -B -zinit -map $work/model.aim $work/model.aig
SCRIPT

echo "proof: building $miter with change $change in $work"
yosys -q -l "$work/model.log" -s "$work/model.ys" >/dev/null
python3 "$here/ungate.py" "$work/flat.json"
yosys -q -l "$work/aiger.log" -s "$work/aiger.ys" >/dev/null

# signal correspondence merges the copies wherever they still agree, then PDR proves what is left
timeout $((limit + 120)) yosys-abc -c "read $work/model.aig; print_stats; fold; strash; scorr; print_stats; pdr -T $limit" \
  >"$work/abc.log" 2>&1 || true
grep -v '^ *[0-9]* : ' "$work/abc.log" | tail -n 6

if grep -q '^Property proved' "$work/abc.log"; then
  echo "proof: $miter $change PROVED"
  exit 0
fi
if grep -q 'was asserted in frame' "$work/abc.log"; then
  echo "proof: $miter $change FAILED, the outputs differ"
  exit 1
fi
echo "proof: $miter $change UNDECIDED"
exit 2
