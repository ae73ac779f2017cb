#!/usr/bin/env bash
# usage: run.sh OUT [FAULT], with FAULT one of out_valid, axil_bvalid
set -u
cd "$(dirname "$0")/../.."
out=$1
fault=${2:-}
mkdir -p "$out"
rm -f "$out"/*.sv "$out"/*.v "$out"/*.vvp "$out"/*.log

# scratch copy of one RTL file with a reset left out
case "$fault" in
  "") ;;
  out_valid)
    faulty=rtl/bandolier_output.sv
    perl -0pe "s/(if \(reset\) begin\n\s*)out_valid_q <= 1'b0;\n\s*/\$1/" $faulty > "$out/$(basename $faulty)" ;;
  axil_bvalid)
    faulty=rtl/bandolier_registers.sv
    perl -0pe "s/(if \(reg_reset\) begin\n\s*)axil_bvalid_q <= 1'b0;/\$1/" $faulty > "$out/$(basename $faulty)" ;;
  *)
    echo "FOURSTATE FAIL: unknown fault $fault"
    exit 2 ;;
esac
if [ -n "$fault" ] && cmp -s $faulty "$out/$(basename $faulty)"; then
  echo "FOURSTATE FAIL: the $fault fault did not apply to $faulty"
  exit 2
fi

files=()
for file in $(jq -r '.files[]' design.json); do
  if [ -f "$out/$(basename $file)" ]; then
    files+=("$out/$(basename $file)")
  else
    files+=("$file")
  fi
done
macros=$(jq -r '.macros[]' design.json)
models=()
blackboxes=()
for macro in $macros; do
  models+=("models/$macro.sv")
  blackboxes+=(--blackboxed-module "$macro")
done

# Icarus cannot elaborate the RTL itself, so it simulates the design as Yosys reads it. After
# proc every flop and its reset stay as written, and an unknown select turns a mux output
# unknown, which is stricter than an if statement in RTL simulation.
top=$(jq -r '.top' design.json)
if ! yosys -q -l "$out/yosys.log" -p "read_slang --keep-hierarchy --compat=vcs --ignore-assertions --top $top \
    ${blackboxes[*]} ${models[*]} ${files[*]}; setattr -unset init; proc; bwmuxmap; opt_clean; \
    write_verilog -noattr $out/$top.v" > /dev/null; then
  echo "FOURSTATE FAIL: yosys could not read the RTL (see $out/yosys.log)"
  exit 2
fi

if ! iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb tests/fourstate/fourstate_tb.sv "$out/$top.v" \
    "${models[@]}" > "$out/iverilog.log" 2>&1; then
  cat "$out/iverilog.log"
  echo "FOURSTATE FAIL: iverilog could not build the bench (see $out/iverilog.log)"
  exit 2
fi

vvp -n "$out/fourstate.vvp" > "$out/fourstate.log" 2>&1
status=$?
cat "$out/fourstate.log"
if [ $status -ne 0 ] || grep -q "FOURSTATE FAIL" "$out/fourstate.log" || ! grep -q -x "FOURSTATE PASS" "$out/fourstate.log"; then
  exit 1
fi
