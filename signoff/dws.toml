include = ["signoff/dws.limits.toml", "signoff/dws_bumps.toml", "signoff/dws_common.toml"]

[vars]
layout = "build/dws"           # the flow's build folder; -D layout=FOLDER judges another layout run

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# HAND-OFF VIEWS
# The committed abstract and timing models are those that make views builds from the layout.
[[rebuilt]]
committed = "views/dws.lef"
built = "$layout/views/dws.lef"

[[rebuilt]]
committed = "views/dws_*.lib"
built = "$layout/views/dws_*.lib"

# MARGINS
# Hold is met by 12 ps in every mode and corner, so that the chip's flat timing, which reads hold
# inside the block 4 to 6 ps worse, keeps 6 ps (plan, section Hold margin).
[[goal]]
figure = "hold_slack_ns"
min = 0.012

# Setup is met by 20 ps in every mode and corner; the flow keeps 22 ps on its own extraction (plan,
# section Setup margin).
[[goal]]
figure = "setup_slack_ns"
min = 0.020
