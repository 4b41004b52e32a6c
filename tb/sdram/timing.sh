#!/usr/bin/env bash
# SDRAM controller timing and I/O packing
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SDRAM_BUILD:-$root/build/sdram}/timing
relay=${RELAY:-2}
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$work"
cd "$work"

# find the Trellis database before any long step
if ! database=$(python3 "$root/scripts/tool_data.py" trellis); then
  echo "timing: FAIL Trellis database not found"
  exit 1
fi

sources="$root/rtl/sdram/sdram_bit_reg.sv $root/rtl/sdram/sdram_relay.sv $root/rtl/sdram/sdram_pins.sv $root/rtl/sdram/sdram_ctrl.sv"
cells="read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v"

# Out of context the pins have no I/O cells, so the I/O register attribute,
# the clock output and the tristate buffers are dropped before placement.
echo "timing: synthesis for out-of-context placement, RELAY=$relay"
yosys -q -l ooc-yosys.log -p "$cells; read_slang -D SYNTHESIS $sources -G RELAY=$relay --top sdram_ctrl; synth_ecp5 -top sdram_ctrl; setattr -unset syn_useioff; delete t:ODDRX1F t:\$_TBUF_; write_json ooc.json"

status=0
for seed in $seeds; do
  echo "timing: nextpnr out of context at 178 MHz, seed $seed"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json ooc.json \
    --freq 178 --seed "$seed" --report "ooc-seed$seed.json" > "ooc-seed$seed.log" 2>&1 || true
  result=$(grep "Max frequency for clock" "ooc-seed$seed.log" | tail -1)
  if [ -z "$result" ]; then
    echo "timing: seed $seed produced no timing report"
    status=1
    continue
  fi
  echo "timing: seed $seed: ${result#Info: }"
  case "$result" in
    *PASS*) ;;
    *) status=1 ;;
  esac
done
grep -E "TRELLIS_(COMB|FF|RAMW):" "ooc-seed${seeds%% *}.log" | sed 's/^Info: */timing: /'

# Place the controller on the pins of SDRAM B to see every I/O register
# packed into its I/O cell.
echo "timing: synthesis with I/O registers"
yosys -q -l io-yosys.log -p "$cells; read_slang -D SYNTHESIS $sources -G RELAY=$relay --top sdram_ctrl; synth_ecp5 -top sdram_ctrl -json io.json"

echo "timing: pin constraints from the Trellis database, banks 6 and 3"
python3 - "$work/io.lpf" "$database/ECP5/LFE5U-85F/iodb.json" <<'EOF'
import json, sys
db = json.load(open(sys.argv[2]))
meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
balls = {6: [], 3: []}
for ball, site in sorted(db["packages"]["CABGA381"].items()):
    m = meta.get((site["row"], site["col"], site["pio"]))
    if m and m["bank"] in balls:
        balls[m["bank"]].append(ball)
left = ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
left += [f"sdram_ba[{i}]" for i in range(2)] + [f"sdram_addr[{i}]" for i in range(13)]
left += [f"sdram_dq[{i}]" for i in range(8)] + ["sdram_dqm[0]"]
right = [f"sdram_dq[{i}]" for i in range(8, 32)] + [f"sdram_dqm[{i}]" for i in range(1, 4)]
with open(sys.argv[1], "w") as lpf:
    lpf.write('LOCATE COMP "clk" SITE "B11";\n')
    for bank, names in ((6, left), (3, right)):
        for name, ball in zip(names, balls[bank]):
            lpf.write(f'LOCATE COMP "{name}" SITE "{ball}";\n')
            lpf.write(f'IOBUF PORT "{name}" IO_TYPE=LVCMOS33;\n')
    lpf.write('FREQUENCY PORT "clk" 133.33 MHZ;\n')
EOF

echo "timing: nextpnr with pins"
if ! nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json io.json --lpf io.lpf \
     --lpf-allow-unconstrained --seed 1 --write io-routed.json > io.log 2>&1; then
  echo "timing: placement with pins failed, see $work/io.log"
  exit 1
fi
python3 - "$work/io-routed.json" <<'EOF'
import json, sys
cells = next(iter(json.load(open(sys.argv[1]))["modules"].values()))["cells"].values()
iologic = [c for c in cells if c["type"] in ("IOLOGIC", "SIOLOGIC")]
modes = {}
for c in iologic:
    p = c["parameters"]
    key = (p.get("MODE", "?"), p.get("OUTREG.OUTREGMODE", "-"), p.get("FF.INREGMODE", "-"),
           p.get("ODDRXN.MODE", "-"))
    modes[key] = modes.get(key, 0) + 1
print(f"timing: {len(iologic)} I/O cells with registers, 57 expected")
for key, count in sorted(modes.items()):
    print(f"timing:   {count} x MODE={key[0]} OUTREG={key[1]} INREG={key[2]} ODDR={key[3]}")
sys.exit(0 if len(iologic) == 57 else 1)
EOF

exit $status
