include = "signoff/ascidian.limits.toml"
design = "design.json"
patience = 4

[vars]
eco = "build/eco_trial"

# The trial patch on a scratch copy of the routed database (make eco-trial).
[files]
odb = "$eco/eco.odb"
def = "$eco/eco.def"
gds = "$eco/eco.gds"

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

[frozen]
start = "$eco/base.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: spares take the patch, and only their connections and the wires of the nets that they touch change"
