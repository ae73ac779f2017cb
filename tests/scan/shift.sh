#!/usr/bin/env bash
# usage: shift.sh check|selftest DATABASE OUT
set -uo pipefail
cd "$(dirname "$0")/../.."

mode=$1
database=$2
out=$3
simulator=${SCAN_SIMULATOR:-verilator}
threads=${SCAN_THREADS:-4}
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
macros=(models/fakeram_256x128.sv models/fakeram7_256x32.sv models/fakeregfile_64x64.sv)

# Verilator has two states, so every run starts from zeros, from ones and
# from two random states, and a chain that the pattern does not fill shows
# up as a mismatch in at least one of them.
starts=("+verilator+rand+reset+0" "+verilator+rand+reset+1"
        "+verilator+rand+reset+2 +verilator+seed+1" "+verilator+rand+reset+2 +verilator+seed+2")

fail() {
    echo "$1"
    echo "SCAN FAIL"
    exit 1
}

# netlist, cell models and chains of one database
prepare() {
    local database=$1 out=$2
    mkdir -p "$out"
    [[ -f $database ]] || fail "no database $database"

    if ! DATABASE=$database NETLIST=$out/netlist.v \
            openroad -no_init -no_splash -threads 1 -exit tests/scan/netlist.tcl > "$out/netlist.log" 2>&1; then
        tail -5 "$out/netlist.log"
        fail "netlist not written from $database"
    fi

    local libraries=() threshold group
    for threshold in LVT RVT SLVT; do
        for group in AO INVBUF OA SIMPLE; do
            libraries+=("$(ls "$liberty"/asap7sc7p5t_${group}_${threshold}_TT_nldm_2*.lib* | head -1)")
        done
        libraries+=("$liberty/asap7sc7p5t_SEQ_${threshold}_TT_nldm_220123.lib")
    done
    {
        for library in "${libraries[@]}"; do
            echo "read_liberty -ignore_miss_func $library"
        done
        echo "write_verilog -noattr $out/cells.v"
    } > "$out/cells.ys"
    yosys -q -l "$out/cells.log" "$out/cells.ys" > /dev/null 2>&1 || fail "cell models not built (see $out/cells.log)"

    # Yosys reads no statetable, so the clock gates get their model by name.
    : > "$out/clock_gates.v"
    local gate
    for gate in $(grep -h -o -E "cell \(ICG[A-Za-z0-9_]+\)" "${libraries[@]}" | sed -E 's/cell \((.*)\)/\1/' | sort -u); do
        sed "s/^module CELL /module $gate /" tests/scan/clock_gate.v >> "$out/clock_gates.v"
    done
    [[ -s $out/clock_gates.v ]] || fail "no clock gate in the Liberty"
}

trace() {
    local out=$1 netlist=$2
    python3 tests/scan/chains.py "$netlist" --models "$out/cells.v" "$out/clock_gates.v" "${macros[@]}" \
        --report "$out/chains.txt" --include "$out/chains.svh" --instance "$out/instance.svh" \
        --order "$out/chain_order.txt" > "$out/trace.log" 2>&1
}

# builds NETLIST against the chains traced in OUT, and runs every start
simulate() {
    local out=$1 netlist=$2 build=$3
    mkdir -p "$build"
    local sources=(tests/scan/scan_shift_tb.sv "$netlist" "$out/cells.v" "$out/clock_gates.v" "${macros[@]}")
    if [[ $simulator == icarus ]]; then
        iverilog -g2012 -o "$build/shift.vvp" -I "$out" -s scan_shift_tb "${sources[@]}" > "$build/build.log" 2>&1 \
            || { tail -20 "$build/build.log"; return 2; }
        vvp -n "$build/shift.vvp" > "$build/start0.log" 2>&1
        return 0
    fi
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
        -I"$out" --top-module scan_shift_tb --Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1 \
        || { tail -20 "$build/build.log"; return 2; }
    local index
    for index in "${!starts[@]}"; do
        # shellcheck disable=SC2086
        "$build/obj/Vscan_shift_tb" ${starts[$index]} > "$build/start$index.log" 2>&1
    done
}

# chains that failed in one start's log, or "none"
failed_chains() {
    local failed
    failed=$(awk '$NF == "FAIL" && $1 ~ /^[0-9]+$/ {print $1}' "$1" | tr '\n' ' ')
    echo "${failed:-none}"
}

case $mode in
check)
    prepare "$database" "$out"
    trace "$out" "$out/netlist.v"
    traced=$?
    cat "$out/chains.txt" 2>/dev/null
    [[ $traced -eq 0 ]] || { cat "$out/trace.log"; fail "chains not traced"; }

    simulate "$out" "$out/netlist.v" "$out/sim" || fail "simulation not built"
    status=0
    for log in "$out"/sim/start*.log; do
        [[ $log == "$out/sim/start0.log" ]] && cat "$log"
        if grep -q -x "SCAN PASS" "$log"; then
            echo "$(basename "$log" .log): pass"
        else
            echo "$(basename "$log" .log): failed chains $(failed_chains "$log") (see $log)"
            status=1
        fi
    done
    [[ $status -eq 0 ]] || fail "shift simulation failed"
    echo "SCAN PASS"
    ;;

selftest)
    prepare "$database" "$out"
    trace "$out" "$out/netlist.v" || { cat "$out/trace.log"; fail "the intact netlist does not trace"; }

    broken=$out/broken
    mkdir -p "$broken"
    python3 tests/scan/break_chain.py "$out/netlist.v" "$out/chain_order.txt" "$broken/netlist.v" \
        > "$broken/break.log" 2>&1 || { cat "$broken/break.log"; fail "no broken copy made"; }
    cat "$broken/break.log"
    expected=$(awk '$1 == "expect" {$1 = ""; print}' "$broken/break.log" | xargs -n 1 | sort -n -u | tr '\n' ' ')
    status=0

    # the tracer must refuse the broken copy
    cp "$out/cells.v" "$out/clock_gates.v" "$broken/"
    if trace "$broken" "$broken/netlist.v"; then
        echo "FAIL tracer passed the broken copy"
        status=1
    elif grep -q "on no chain" "$broken/trace.log" && grep -q "^FAIL SE of" "$broken/trace.log"; then
        echo "PASS tracer: $(grep -c '^FAIL' "$broken/trace.log") faults, $(grep -m 1 'on no chain' "$broken/trace.log")"
    else
        echo "FAIL tracer failed for another reason (see $broken/trace.log)"
        status=1
    fi

    # the simulation of the broken copy against the intact chains must fail exactly the broken ones
    simulate "$out" "$broken/netlist.v" "$broken/sim" || fail "simulation of the broken copy not built"
    for log in "$broken"/sim/start*.log; do
        got=$(failed_chains "$log" | xargs -n 1 | sort -n -u | tr '\n' ' ')
        if grep -q -x "SCAN FAIL" "$log" && [[ $got == "$expected" ]]; then
            echo "PASS $(basename "$log" .log): chains $got failed as expected"
        else
            echo "FAIL $(basename "$log" .log): failed chains ${got:-none}, expected $expected (see $log)"
            status=1
        fi
    done
    [[ $status -eq 0 ]] || fail "self-test failed"
    echo "SCAN SELFTEST PASS"
    ;;

*)
    fail "unknown mode $mode"
    ;;
esac
