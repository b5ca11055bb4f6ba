include = "signoff/dfr10.limits.toml"
design = "designs/dfr10.json"

# some 105,000 cells and fillers: every tool gets three times its time-out
patience = 3

# the layout under judgement; -D layout=FOLDER judges a saved copy of
# build/flow10 (its synth, platform and final files)
[vars]
layout = "build/flow10"

[files]
synth = "$layout/synth/dfr10_top.v"
def = "$layout/dfr10_final.def"
gds = "$layout/dfr10_final.gds"

# the kit reduced to M1 to M7
[platform]
lef = [
  "$layout/platform/asap7/lef/asap7_tech_1x_201209.lef",
  "$layout/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$layout/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "$layout/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
  "$layout/platform/asap7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

[[corner]]
name = "SS"
role = "slow"
rc = "max"
rcx = "$layout/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
rcx = "$layout/platform/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc = "min"
rcx = "$layout/platform/asap7/rcx_patterns.rules"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dfr10_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfr10_shift.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
stages = 3
reason = "asynchronous board resets, each into its own three-flop synchroniser"

# apb to core, in dfr_top (u_dfr)
[[crossing]]
scheme = "synchroniser"
from = ["u_dfr.u_apb_bridge.request_level"]
reason = "the request level of the apb side"

[[crossing]]
scheme = "qualified"
from = ["u_dfr.u_apb_bridge.address_hold", "u_dfr.u_apb_bridge.write_data_hold", "u_dfr.u_apb_bridge.write_hold"]
reason = "held while the request level is high, and sampled only after the request has passed its synchroniser"

# core to apb
[[crossing]]
scheme = "synchroniser"
from = ["u_dfr.u_apb_bridge.acknowledge_level", "u_dfr.u_core_reset_sync.stages"]
reason = "the acknowledge level, and the core's reset state for the apb side"

[[crossing]]
scheme = "qualified"
from = ["u_dfr.u_apb_bridge.error_level", "u_dfr.u_apb_bridge.read_data_hold"]
reason = "loaded only as the acknowledge rises, and sampled on the apb side only after the acknowledge has passed its synchroniser"

# unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are 32-bit words, so the two low address bits select nothing, and no writable register field lies in write data bits 5, 6 or 8 to 31 (the interface document's register map)"

# scan ports in shift mode: the tester's budget of the specification (Scan),
# against the mean arrival of each chain's shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after global placement"
