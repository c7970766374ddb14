#!/bin/bash
# Usage: tests/levels/run.sh [RTL_FOLDER]
# Builds the bench against a copy of the RTL (rtl/ by default) for each value of LEVELS in LEVELS_VALUES,
# each in a folder of its own, and runs the runs that hold directed cases stated for every value of
# LEVELS. LEVELS_RUNS names fewer of them.
set -u
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
base=${LEVELS_OUT:-build/levels}
jobs=${LEVELS_JOBS:-4}
values=${LEVELS_VALUES:-2 4}
runs=${LEVELS_RUNS:-miss small backpressure resets latency}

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
rm -rf "$base"
mkdir -p "$base"
if ! python3 - "$rtl" $runs > "$base/files.txt" <<'PYTHON'
import json, os, sys
rtl, runs = sys.argv[1], sys.argv[2:]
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

status=0
grep '^run ' "$base/files.txt" | cut -d' ' -f2- > "$base/runs.txt"
if [ "$(wc -l < "$base/runs.txt")" -ne "$(echo $runs | wc -w)" ]; then
  echo "levels: design.json has $(wc -l < "$base/runs.txt") of the runs $runs"
  status=1
fi
bench_files=$(awk '$1 == "bench" { print $2 }' "$base/files.txt" | tr '\n' ' ')
includes=$(awk '$1 == "inc" { print "-I" $2 }' "$base/files.txt" | tr '\n' ' ')
bench_top=$(awk '$1 == "top" { print $2 }' "$base/files.txt")

# Copy of the RTL whose top has LEVELS = $1, and the bench built against it, in $base/$1
build() {
  local out=$base/$1
  local sources=""
  local kind name
  mkdir -p "$out/rtl" "$out/runs"
  while read -r kind name; do
    if [ "$kind" = rtl ]; then
      if [ ! -f "$name" ]; then
        echo "levels: $name not found"
        return 1
      fi
      cp "$name" "$out/rtl/"
      sources="$sources $out/rtl/$(basename "$name")"
    fi
  done < "$base/files.txt"

  sed -i "s/parameter int LEVELS = 3/parameter int LEVELS = $1/" "$out/rtl/rx_dte.sv"
  if ! grep -q "parameter int LEVELS = $1" "$out/rtl/rx_dte.sv"; then
    echo "levels: no LEVELS default of 3 to set to $1 in $out/rtl/rx_dte.sv"
    return 1
  fi

  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module "$bench_top" \
      -o bench --x-initial unique --x-assign unique $includes tests/levels/icg_cell.sv tb/fakeram_256x128.v \
      tb/fakeram_256x64.v $sources $bench_files > "$out/build.log" 2>&1 ||
     ! make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "levels: the bench at LEVELS $1 did not build, see $out/build.log"
    return 1
  fi
}

built=""
for value in $values; do
  if build "$value"; then
    built="$built $value"
  else
    status=1
  fi
done

# Runs, each from the project's root with the design's plusargs and the clock period last
for value in $built; do
  index=0
  while read -r plusargs; do
    index=$((index + 1))
    log=$base/$value/runs/$index
    ( timeout 600 "$base/$value/obj/bench" $plusargs +period_ns=0.941 > "$log.log" 2>&1
      echo $? > "$log.rc" ) &
    while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
      sleep 1
    done
  done < "$base/runs.txt"
done
wait

for value in $values; do
  index=0
  while read -r plusargs; do
    index=$((index + 1))
    log=$base/$value/runs/$index.log
    rc=$(cat "$base/$value/runs/$index.rc" 2>/dev/null || echo missing)
    if [ "$rc" = 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" &&
       ! grep -q '%Error' "$log" && ! grep -qi 'assertion failed' "$log"; then
      echo "levels: LEVELS $value $plusargs pass"
    else
      echo "levels: LEVELS $value $plusargs FAIL (exit $rc), see $log"
      grep -m 3 -E 'ERROR|%Error|BENCH FAIL' "$log" 2>/dev/null | cut -c1-240
      status=1
    fi
  done < "$base/runs.txt"
done

[ $status -eq 0 ] && verdict PASS
verdict FAIL
