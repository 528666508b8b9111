include = "signoff/ascidian.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/ascidian/ascidian.v"
odb = "build/flow/ascidian/6_detail_place.odb"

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
from = ["u_config_ring.request", "u_config_ring.acknowledge", "u_config_ring.core_ready"]
reason = "request of the threshold transfer into the core, and its acknowledge and the core-ready status back to the ring, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.held"]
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

# The boundary of doc/interface.rst, in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
