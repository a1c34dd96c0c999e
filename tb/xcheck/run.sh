#!/usr/bin/env bash
# Four-state reset check of the netlists

set -euo pipefail
cd "$(dirname "$0")/../.."

top_results=build/top/results/asap7/pimc_top/base
branch_results=build/branch/results/asap7/pimc_branch/base
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
work=${XCHECK_WORK:-build/xcheck}

# Pick each level's final netlist once it exists, else its synthesized one
pick_netlist() {
  if [ -f "$1/6_final.v" ]; then
    echo "$1/6_final.v"
  else
    echo "$1/1_2_yosys.v"
  fi
}
top_netlist=${1:-${TOP_NETLIST:-$(pick_netlist "$top_results")}}
branch_netlist=${2:-${BRANCH_NETLIST:-$(pick_netlist "$branch_results")}}

for file in "$top_netlist" "$branch_netlist" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  if [ ! -f "$file" ]; then
    echo "xcheck: $file not found"
    echo "XCHECK FAIL"
    exit 1
  fi
done
echo "xcheck: top netlist $top_netlist"
echo "xcheck: partition netlist $branch_netlist"
mkdir -p "$work"
start=$(date +%s)

# Map LVT and SLVT cells onto the RVT models
# The kit ships Verilog for RVT only. The other flavours have the same pins and function,
# so each gets a wrapper around its RVT model.
awk '
BEGIN { print "`timescale 1ns/10ps" }
/^module [A-Za-z0-9_]+_ASAP7_75t_R *\(/ {
  name = $2
  sub(/_ASAP7_75t_R.*/, "", name)
  ports = $0
  sub(/^[^(]*\(/, "", ports)
  sub(/\).*$/, "", ports)
  declarations = ""
  in_header = 1
  next
}
in_header && /^[ \t]*(input|output)/ {
  declarations = declarations $0 "\n"
  next
}
in_header {
  split("L SL", flavours, " ")
  for (index_vt = 1; index_vt <= 2; index_vt++) {
    printf "module %s_ASAP7_75t_%s (%s);\n%s  %s_ASAP7_75t_R u_cell (%s);\nendmodule\n\n",
           name, flavours[index_vt], ports, declarations, name, ports
  }
  in_header = 0
}' "$kit"/asap7sc7p5t_*_RVT_*.v > "$work/vt_wrappers.v"

# Compile the testbench, the cells, the SRAM model and both netlists
echo "xcheck: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -o "$work/xcheck.vvp" -s pimc_xcheck_tb \
  tb/xcheck/pimc_xcheck_tb.sv "$work/vt_wrappers.v" \
  "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v \
  tb/models/fakeregfile_64x64.sv "$top_netlist" "$branch_netlist" \
  > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; echo "XCHECK FAIL"; exit 1; }
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" || true
echo "xcheck: compiled in $(( $(date +%s) - start )) s"

# Simulate and take the verdict from the last line
vvp -n "$work/xcheck.vvp" 2>&1 | grep -v '\$finish called' | tee "$work/xcheck.log"
seconds=$(( $(date +%s) - start ))
verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$work/xcheck.log" | tail -n 1 || true)
echo "xcheck: done in $seconds s"
if [ "$verdict" != "XCHECK PASS" ]; then
  [ -n "$verdict" ] || echo "XCHECK FAIL"
  exit 1
fi
