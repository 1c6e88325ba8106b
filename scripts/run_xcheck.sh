#!/usr/bin/env bash
# Four-state reset checks of ipred in Icarus: no control output is X or Z once the resets have acted, and a fabric reset on the answering edge splits no configuration copy
set -uo pipefail

usage() {
  echo "usage: $0 [--netlist FILE.v|FILE.odb] [--selftest]"
  exit 2
}

selftest=0
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --selftest)
      selftest=1
      ;;
    --netlist)
      [ $# -ge 2 ] || usage
      netlist=$(realpath -m "$2")
      shift
      ;;
    *)
      usage
      ;;
  esac
  shift
done

cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/tb/xcheck}
python=${PYTHON:-python3}
mkdir -p "$out"

fail() {
  echo "XCHECK FAIL: $1"
  [ $selftest -eq 1 ] && echo "XCHECK SELFTEST FAIL: the broken design did not reach a verdict"
  exit 1
}

for tool in iverilog vvp yosys; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Design: the RTL as Yosys elaborates it, since Icarus cannot parse every RTL file, or a gate netlist
# with the kit's cell models. The selftest takes the broken stand-in the same way as the RTL, or the
# netlist with the asynchronous clear of the core reset synchronizer cut.
start=$SECONDS
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "$netlist does not exist"
  if [ $selftest -eq 1 ]; then
    $python tests/cases/xcheck_bad/break_reset.py "$netlist" "$out/netlist/broken.v" || fail "could not break the netlist"
    netlist=$out/netlist/broken.v
  fi
  if ! $python scripts/netlist_sim.py "$out/netlist" "$netlist" > "$out/files.txt" 2> "$out/netlist.log"; then
    cat "$out/netlist.log"
    fail "could not prepare the netlist"
  fi
  mapfile -t sources < "$out/files.txt"
else
  if [ $selftest -eq 1 ]; then
    design=(tests/cases/xcheck_bad/ipred.sv)
  else
    read -r -a design <<< "$($python -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
  fi
  top=$($python -c 'import json; print(json.load(open("design.json"))["top"])')
  if ! yosys -q -l "$out/convert.log" -p "
      read_verilog -lib sim/ICGx1_ASAP7_75t_L.v
      read_verilog -sv -lib sim/fakeram7_64x256.sv
      read_slang --top $top --ignore-assertions ${design[*]}
      hierarchy -check -top $top
      proc
      bwmuxmap
      opt_clean
      write_verilog -noattr $out/design.v" > /dev/null 2>&1; then
    tail -20 "$out/convert.log"
    fail "Yosys could not elaborate the design, see $out/convert.log"
  fi
  sources=(sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_L.v "$out/design.v")
fi
echo "design ready in $((SECONDS - start)) s"

# build
start=$SECONDS
if ! iverilog -g2012 -s reset_x_tb -o "$out/reset_x.vvp" "${sources[@]}" tb/reset_x_tb.sv > "$out/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/build.log" | tail -20
  fail "Icarus could not build the check, see $out/build.log"
fi
echo "Icarus build in $((SECONDS - start)) s"

# 1 both resets, 2 both with core_clk stopped, 3 fabric then core alone, 4 core alone with core_clk stopped then fabric,
# 5 and 6 fabric reset on the edge that answers a configuration request, before or after the edge
parts=(1 2 3 4 5 6)
jobs=${XCHECK_JOBS:-2}
start=$SECONDS
for part in "${parts[@]}"; do
  timeout 1800 vvp -n "$out/reset_x.vvp" +part=$part > "$out/part$part.log" 2>&1 &
  if [ $((part % jobs)) -eq 0 ]; then
    wait
  fi
done
wait
failed=0
for part in "${parts[@]}"; do
  log="$out/part$part.log"
  verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$log" | tail -1)
  grep -m 5 '^ERROR' "$log"
  echo "part $part: $(grep -E '^part [0-9]+:' "$log" | sed 's/^part [0-9]*: //') ${verdict:-no verdict (see $log)}"
  if [ "$verdict" != "XCHECK PASS" ]; then
    failed=$((failed + 1))
  fi
done
echo "simulation in $((SECONDS - start)) s"

if [ $selftest -eq 1 ]; then
  if [ $failed -eq ${#parts[@]} ]; then
    echo "XCHECK SELFTEST PASS: every part fails on the broken design"
    exit 0
  fi
  echo "XCHECK SELFTEST FAIL: the broken design passed $((${#parts[@]} - failed)) part(s)"
  exit 1
fi
if [ $failed -eq 0 ]; then
  echo "XCHECK PASS"
  exit 0
fi
echo "XCHECK FAIL"
exit 1
