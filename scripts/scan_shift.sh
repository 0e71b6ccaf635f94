#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

# status 2 tells a run that could not be made from one that found a bad chain (status 1)
fail() {
    echo "scan shift cannot run: $*"
    exit 2
}

level=${1:-}
case "$level" in
    tpa_bank)
        netlist=${2:-build/tpa_bank/6_final.v}
        bank=
        ;;
    jadraque_tpa)
        netlist=${2:-build/jadraque_tpa/6_final.v}
        bank=${3:-build/tpa_bank/6_final.v}
        ;;
    *)
        echo "usage: $0 tpa_bank [NETLIST] | jadraque_tpa [TOP_NETLIST [BANK_NETLIST]]"
        exit 2
        ;;
esac

edit=${SCAN_EDIT:-}
seed=${SCAN_SEED:-1}
time_limit=${SCAN_TIMEOUT:-1800}
out=${SCAN_BUILD:-build/scan}/$level${edit:+_$(basename "$edit" .edit)}

for tool in tclsh yosys verilator python3 timeout make; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$netlist" $bank $edit; do
    [ -s "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"

# cell models from the flow's typical libraries
libraries=$(tclsh <<'EOF'
source flow/common/platform.tcl
puts [join [lsearch -all -inline -not -exact [corner_libraries tt] $sram_lib] "\n"]
EOF
) || fail "cannot list the libraries from flow/common/platform.tcl"
reads=
for library in $libraries; do
    [ -f "$library" ] || fail "missing $library"
    reads+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v" >/dev/null \
    || fail "yosys could not read the libraries (log $out/cells.log)"

# chains in the netlist
models=("$out/cells.v" tests/scan/ICGx1_ASAP7_75t_R.v rtl/models/fakeregfile_128x64.v)
simulated=$netlist
trace=(python3 tests/scan/scan_chains.py trace --level "$level" --netlist "$netlist"
       --models "${models[@]}" --report "$out/chains.json" --stubs "$out/stubs.v")
[ -n "$bank" ] && trace+=(--bank "$bank")
if [ -n "$edit" ]; then
    simulated=$out/${level}_edited.v
    trace+=(--edit "$edit" --edited "$simulated")
fi
start=$SECONDS
timeout "$time_limit" "${trace[@]}" | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "netlist trace failed or ran over $time_limit s (log $out/trace.log)"
echo "netlist trace took $((SECONDS - start)) s"

# shift long enough to see a chain 512 cycles longer than the longest traced
read -r chains cycles < <(python3 -c "
import json, sys
chains = json.load(open(sys.argv[1]))['chains']
print(len(chains), max(chain['flops'] for chain in chains) + 1024)" "$out/chains.json") \
    || fail "no chain report"

# build
# a few thousand cycles run in well under a second, so the C++ is compiled without optimization.
start=$SECONDS
timeout "$time_limit" verilator --cc --exe --build -j 2 --top-module "$level" --prefix Vdesign \
    -Mdir "$out/obj" -o scan_shift_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --x-initial unique -Wno-fatal -Wno-PINMISSING \
    "$simulated" $bank "${models[@]}" "$out/stubs.v" tests/scan/scan_shift_tb.cpp \
    >"$out/build.log" 2>&1 || fail "verilator build failed or ran over $time_limit s (log $out/build.log)"
echo "verilator build took $((SECONDS - start)) s"

# shift
start=$SECONDS
timeout "$time_limit" "$out/obj/scan_shift_tb" +cycles="$cycles" +chains="$chains" +seed="$seed" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" >"$out/shift.log" \
    || fail "simulation failed or ran over $time_limit s (log $out/shift.log)"
echo "simulation of $cycles shift cycles took $((SECONDS - start)) s"

python3 tests/scan/scan_chains.py compare --report "$out/chains.json" --log "$out/shift.log" \
    --cycles "$cycles" | tee "$out/result.log"
status=${PIPESTATUS[0]}
[ "$status" -le 1 ] || fail "the simulation log could not be read"
exit "$status"
