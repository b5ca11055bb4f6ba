#!/usr/bin/env bash
# scripts/mutant_proof.sh OUT_DIR RTL_FILE CASE.sed TOP HARNESS.sv [CUT...]
# Proves with Yosys and ABC's PDR that a mutant of the RTL (CASE.sed applied
# to RTL_FILE) changes no output of the harness TOP, from a start of zeros.
# Each CUT names wires of TOP, after flattening, that become inputs shared by
# the RTL and the mutant. Cut only registers that the mutant leaves alone and
# that do not depend on its logic, so that every value they take is one of
# the inputs' values. Only exit 0 is a proof.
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

cuts=""
for cut in "$@"; do cuts="$cuts w:$cut"; done

# miter of the two designs, one clock, every register starting at zero
{
  for side in gold gate; do
    if [ $side = gold ]; then files="${golden[*]}"; else files="${mutated[*]}"; fi
    echo "read_slang $harness $files $project/models/fakeregfile_128x64.sv $out/cells.sv --top $top"
    echo "proc"
    echo "flatten"
    for cut in "$@"; do echo "select -assert-min 1 w:$cut"; done
    if [ -n "$cuts" ]; then echo "expose -input$cuts"; fi
    echo "opt_clean"
    echo "rename $top $side"
    echo "design -stash $side"
  done
  cat <<'YOSYS'
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr
async2sync
dffunmap
techmap
aigmap
opt_clean
setundef -zero
setundef -zero -init
write_aiger -zinit miter.aig
YOSYS
} > "$out/miter.ys"
cd "$out"
TMPDIR=/tmp yosys -q -l miter.log miter.ys > /dev/null 2>&1 || { grep -m5 ERROR miter.log; exit 1; }

yosys-abc -c "read_aiger miter.aig; print_stats; strash; scorr; print_stats; pdr -T ${BUDGET_S:-1800}" > pdr.log 2>&1
grep -v '^ *[0-9]* : ' pdr.log
grep -q '^Property proved' pdr.log
