#!/usr/bin/env bash
# Scan shift simulation of a stitched block in Icarus, run from the project's root
#   scripts/scan_shift.sh [ndp_rank|craton_ndp] [--db FILE] [--chains FILE]
#                         [--child-db FILE] [--child-chains FILE]
# The defaults are build/BLOCK/place.odb and build/BLOCK/scan_chains.txt. For
# craton_ndp the partition's database and chain list give the rank chains.
set -euo pipefail

fail() {
  echo "scan_shift: $*" >&2
  echo "SCAN FAIL"
  exit 1
}

block=ndp_rank
db=
chains=
child_db=
child_chains=
while [ $# -gt 0 ]; do
  case $1 in
    ndp_rank|craton_ndp)
      block=$1
      shift
      ;;
    --db)
      [ $# -ge 2 ] || fail "--db needs a file"
      db=$2
      shift 2
      ;;
    --chains)
      [ $# -ge 2 ] || fail "--chains needs a file"
      chains=$2
      shift 2
      ;;
    --child-db)
      [ $# -ge 2 ] || fail "--child-db needs a file"
      child_db=$2
      shift 2
      ;;
    --child-chains)
      [ $# -ge 2 ] || fail "--child-chains needs a file"
      child_chains=$2
      shift 2
      ;;
    *)
      fail "unknown argument $1"
      ;;
  esac
done

for tool in openroad iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# Kit cells, read in place. The kit has Verilog for its RVT cells only.
kit_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit_cells=("$kit_dir"/asap7sc7p5t_*_RVT_TT_*.v)
[ -f "${kit_cells[0]}" ] || fail "missing kit cell models in $kit_dir"

# Inputs
# A database older than its RTL is refused unless it was named on purpose.
check_inputs() {
  local name=$1 db=$2 chains=$3
  shift 3
  [ -f "$db" ] || fail "missing database $db"
  [ -f "$chains" ] || fail "missing chain list $chains"
  local newer
  newer=$(find "$@" -name '*.sv' -newer "$db" | head -n 1)
  if [ -n "$newer" ]; then
    [ "$db" != "build/$name/place.odb" ] || fail "$db is older than $newer, rebuild it"
    echo "scan_shift: note: $db is older than $newer"
  fi
  echo "scan_shift: $name from $db ($(date -r "$db" '+%Y-%m-%d %H:%M')) and $chains"
}

db=${db:-build/$block/place.odb}
chains=${chains:-build/$block/scan_chains.txt}
if [ $block = craton_ndp ]; then
  child_db=${child_db:-build/ndp_rank/place.odb}
  child_chains=${child_chains:-build/ndp_rank/scan_chains.txt}
  check_inputs ndp_rank "$child_db" "$child_chains" rtl/lib rtl/rank
  check_inputs craton_ndp "$db" "$chains" rtl/lib rtl/rank rtl/top
else
  [ -z "$child_db$child_chains" ] || fail "only craton_ndp has a child"
  check_inputs ndp_rank "$db" "$chains" rtl/lib rtl/rank
fi

out=build/scan_shift/$block
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# Netlists
# Every rank chain of the top runs through a partition's chain c, on
# scan_in[14r+c], and leaves through its lockup latch.
child_map=
netlists=("$out/netlist.v")
models=()
if [ $block = craton_ndp ]; then
  mkdir -p "$out/ndp_rank"
  BLOCK=ndp_rank DB=$child_db CHAINS=$child_chains OUT=$out/ndp_rank \
    openroad -no_init -no_splash -exit scripts/scan_shift/dump.tcl > "$out/ndp_rank/dump.log" 2>&1 \
    || { tail -n 5 "$out/ndp_rank/dump.log"; fail "partition dump failed"; }
  rank_chains=$(sed -n 's/^  localparam int CHAINS = \([0-9]\+\);$/\1/p' "$out/ndp_rank/chains.svh")
  [ -n "$rank_chains" ] || fail "no chain count in $out/ndp_rank/chains.svh"
  child_map=$out/child_map.txt
  for rank in 0 1 2 3; do
    for (( chain = 0; chain < rank_chains; chain++ )); do
      echo "$(( rank * rank_chains + chain )) u_rank$rank $chain"
    done
  done > "$child_map"
  netlists+=("$out/ndp_rank/netlist.v")
  models=(models/*.sv)
fi

BLOCK=$block DB=$db CHAINS=$chains OUT=$out CHILD_CHAINS=$child_chains CHILD_MAP=$child_map \
  openroad -no_init -no_splash -exit scripts/scan_shift/dump.tcl > "$out/dump.log" 2>&1 \
  || { tail -n 5 "$out/dump.log"; fail "netlist dump failed"; }
grep '^scan_shift:' "$out/dump.log" || true

# LVT and SLVT cells have the same functions as their RVT twins, so the
# simulated copy of the netlist names the RVT cells.
sed -i -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "${netlists[@]}"

# Compile and shift
if ! timeout 900 iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
    scripts/scan_shift/scan_shift_tb.sv "${netlists[@]}" "${models[@]}" "${kit_cells[@]}" > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | tail -n 20
  fail "iverilog failed or timed out, see $out/compile.log"
fi
if grep -q 'will not be driven' "$out/compile.log"; then
  fail "$(iverilog -V 2>&1 | head -n 1) does not drive the kit cells' delayed nets, use version 13 or later"
fi

status=0
timeout 1800 vvp -n "$out/scan_shift.vvp" > "$out/sim.log" 2>&1 || status=$?
grep '^SCAN' "$out/sim.log" || true
[ $status -ne 124 ] || fail "vvp timed out after 1800 s"
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$out/sim.log"; then
  fail "chains broken or run incomplete (vvp exit $status), see $out/sim.log"
fi
echo "scan_shift: $block passed in $(( $(date +%s) - start )) s"
