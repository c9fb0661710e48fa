include = ["signoff/dws.limits.toml", "signoff/dws_bumps.toml", "signoff/dws_common.toml"]
name = "dws-eco"

[vars]
release = "build/dws"          # release 1.0's layout, which the flow rebuilds
layout = "build/dws_eco"       # the hold ECO on it

[files]
synth = "$release/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# ECO
# Hold buffers and new sizes on release 1.0's routed database; nothing else may change.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "a hold ECO on the routed layout of release 1.0"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/dws.lef"
built = "$layout/views/dws.lef"

[[rebuilt]]
committed = "views/dws_*.lib"
built = "$layout/views/dws_*.lib"

# ECO TARGETS
# Hold is met by 12 ps in every mode and corner, so that the chip's flat timing, which reads hold
# inside the block 4 to 6 ps worse, keeps 6 ps.
[[goal]]
figure = "hold_slack_ns"
min = 0.012

[[goal]]
figure = "setup_slack_ns"
min = 0.020
