#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
out=${FOUR_STATE_OUT:-build/four_state}
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$out"

# Icarus does not elaborate the RTL's arrays of structures, so Yosys first writes the design as plain
# Verilog processes (assertions left out). Macros and the clock gate stay cells.
if ! yosys -q -l "$out/yosys.log" -p "
    read_verilog -lib tb/fakeram_256x128.v tb/fakeram_256x64.v tests/four_state/blackbox_cells.v
    read_slang $(ls rtl/*.sv | tr '\n' ' ') --top rx_dte --ignore-assertions
    hierarchy -top rx_dte
    proc
    bwmuxmap
    bmuxmap
    demuxmap
    opt_clean
    write_verilog -noattr $out/rx_dte.v" > /dev/null 2>&1; then
  tail -n 20 "$out/yosys.log"
  echo "FOUR_STATE FAIL: yosys could not read the RTL"
  exit 1
fi

# The kit fakeram model has a specify path that Icarus does not parse; the corrected models in tb/ give
# unknown read data in a cycle without ce_in in the same way. The clock gate is the kit's own model.
if ! iverilog -g2012 -gno-specify -o "$out/rx_dte_four_state.vvp" -s rx_dte_four_state_tb \
    tests/four_state/rx_dte_four_state_tb.sv "$out/rx_dte.v" tb/fakeram_256x128.v tb/fakeram_256x64.v \
    tests/four_state/icg_cell.v "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/iverilog.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/iverilog.log"
  echo "FOUR_STATE FAIL: iverilog could not build the simulation"
  exit 1
fi

# Arguments go to the simulation: +skip_rst_n or +skip_presetn leaves a reset out, which must fail.
vvp -n "$out/rx_dte_four_state.vvp" "$@" > "$out/vvp.log" 2>&1
status=$?
cat "$out/vvp.log"
if [ $status -ne 0 ] || ! grep -q "^FOUR_STATE PASS$" "$out/vvp.log" || grep -q "FOUR_STATE FAIL" "$out/vvp.log"; then
  echo "FOUR_STATE FAIL: see $out/vvp.log"
  exit 1
fi
