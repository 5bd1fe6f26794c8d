#!/bin/sh
set -e
if [ $# -ne 3 ]; then
  echo "usage: $0 RTL WORK PASS|FAIL" >&2
  exit 2
fi
rtl=$(realpath "$1")
work=$2
expected=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

mkdir -p "$work"
work=$(realpath "$work")/handshake
rm -rf "$work"
mkdir -p "$work"
cp "$here/cells.v" "$here/handshake_top.sv" "$work/"

# DESIGN
# The register port, the clock muxes and the reset synchronizers stay, the rest is cut out.
cut="eva_ingress eva_queue eva_merge_tree eva_matcher eva_trigger eva_timebase"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
{
  printf 'read_slang --top dawsonite_eva'
  for module in $cut; do printf ' --blackboxed-module %s' "$module"; done
  printf ' cells.v %s/tb/models/fakeregfile_64x64.v %s/tb/models/fakeregfile_128x64.v' "$root" "$root"
  for file in $files; do printf ' %s/%s' "$rtl" "${file#rtl/}"; done
  printf '\nexpose -evert'
  for module in $cut; do printf ' dawsonite_eva/t:%s' "$module"; done
  printf '\ndelete =A:blackbox\n'
  printf 'expose dawsonite_eva/w:uclk_rst dawsonite_eva/w:rclk_rst'
  for signal in request acknowledge execute; do printf ' dawsonite_eva/w:u_regs.%s' "$signal"; done
  printf '\nwrite_rtlil design.il\n'
} > "$work/design.ys"

cd "$work"
yosys -q -l design.log design.ys > /dev/null

# PROOFS
# The held acknowledge needs rclk at the rate of the other proofs and a pause of two rclk edges
# after an aborted request. A single execution holds with both clocks free.
result=0
for check in ack_held single_execute; do
  case $check in
    ack_held) settings="-set RCLK_STEPS 2 -set ABORT_WAIT 2" ;;
    single_execute) settings="-set FREE_CLOCKS 1" ;;
  esac
  cat > "$check.sby" <<SBY
[options]
mode prove
timeout 600
vcd_sim on

[engines]
abc scorr; pdr

[script]
read_rtlil design.il
read_verilog -sv -formal handshake_top.sv
chparam -set CHECK "$check" $settings handshake_top
hierarchy -top handshake_top
proc
flatten
setundef -undriven -anyseq
opt_clean
clk2fflogic
techmap
opt -fast
setundef -zero -init
setundef -zero
opt -fast

[files]
design.il
handshake_top.sv
SBY
  sby -f "$check.sby" > "$check.log" 2>&1 || true
  status=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$check.log" | tail -1)
  grep -h "Property proved\|was asserted in frame" "$check.log" | sed 's/^SBY [0-9:]* //' || true
  echo "handshake $check: ${status:-no result}, expected $expected"
  if [ "$status" != "$expected" ]; then result=1; fi
done
exit $result
