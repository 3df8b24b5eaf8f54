#!/bin/bash
# Scan shift simulation of one level

set -o pipefail
cd "$(dirname "$0")/.." || exit 1

level=${1:?usage: scripts/scan_sim.sh mlrx_link|mlrx_top}
fault=${FAULT:-}
stage=${SCAN_STAGE:-place}
seconds=${SCAN_SIM_TIMEOUT:-1800}
suffix=$([ "$stage" = place ] || echo "_$stage")
out=build/checks/$level$suffix
openroad="openroad -no_init -exit -threads 1"

fail() {
  echo "scan sim: FAIL: $*"
  exit 1
}

case $level in
  mlrx_link) define=LEVEL_LINK ;;
  mlrx_top) define=LEVEL_TOP ;;
  *) fail "unknown level $level" ;;
esac
for tool in openroad yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
mkdir -p "$out"

# Trace the chains of a level and write its netlist
trace() {
  local name=$1
  local database=build/$name/$stage.odb
  local folder=build/checks/$name$suffix
  [ -f "$database" ] || fail "$database does not exist"
  mkdir -p $folder
  echo "scan sim: tracing $database"
  DATABASE=$database CHAINS=$folder/chains.txt NETLIST=$folder/scan_netlist.v \
    BLOCK_CHAINS=$2 $openroad scripts/scan_chains.tcl > $folder/scan_chains.log 2>&1 \
    || { tail -20 $folder/scan_chains.log; fail "chain trace of $name"; }
  grep "^scan chains:" $folder/scan_chains.log
}

netlists=()
models=(tb/models/ICGx1_ASAP7_75t_R.sv tb/models/ICGx1_ASAP7_75t_SL.sv)
if [ "$level" = mlrx_top ]; then
  trace mlrx_link ""
  trace mlrx_top "mlrx_link build/checks/mlrx_link$suffix/chains.txt"
  netlists+=(build/checks/mlrx_link$suffix/scan_netlist.v)
  models+=(tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv)
else
  trace mlrx_link ""
fi

# Plant a fault in the level's own netlist, for the check's own test
netlist=$out/scan_netlist.v
if [ -n "$fault" ]; then
  netlist=$out/scan_netlist_$fault.v
  FAULT=$fault DATABASE=build/$level/$stage.odb ORDER=$out/chains.txt.order NETLIST=$netlist \
    $openroad scripts/scan_fault.tcl > $out/scan_fault_$fault.log 2>&1 \
    || { tail -20 $out/scan_fault_$fault.log; fail "fault $fault not planted"; }
  grep "^scan fault:" $out/scan_fault_$fault.log
fi
netlists+=("$netlist")

# Write the cell models from the kit's Liberty
echo "scan sim: writing cell models"
MODELS=$out/cell_models.v yosys -q -c scripts/cell_models.tcl > $out/cell_models.log 2>&1 \
  || { tail -20 $out/cell_models.log; fail "cell models"; }

# Compile and run
run=$out/scan_sim${fault:+_$fault}
echo "scan sim: compiling $level"
iverilog -g2012 -D$define -s scan_shift_tb -o $run.vvp scripts/scan_shift_tb.sv \
  "${netlists[@]}" $out/cell_models.v "${models[@]}" > $run.compile.log 2>&1 \
  || { tail -20 $run.compile.log; fail "compilation"; }
echo "scan sim: shifting, log in $run.log"
timeout "$seconds" vvp -n $run.vvp +chains=$out/chains.txt 2>&1 | tee $run.log \
  | grep --line-buffered "^scan sim\|^SCAN SIM"
[ "${PIPESTATUS[0]}" -eq 124 ] && fail "time-out after $seconds s"
verdicts=$(grep -c "^SCAN SIM" $run.log)
[ "$verdicts" -eq 1 ] || fail "$verdicts verdicts in $run.log"
if grep -q "^SCAN SIM PASS" $run.log; then
  echo "scan sim: $level passed"
else
  fail "$level: $(grep '^SCAN SIM' $run.log)"
fi
