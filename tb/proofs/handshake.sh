#!/bin/sh
set -e
if [ $# -lt 3 ] || [ $# -gt 5 ]; then
  echo "usage: $0 RTL WORK PASS|FAIL [ack_held|single_execute|same_ports [PATCH]]" >&2
  exit 2
fi
rtl=$(realpath "$1")
work=$2
expected=$3
checks=${4:-ack_held single_execute}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
# ABORT_WAIT sets the pause after an aborted request in rclk edges, so that a run without it can
# show what rests on it.
abort_wait=${ABORT_WAIT:-2}
if [ -n "$5" ]; then
  patch_file=$(realpath "$5")
  name=handshake_$(basename "$5" .patch)
elif [ "$checks" = same_ports ]; then
  echo "$0: same_ports compares RTL with a patched copy and needs the patch" >&2
  exit 2
else
  patch_file=
  name=handshake
fi

mkdir -p "$work"
work=$(realpath "$work")/$name
rm -rf "$work"
mkdir -p "$work"
cp "$here/cells.v" "$here/handshake_top.sv" "$work/"

# MUTANT
# A patch makes a copy of RTL. same_ports compares the two, the other checks read the copy alone.
if [ -n "$patch_file" ]; then
  mkdir -p "$work/mutant"
  cp -RL "$rtl" "$work/mutant/rtl"
  patch -s -p1 -d "$work/mutant" < "$patch_file"
  mutant=$work/mutant/rtl
fi

# DESIGN
# The register port, the clock muxes and the reset synchronizers stay, the rest is cut out.
cut="eva_ingress eva_queue eva_merge_tree eva_matcher eva_trigger eva_timebase"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
read_design() {
  printf 'read_slang --top dawsonite_eva'
  for module in $cut; do printf ' --blackboxed-module %s' "$module"; done
  printf ' cells.v %s/tb/models/fakeregfile_64x64.v %s/tb/models/fakeregfile_128x64.v' "$root" "$root"
  for file in $files; do printf ' %s/%s' "$1" "${file#rtl/}"; done
  printf '\nexpose -evert'
  for module in $cut; do printf ' dawsonite_eva/t:%s' "$module"; done
  printf '\ndelete =A:blackbox\n'
  printf 'expose dawsonite_eva/w:uclk_rst dawsonite_eva/w:rclk_rst'
  for signal in request acknowledge execute; do printf ' dawsonite_eva/w:u_regs.%s' "$signal"; done
  printf '\n'
}

# The miter of same_ports shares every input of the two copies, the cut points included, and
# compares every output.
{
  if [ "$checks" = same_ports ]; then
    for side in gold gate; do
      if [ "$side" = gold ]; then read_design "$rtl"; else read_design "$mutant"; fi
      printf 'hierarchy -top dawsonite_eva\nflatten\nrename dawsonite_eva %s\ndesign -stash %s\n' "$side" "$side"
    done
    printf 'design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n'
    printf 'miter -equiv -flatten -make_outputs gold gate miter\nhierarchy -top miter\n'
  else
    read_design "${mutant:-$rtl}"
  fi
  printf 'write_rtlil design.il\n'
} > "$work/design.ys"

cd "$work"
yosys -q -l design.log design.ys > /dev/null

# PROOFS
# The held acknowledge and the mutant comparison need rclk at the rate of the other proofs and
# the pause after an aborted request. A single execution holds with both clocks free.
result=0
for check in $checks; do
  case $check in
    ack_held|same_ports) settings="-set RCLK_STEPS 2 -set ABORT_WAIT $abort_wait" ;;
    single_execute) settings="-set FREE_CLOCKS 1" ;;
    *) echo "$0: no check $check" >&2; exit 2 ;;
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
  grep -h "Property proved\|was asserted in frame" "$check.log" | sed 's/^SBY *[0-9:]* //' || true
  echo "handshake $check${patch_file:+ on $(basename "$patch_file" .patch)}: ${status:-no result}, expected $expected"
  if [ "$status" != "$expected" ]; then result=1; fi
done
exit $result
