#!/bin/sh
set -e
if [ $# -ne 4 ]; then
  echo "usage: $0 PATCH TEST PATTERN WORK" >&2
  exit 2
fi
patch_file=$(realpath "$1")
test_name=$2
pattern=$3
here=$(cd "$(dirname "$0")" && pwd)
# SOURCE_ROOT names another copy of the sources, such as the patched copy of a release.
root=$(cd "${SOURCE_ROOT:-$here/../..}" && pwd)
name=$(basename "$1" .patch)
mkdir -p "$4"
work=$(realpath "$4")/bench_$name
rm -rf "$work"
mkdir -p "$work"
cp -RL "$root/rtl" "$work/"
patch -s -p1 -d "$work" < "$patch_file"

# BUILD
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
rtl=""
for file in $files; do rtl="$rtl $work/$file"; done
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module dawsonite_eva_tb --Mdir "$work/obj" -o bench \
  "$here/cells.v" "$root/tb/models/fakeregfile_64x64.v" "$root/tb/models/fakeregfile_128x64.v" $rtl \
  "$root/model/eva_model_pkg.sv" "$root/tb/dawsonite_eva_tb.sv" > "$work/build.log" 2>&1

# RUN
# The run must fail on the faulty RTL, and in the phase that looks for the fault.
cd "$root"
"$work/obj/bench" +test="$test_name" +period_ns=0.9375 > "$work/run.log" 2>&1 || true
grep -m 3 "ERROR" "$work/run.log" || true
if grep -q "^BENCH FAIL" "$work/run.log" && grep "ERROR" "$work/run.log" | head -1 | grep -q "$pattern"; then
  echo "$name: the $test_name run fails, as it must"
else
  echo "$name: the $test_name run does not fail with its first error on '$pattern'"
  exit 1
fi
