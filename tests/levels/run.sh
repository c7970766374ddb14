#!/bin/bash
# Usage: tests/levels/run.sh [RTL_FOLDER]
# Builds the bench against a copy of the RTL (rtl/ by default) whose top has LEVELS = 2, and runs the
# runs that hold directed cases stated for both values of LEVELS. LEVELS_RUNS names fewer of them.
set -u
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
out=${LEVELS_OUT:-build/levels}
jobs=${LEVELS_JOBS:-4}
runs=${LEVELS_RUNS:-miss small backpressure resets}

verdict() {
  echo "LEVELS $1"
  [ "$1" = PASS ]
  exit $?
}

for tool in verilator make python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "levels: $tool not found"
    verdict FAIL
  fi
done

# RTL and bench files as the design names them
rm -rf "$out"
mkdir -p "$out/rtl" "$out/runs"
if ! python3 - "$rtl" "$out" $runs > "$out/files.txt" <<'PYTHON'
import json, os, sys
rtl, out, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open("design.json"))
for name in design["files"]:
    print("rtl", os.path.join(rtl, os.path.basename(name)))
bench = design["bench"]
for name in bench["files"]:
    print("bench", name)
for name in bench["inc"]:
    print("inc", name)
print("top", bench["top"])
for plusargs in bench["plusargs"]:
    test = [word for word in plusargs.split() if word.startswith("+test=")]
    if test and test[0][len("+test="):] in runs:
        print("run", plusargs)
PYTHON
then
  echo "levels: design.json could not be read"
  verdict FAIL
fi

sources=""
while read -r kind value; do
  if [ "$kind" = rtl ]; then
    if [ ! -f "$value" ]; then
      echo "levels: $value not found"
      verdict FAIL
    fi
    cp "$value" "$out/rtl/"
    sources="$sources $out/rtl/$(basename "$value")"
  fi
done < "$out/files.txt"

# LEVELS = 2 in the copy of the top
top=$out/rtl/rx_dte.sv
sed -i 's/parameter int LEVELS = 3/parameter int LEVELS = 2/' "$top"
if ! grep -q 'parameter int LEVELS = 2' "$top"; then
  echo "levels: no LEVELS default of 3 to set to 2 in $top"
  verdict FAIL
fi

# Build
bench_files=$(awk '$1 == "bench" { print $2 }' "$out/files.txt" | tr '\n' ' ')
includes=$(awk '$1 == "inc" { print "-I" $2 }' "$out/files.txt" | tr '\n' ' ')
bench_top=$(awk '$1 == "top" { print $2 }' "$out/files.txt")
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module "$bench_top" \
    -o bench --x-initial unique --x-assign unique $includes tests/levels/icg_cell.sv tb/fakeram_256x128.v \
    tb/fakeram_256x64.v $sources $bench_files > "$out/build.log" 2>&1 ||
   ! make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "levels: the bench did not build, see $out/build.log"
  verdict FAIL
fi

# Runs, each from the project's root with the design's plusargs and the clock period last
status=0
grep '^run ' "$out/files.txt" | cut -d' ' -f2- > "$out/runs.txt"
if [ "$(wc -l < "$out/runs.txt")" -ne "$(echo $runs | wc -w)" ]; then
  echo "levels: design.json has $(wc -l < "$out/runs.txt") of the runs $runs"
  status=1
fi
index=0
while read -r plusargs; do
  index=$((index + 1))
  ( timeout 600 "$out/obj/bench" $plusargs +period_ns=0.941 > "$out/runs/$index.log" 2>&1
    echo $? > "$out/runs/$index.rc" ) &
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    sleep 1
  done
done < "$out/runs.txt"
wait

index=0
while read -r plusargs; do
  index=$((index + 1))
  log=$out/runs/$index.log
  rc=$(cat "$out/runs/$index.rc" 2>/dev/null || echo missing)
  if [ "$rc" = 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" &&
     ! grep -q '%Error' "$log" && ! grep -qi 'assertion failed' "$log"; then
    echo "levels: $plusargs pass"
  else
    echo "levels: $plusargs FAIL (exit $rc), see $log"
    grep -m 3 -E 'ERROR|%Error|BENCH FAIL' "$log" | cut -c1-240
    status=1
  fi
done < "$out/runs.txt"

[ $status -eq 0 ] && verdict PASS
verdict FAIL
