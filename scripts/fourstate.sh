#!/usr/bin/env bash
# Four-state reset check of craton_ndp in Icarus, run from the project's root
#   scripts/fourstate.sh [--replace FILE]...
# FILE takes the place of the RTL file with the same name (a bad input under tests/cases/).
set -euo pipefail

fail() {
  echo "fourstate: $*" >&2
  echo "FOURSTATE FAIL"
  exit 1
}

replacements=()
while [ $# -gt 0 ]; do
  case $1 in
    --replace)
      [ $# -ge 2 ] || fail "--replace needs a file"
      [ -f "$2" ] || fail "missing replacement $2"
      replacements+=("$2")
      shift 2
      ;;
    *)
      fail "unknown argument $1"
      ;;
  esac
done

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# Kit cells are read in place
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_cells" ] || fail "missing kit cell models $kit_cells"

# Sources
rtl=(rtl/lib/*.sv rtl/rank/*.sv rtl/top/*.sv)
models=(models/*.sv)
bench=scripts/fourstate/craton_ndp_fourstate_tb.sv
top=rtl/top/craton_ndp.sv
for file in "${rtl[@]}" "${models[@]}" "$bench" "$top"; do
  [ -f "$file" ] || fail "missing source $file"
done

for replacement in "${replacements[@]}"; do
  name=$(basename "$replacement")
  found=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$name" ]; then
      echo "fourstate: ${rtl[$index]} replaced by $replacement"
      rtl[$index]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "no RTL file is named $name"
done

# Every output port of the top must be under check
ports=$(sed -n 's/^ *output \+logic *\(\[[^]]*\]\)\? *\([a-z0-9_]\+\).*/\2/p' "$top" | sort)
[ -n "$ports" ] || fail "no output ports found in $top"

out=build/fourstate
mkdir -p "$out"
start=$(date +%s)

# Compile
# The bench comes first, so its timescale carries over to the RTL, which has none.
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s craton_ndp_fourstate_tb \
    "$bench" "${rtl[@]}" "${models[@]}" "$kit_cells" > "$out/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/compile.log" | tail -n 20
  fail "iverilog failed, see $out/compile.log"
fi

# An older Icarus leaves the delayed nets of the kit cells' timing checks
# undriven, which turns every clock gate and latch output into X.
if grep -q 'will not be driven' "$out/compile.log"; then
  fail "$(iverilog -V 2>&1 | head -n 1) does not drive the kit cells' delayed nets, use version 13 or later"
fi

# Simulate
status=0
timeout 120 vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1 || status=$?
grep '^FOURSTATE' "$out/sim.log" || true
[ $status -ne 124 ] || fail "vvp timed out after 120 s"
if grep -q 'not runnable' "$out/sim.log"; then
  grep 'Error' "$out/sim.log" | sort -u | head -n 5
  fail "vvp could not run the compiled bench, see $out/sim.log"
fi

checked=$(sed -n 's/^FOURSTATE PORTS //p' "$out/sim.log" | tr ' ' '\n' | sort)
missing=$(comm -23 <(echo "$ports") <(echo "$checked"))
[ -z "$missing" ] || fail "output ports not checked: $(echo $missing)"
extra=$(comm -13 <(echo "$ports") <(echo "$checked"))
[ -z "$extra" ] || fail "checked names that are not output ports: $(echo $extra)"

if [ $status -ne 0 ] || grep -q '^FOURSTATE FAIL' "$out/sim.log" || ! grep -q '^FOURSTATE PASS$' "$out/sim.log"; then
  fail "unknown control output or incomplete run (vvp exit $status), see $out/sim.log"
fi
echo "fourstate: $(echo "$ports" | wc -l) output ports checked in $(( $(date +%s) - start )) s"
