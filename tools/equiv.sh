#!/usr/bin/env bash
# tools/equiv.sh PLACED_ODB KIT STAGES RTL_FILES..
# RTL_PARAMETERS (NAME=VALUE words) overrides parameters of the top, as in synthesis.
# TOP names the top module (dfr_top unless set); EQUIV_WORK the working folder
# (build/flow/equiv unless set).
# Proves the placed netlist equal to the RTL with eqcheck, in functional mode
# (scan_en held low, scan outputs off both sides). eqcheck refuses paths
# through symbolic links and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below.
set -euo pipefail
placed=$(realpath "$1")
kit=$(realpath "$2")
stages=$(realpath "$3")
shift 3
project=$(pwd)
top=${TOP:-dfr_top}
work=$(realpath -m "${EQUIV_WORK:-build/flow/equiv}")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for lib in "$kit"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_*; do libs+=("$lib"); done
  done
done
libs+=("$kit/lib/NLDM/fakeregfile_128x64.lib")

# placed netlist, without taps and without the scan outputs
cat > "$work/write_netlist.tcl" <<TCL
read_db $placed
write_verilog -remove_cells {TAPCELL*} $work/in/placed_full.v
TCL
/usr/local/bin/laypnr -exit -no_init -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
python3 - "$work/in/placed_full.v" "$work/in/placed.v" "$top" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+" + sys.argv[3] + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
open(sys.argv[2], "w").write(text)
PY

# reference from the RTL
parameters=()
for word in ${RTL_PARAMETERS:-}; do parameters+=(-G "$word"); done
(cd "$project" && gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") "${parameters[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.found" "$@") > "$work/ref.log" 2>&1
cp -r "$stages" "$work/in/stages"

# where the reference holds x (reads past the end of an array), any value of
# the netlist there passes
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then golden_x=dont_care; fi

quoted=$(printf "'in/%s', " $(for lib in "${libs[@]}"; do cp "$lib" "$work/in/"; basename "$lib"; done))
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
YAML
cd "$work"
eqcheck --config job.yaml
