include = ["signoff/sagunto_tsc_1100.limits.toml", "signoff/sagunto_tsc.common.toml"]
design = "build/g1100/design.json"

[vars]
run = "g1100"
lane_views = "build/flow/tsc_lane/abstract_g1100_eco2"
lane_run = "g1100_eco2"

[files]
synth = "build/eco2/synth_g1100/sagunto_tsc.v"
def = "build/flow/sagunto_tsc/results/asap7/sagunto_tsc/$run/6_final.def"
gds = "build/flow/sagunto_tsc/results/asap7/sagunto_tsc/$run/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1100.sdc", "constraints/sagunto_tsc.sdc", "constraints/sagunto_tsc_eco2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagunto_tsc.shift.sdc"]

# the grade drops into the chip in place of release 1.2's top
[frozen]
start = "build/flow/sagunto_tsc/results/asap7/sagunto_tsc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# scan inputs in functional operation
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in functional operation, so every scan flop takes its data pin and no value at scan_in reaches a register; the grade's constraints leave this setup untimed, and the hold stays timed"
