include = ["signoff/dws.limits.toml", "signoff/dws_bumps.toml", "signoff/dws_common.toml"]

[vars]
layout = "build/dws"           # the flow's build folder; -D layout=FOLDER judges another layout run

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# HAND-OFF VIEWS
# Release 1.0's abstract and timing models are those that make views builds from its layout.
[[rebuilt]]
committed = "views/release_1_0/dws.lef"
built = "$layout/views/dws.lef"

[[rebuilt]]
committed = "views/release_1_0/dws_*.lib"
built = "$layout/views/dws_*.lib"
