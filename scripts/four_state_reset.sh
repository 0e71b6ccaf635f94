#!/usr/bin/env bash
# four-state simulation of the whole block in Icarus: no control output may be unknown after
# reset; the same run without a reset must fail, which shows that the check can see an X
set -eu
cd "$(dirname "$0")/.."
out=build/four_state
mkdir -p "$out"

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "missing cell models: $cells"; exit 1; }
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

iverilog -g2012 -o "$out/sim" -s four_state_tb $rtl rtl/models/fakeregfile_128x64.v "$cells" tests/four_state/four_state_tb.v

vvp -n "$out/sim" | tee "$out/reset.log"
grep -q "^FOUR-STATE PASS" "$out/reset.log"

vvp -n "$out/sim" +no_reset | tee "$out/no_reset.log"
if grep -q "^FOUR-STATE PASS" "$out/no_reset.log"; then
    echo "the run without a reset passed, so the check cannot see an unknown output"
    exit 1
fi
echo "four-state check passed; the run without a reset failed as it must"
