#!/bin/bash
set -u

fail() {
  echo "SCAN_SHIFT FAIL: $1"
  exit 1
}

# With --broken a link of one chain is cut first, and the run passes only if the check fails there
broken=0
if [ "${1:-}" = "--broken" ]; then
  broken=1
  shift
fi
if [ -z "${1:-}" ]; then
  fail "usage: $0 [--broken] DATABASE.odb|NETLIST.v [STITCH_REPORT]"
fi
[ -f "$1" ] || fail "no database or netlist $1"
design=$(realpath "$1")
report=""
if [ -n "${2:-}" ]; then
  [ -f "$2" ] || fail "no stitch report $2"
  report=$(realpath "$2")
fi

cd "$(dirname "$0")/../.."
here=tests/scan_shift
out=${SCAN_SHIFT_OUT:-build/scan}
broken_chain=7
seeds="1 2"
for tool in openroad yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# The stitch writes scan_chains.rpt to the reports folder beside the results, and the clock-tree
# stage's re-order scan_chains_cts.rpt, which holds for every later database
if [ -z "$report" ]; then
  reports=$(dirname "$design" | sed 's#/results/#/reports/#')
  for candidate in $reports/scan_chains_cts.rpt $reports/scan_chains.rpt; do
    if [ -f "$candidate" ]; then
      report=$candidate
      break
    fi
  done
fi

name=$(basename "$design")
name=${name%.*}
if [ $broken -eq 1 ]; then
  name=${name}_broken
fi
work=$out/$name
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# NETLIST
case "$design" in
  *.odb)
    SCAN_SHIFT_DATABASE=$design SCAN_SHIFT_NETLIST=$work/netlist.v \
      timeout 600 openroad -no_init -exit $here/write_netlist.tcl > "$work/openroad.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -s "$work/netlist.v" ]; then
      tail -n 20 "$work/openroad.log"
      fail "openroad could not write the netlist (status $status)"
    fi
    ;;
  *.v)
    cp "$design" "$work/netlist.v"
    ;;
  *)
    fail "$design is neither a database nor a netlist"
    ;;
esac

if [ $broken -eq 1 ]; then
  mv "$work/netlist.v" "$work/good.v"
  if ! timeout 300 python3 tests/cases/scan/cut_chain.py "$work/good.v" "$work/netlist.v" $broken_chain; then
    fail "could not derive the broken netlist"
  fi
fi

# CELL MODELS
# Without -lib, read_liberty builds behavioural models from the cell functions, which are the
# same in every corner.
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_*.lib* 2> /dev/null)
[ -n "$libraries" ] || fail "no ASAP7 Liberty files under $FLOW_HOME/platforms/asap7/lib/NLDM"
script=""
for library in $libraries; do
  script="$script read_liberty -ignore_miss_func $library;"
done
if ! timeout 600 yosys -q -l "$work/yosys.log" -p "$script write_verilog -noattr $work/cells.v" > /dev/null 2>&1; then
  tail -n 20 "$work/yosys.log"
  fail "yosys could not read the Liberty files"
fi

# Clock gates of every size take the one model, and physical cells are empty
{
  for master in $(grep -oE '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "$work/netlist.v" | sort -u); do
    printf 'module %s (output GCLK, input ENA, input SE, input CLK);\n' "$master"
    printf '  integrated_clock_gate u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n'
  done
  for master in $(grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+ ' "$work/netlist.v" | sort -u); do
    printf 'module %s ();\nendmodule\n' "$master"
  done
} > "$work/cell_wrappers.v"

# CHAIN TRACE
# A chain that cannot be traced still goes to the simulation, which then measures it.
python3 $here/scan_chains.py trace "$work/netlist.v" ${report:+--report "$report"} \
  --svh "$work/chains.svh" --json "$work/chains.json" | tee "$work/trace.log"
[ -s "$work/chains.json" ] || fail "the chain trace stopped"

# SIMULATION
if ! timeout 3600 verilator --binary --timing -j 4 --build-jobs 4 --threads 1 \
    --top-module rx_dte_scan_shift_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -Mdir "$work/obj" -I"$work" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    $here/rx_dte_scan_shift_tb.sv "$work/netlist.v" "$work/cells.v" "$work/cell_wrappers.v" \
    $here/integrated_clock_gate.v $here/fakeram_256x128_stub.v $here/fakeram_256x64_stub.v \
    > "$work/verilator.log" 2>&1; then
  grep -E '%Error' "$work/verilator.log" | head -n 20
  tail -n 5 "$work/verilator.log"
  fail "verilator could not build the simulation"
fi
built=$(date +%s)

# Initial flop states and the input noise differ between the seeds
logs=""
for seed in $seeds; do
  log=$work/simulation_$seed.log
  timeout 1800 "$work/obj/Vrx_dte_scan_shift_tb" +verilator+seed+$seed +verilator+rand+reset+2 > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^SHIFT done" "$log"; then
    tail -n 20 "$log"
    fail "simulation with seed $seed stopped (status $status)"
  fi
  logs="$logs $log"
done
finish=$(date +%s)
echo "netlist and build $((built - start)) s, simulation $((finish - built)) s"

# VERDICT
if [ $broken -eq 1 ]; then
  python3 $here/scan_chains.py verdict "$work/chains.json" $logs --expect-fail $broken_chain
else
  python3 $here/scan_chains.py verdict "$work/chains.json" $logs
fi
