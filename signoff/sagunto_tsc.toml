include = ["signoff/sagunto_tsc.limits.toml", "signoff/sagunto_tsc.common.toml"]
design = "design.json"

[vars]
run = "base"
lane_views = "build/flow/tsc_lane/abstract"
lane_run = "base"

[files]
synth = "build/flow/sagunto_tsc/synth/sagunto_tsc.v"
def = "build/flow/sagunto_tsc/results/asap7/sagunto_tsc/$run/6_final.def"
gds = "build/flow/sagunto_tsc/results/asap7/sagunto_tsc/$run/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sagunto_tsc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagunto_tsc.shift.sdc"]
