#!/bin/sh
set -e
if [ $# -ne 3 ] || [ -z "$SIMULATE" ]; then
  echo "usage: SIMULATE='COMMAND' $0 PATCH|- WORK PASS|FAIL" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
# SOURCE_ROOT names another copy of the sources, such as the patched copy of a release, and
# PERIOD_NS another uclk period.
root=$(cd "${SOURCE_ROOT:-$here/../..}" && pwd)
name=$([ "$1" = "-" ] && echo rtl || basename "$1" .patch)
mkdir -p "$2"
work=$(realpath "$2")/four_state_$name
rm -rf "$work"
mkdir -p "$work"
cp -RL "$root/rtl" "$work/"
if [ "$1" != "-" ]; then
  patch -s -p1 -d "$work" < "$(realpath "$1")"
fi

# SOURCES
python3 - "$root" "$work" > "$work/bench.f" <<'PYTHON'
import json, sys
root, work = sys.argv[1], sys.argv[2]
design = json.load(open(f"{root}/design.json"))
for path in ["tb/proofs/cells.v", "tb/models/fakeregfile_64x64.v", "tb/models/fakeregfile_128x64.v"]:
    print(f"{root}/{path}")
for path in design["files"]:
    print(f"{work}/{path}")
for path in design["bench"]["files"]:
    print(f"{root}/{path}")
PYTHON
python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
  "$root/design.json" > "$work/runs.txt"

# RUNS
# Every run of the list must end with the bench's verdict line; a run without one could not run.
cd "$work"
passed=0
failed=0
index=0
while read -r arguments; do
  index=$((index + 1))
  # shellcheck disable=SC2086
  $SIMULATE -f bench.f $arguments +period_ns="${PERIOD_NS:-0.9375}" > "run_$index.log" 2>&1 || true
  if grep -q "^BENCH PASS" "run_$index.log"; then
    passed=$((passed + 1))
  elif grep -q "^BENCH FAIL" "run_$index.log"; then
    failed=$((failed + 1))
    echo "$arguments: BENCH FAIL, $(grep -m 1 ERROR "run_$index.log")"
  else
    echo "$arguments: no verdict, see $work/run_$index.log"
    exit 1
  fi
done < runs.txt
if [ "$index" -eq 0 ]; then
  echo "no bench runs listed in design.json"
  exit 1
fi
echo "$name: $passed of $index runs passed in four states"
if [ "$3" = "PASS" ] && [ "$failed" -eq 0 ]; then exit 0; fi
if [ "$3" = "FAIL" ] && [ "$failed" -gt 0 ]; then
  echo "$name: the bench fails on it, as it must"
  exit 0
fi
exit 1
