include = "signoff/ascidian.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/ascidian/ascidian.v"
odb = "build/flow/final/ascidian.odb"
gds = "build/flow/final/ascidian.gds"

[platform]
lef = ["build/flow/platform/asap7_tech_1x_201209_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "outside reset pins, each through a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.request_reg", "u_config_ring.acknowledge_reg", "u_config_ring.core_ready_reg"]
reason = "request of the threshold transfer into the core, and its acknowledge and the core-ready status back to the ring, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.held[*]_reg"]
reason = "threshold bus held by the ring from before the request rises until the acknowledge returns; the core copies it only when the synchronised request is seen"

# Shift mode keeps the functional port budgets.
[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "clu_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports: half of each period outside, as the SDCs give it.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The boundary of doc/interface.rst, in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[allow]]
what = "constant_output"
names = ["clu_data[3]", "clu_data[4]", "clu_data[5]", "clu_data[6]", "clu_data[7]", "clu_data[8]", "clu_data[9]", "clu_data[10]", "clu_data[11]", "clu_data[12]", "clu_data[13]", "clu_data[14]", "clu_data[15]", "clu_data[16]", "clu_data[17]", "clu_data[18]", "clu_data[19]", "clu_data[20]", "clu_data[21]", "clu_data[22]", "clu_data[23]", "clu_data[24]", "clu_data[25]", "clu_data[26]", "clu_data[27]", "clu_data[28]", "clu_data[29]", "clu_data[30]", "clu_data[31]", "clu_data[32]", "clu_data[33]", "clu_data[34]", "clu_data[35]", "clu_data[36]", "clu_data[37]", "clu_data[38]", "clu_data[39]"]
reason = "bits 39 to 3 of every record are reserved and 0 by the interface specification: below vspread in a cluster record, between the detection count and the flags in the trailer"
