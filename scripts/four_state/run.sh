#!/bin/bash
set -euo pipefail

out=${FOUR_STATE_BUILD:-build/checks/four_state}
top_json=${FOUR_STATE_DESIGN:-designs/stc_top.json}
models=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$out"

rtl=$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' "$top_json")

# run-time model copies
# Icarus stops on the specify blocks of the kit's models, so they are copied
# without them. The clock gate then needs its delayed nets tied to its pins.
for ram in fakeram7_256x256 fakeram_256x64 fakeram_256x128; do
  sed '/^\s*specify/,/^\s*endspecify/d' "$models/$ram.v" > "$out/$ram.v"
done
python3 - "$models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$out/icg.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
latch = re.search(r"primitive altos_latch \(.*?endprimitive", text, re.S).group(0)
gate = re.search(r"module ICGx1_ASAP7_75t_R \(.*?endmodule", text, re.S).group(0)
gate = re.sub(r"\n\s*specify.*?endspecify", "", gate, flags=re.S)
gate = gate.replace("wire delayed_ENA, delayed_SE, delayed_CLK;",
                    "wire delayed_ENA = ENA, delayed_SE = SE, delayed_CLK = CLK;")
if "delayed_CLK = CLK" not in gate:
    sys.exit("icg model: delayed nets not found")
open(sys.argv[2], "w").write("`timescale 1ns/1ps\n" + latch + "\n\n" + gate + "\n")
PY

# elaborated RTL
# Icarus cannot compile the RTL's loops over variable indices, so Yosys
# elaborates it into plain processes with no optimization. Registers stay
# registers, so every flop still starts at X.
echo 'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule' > "$out/icg_stub.v"
yosys -q -l "$out/elaborate.log" -p "read_slang --top stc_top \
  --blackboxed-module fakeram7_256x256 --blackboxed-module fakeram_256x64 \
  --blackboxed-module fakeram_256x128 --blackboxed-module ICGx1_ASAP7_75t_R \
  $rtl $out/fakeram7_256x256.v $out/fakeram_256x64.v $out/fakeram_256x128.v $out/icg_stub.v; \
  hierarchy -top stc_top; proc; write_verilog -noattr $out/stc_top.v"

iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb -Pfour_state_tb.RESET_LENGTH=${FOUR_STATE_RESET_NS:-17.4} \
  "$out/stc_top.v" "$out"/fakeram*.v "$out/icg.v" scripts/four_state/four_state_tb.sv \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; exit 1; }

timeout "${FOUR_STATE_TIMEOUT:-300}" vvp -n "$out/four_state.vvp" | tee "$out/sim.log"
grep -q '^four_state: all passed$' "$out/sim.log"
