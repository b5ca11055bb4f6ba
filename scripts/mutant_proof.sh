#!/usr/bin/env bash
# scripts/mutant_proof.sh OUT_DIR RTL_FILE CASE.sed TOP HARNESS.sv [CUT...]
# Proves with Yosys and ABC's PDR that a mutant of the RTL (CASE.sed applied
# to RTL_FILE) changes no output of the harness TOP, from a start of zeros.
# Each CUT names wires of TOP, after flattening, that become inputs shared by
# the RTL and the mutant. Cut only registers that the mutant leaves alone and
# that do not depend on its logic, so that every value they take is one of
# the inputs' values. PARAMETERS holds NAME=VALUE words for the harness's
# parameters. Only exit 0 is a proof. Otherwise a counterexample found is
# printed by input and step, and kept in OUT_DIR/trace.txt.
set -euo pipefail
out=$(realpath -m "$1")
target=$2
case_file=$3
top=$4
harness=$(realpath "$5")
shift 5
project=$(pwd)
rm -rf "$out"
mkdir -p "$out/rtl"

# mutated copy of the sources
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
golden=()
mutated=()
for file in $sources; do
  cp "$file" "$out/rtl/"
  golden+=("$project/$file")
  mutated+=("$out/rtl/$(basename "$file")")
done
sed -f "$case_file" "$target" > "$out/rtl/$(basename "$target")"
if cmp -s "$target" "$out/rtl/$(basename "$target")"; then
  echo "mutant_proof: $case_file changes nothing in $target" >&2
  exit 4
fi

# the kit's clock gate, as the testbench models it
cat > "$out/cells.sv" <<'CELL'
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
CELL

parameters=""
for parameter in ${PARAMETERS:-}; do parameters="$parameters -G $parameter"; done

cuts=""
for cut in "$@"; do cuts="$cuts w:$cut"; done
cut_names=("$@")

# one side, flattened, with the cuts as inputs and the RTL's own assertions
# left out
side_commands() {
  echo "read_slang $harness $1 $project/models/fakeregfile_128x64.sv $out/cells.sv --top $top$parameters"
  echo "proc"
  echo "flatten"
  echo "chformal -remove"
  for cut in "${cut_names[@]}"; do echo "select -assert-min 1 w:$cut"; done
  if [ -n "$cuts" ]; then echo "expose -input$cuts"; fi
  echo "opt_clean"
}

# A clock gate's latch is left where it drives registers. The clocks then
# become logic and each step of the proof is half a clock cycle.
{
  side_commands "${golden[*]}"
  echo "opt"
  echo "tee -q -o $out/latches.txt select -count t:\$dlatch t:\$adlatch t:\$dlatchsr"
} > "$out/latches.ys"
(cd "$out" && TMPDIR=/tmp yosys -q -l latches.log latches.ys > /dev/null 2>&1) || { grep -m5 ERROR "$out/latches.log"; exit 1; }
clocks=""
if ! grep -q '^0 objects' "$out/latches.txt"; then clocks=clk2fflogic; fi

# miter of the two designs, every register starting at zero
{
  side_commands "${golden[*]}"
  echo "rename $top gold"
  echo "design -stash gold"
  side_commands "${mutated[*]}"
  echo "rename $top gate"
  echo "design -stash gate"
  cat <<'YOSYS'
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt
YOSYS
  echo "$clocks"
  cat <<'YOSYS'
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr
async2sync
dffunmap
techmap
aigmap
opt_clean
setundef -zero
setundef -zero -init
write_aiger -zinit -map miter.aim miter.aig
YOSYS
} > "$out/miter.ys"
cd "$out"
TMPDIR=/tmp yosys -q -l miter.log miter.ys > /dev/null 2>&1 || { grep -m5 ERROR miter.log; exit 1; }

yosys-abc -c "read_aiger miter.aig; print_stats; strash; scorr; print_stats; pdr -T ${BUDGET_S:-1800}; write_cex -n -m cex.txt" > pdr.log 2>&1
grep -v -e '^ *[0-9]* : ' -e '^Counter-example is not available' pdr.log
grep -q '^Property proved' pdr.log && exit 0

# inputs of the counterexample, by step, where they matter
if grep -q '^pi' cex.txt 2>/dev/null; then
  python3 - miter.aim cex.txt > trace.txt <<'TRACE'
import re, sys
inputs = {}
for line in open(sys.argv[1]):
    kind, index, bit, name = line.split(maxsplit=3)
    if kind == "input":
        inputs[int(index)] = (name.strip(), int(bit))
widths = {}
for name, bit in inputs.values():
    widths[name] = max(widths.get(name, 0), bit + 1)
steps = {}
for line in open(sys.argv[2]):
    match = re.match(r"pi(\d+)@(\d+)=([01])", line)
    if match:
        name, bit = inputs[int(match[1])]
        steps.setdefault(int(match[2]), {}).setdefault(name, {})[bit] = int(match[3])
for step in sorted(steps):
    words = []
    for name, bits in sorted(steps[step].items()):
        if len(bits) == widths[name]:
            words.append(f"{name}={sum(v << b for b, v in bits.items()):#x}")
        else:
            words += [f"{name}[{b}]={v}" for b, v in sorted(bits.items())]
    print(f"step {step}: " + " ".join(words))
TRACE
  cat trace.txt
fi
exit 1
