#!/bin/bash
# Reset X check of the top's netlist

# Every flop starts unknown and no value is deposited. The clocks run
# through the resets. XCHECK_STARTS=200 instead keeps the link clocks
# stopped until 200 ns after the resets rise, as at a power-up before the
# radios' PLLs lock.

set -o pipefail
cd "$(dirname "$0")/.." || exit 1

top_netlist=${TOP_NETLIST:-build/mlrx_top/synth.v}
link_netlist=${LINK_NETLIST:-build/mlrx_link/synth.v}
fault=${FAULT:-}
seconds=${XCHECK_TIMEOUT:-1800}
name=xcheck${fault:+_$fault}
python=${PYTHON_EXE:-python3}

fail() {
  echo "xcheck: FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp timeout $python; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
for file in "$top_netlist" "$link_netlist"; do
  [ -f "$file" ] || fail "$file does not exist"
done
out=build/checks/xcheck/$name
mkdir -p $out

# Synthesize the partition from a copy of the RTL with the event ingress's
# hold_valid reset taken out, for the check's own test
if [ "$fault" = reset ]; then
  copy=$out/fault
  rm -rf $copy
  mkdir -p $copy
  cp -r rtl $copy/rtl
  ln -s "$PWD/flow" $copy/flow
  sed -i '/^ *hold_valid <= 1.b0;$/d' $copy/rtl/link/mlrx_ingress.sv
  cmp -s rtl/link/mlrx_ingress.sv $copy/rtl/link/mlrx_ingress.sv && fail "no reset taken out"
  echo "xcheck: fault: hold_valid of mlrx_ingress has no reset"
  echo "xcheck: synthesizing the faulty partition"
  (cd $copy && LEVEL=mlrx_link yosys -c flow/synth.tcl > synth.log 2>&1) \
    || { tail -20 $copy/synth.log; fail "synthesis of the faulty partition"; }
  link_netlist=$copy/build/mlrx_link/synth.v
elif [ -n "$fault" ]; then
  fail "unknown fault $fault"
fi

# Write the port list, the cell models and the testbench
run=$out/xcheck
$python scripts/xcheck_ports.py "$top_netlist" mlrx_top $out/xcheck_ports.svh \
  "core_clk lclk0 lclk1 lclk2 lclk3 scan_clk core_rst_n lnk0_rst_n lnk1_rst_n lnk2_rst_n lnk3_rst_n" \
  || fail "port list of $top_netlist"
echo "xcheck: writing cell models"
MODELS=$out/cell_models.v yosys -q -c scripts/cell_models.tcl > $out/cell_models.log 2>&1 \
  || { tail -20 $out/cell_models.log; fail "cell models"; }
echo "xcheck: compiling $top_netlist and $link_netlist"
iverilog -g2012 -I $out -s xcheck_tb -o $run.vvp scripts/xcheck_tb.sv "$top_netlist" "$link_netlist" \
  $out/cell_models.v tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv \
  tb/models/fakeram7_256x32.sv > $run.compile.log 2>&1 \
  || { tail -20 $run.compile.log; fail "compilation"; }

# Run once for each start of the link clocks
status=0
logs=""
for start in ${XCHECK_STARTS:-0}; do
  log=$run.log
  [ "$start" -eq 0 ] || log=${run}_stopped.log
  logs="$logs $log"
  echo "xcheck: simulating with the link clocks starting at $start ns, log in $log"
  timeout "$seconds" vvp -n $run.vvp +link_start_ns=$start 2>&1 | tee $log | grep --line-buffered "^xcheck\|^XCHECK"
  [ "${PIPESTATUS[0]}" -eq 124 ] && fail "time-out after $seconds s"
  verdicts=$(grep -c "^XCHECK" $log)
  [ "$verdicts" -eq 1 ] || fail "$verdicts verdicts in $log"
  grep -q "^XCHECK PASS" $log || status=1
done
[ "$status" -eq 0 ] || fail "$(grep -h '^XCHECK' $logs | tr '\n' ' ')"
echo "xcheck: passed"
