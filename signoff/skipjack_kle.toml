# ------------------------------------------------------------------------------
# skipjack_kle.toml -- sign-off configuration of the launch engine
# ------------------------------------------------------------------------------

include = ["signoff/skipjack_kle.limits.toml", "signoff/skipjack_kle.common.toml", "flow/power_sources.toml"]
design  = "design.json"

# A trial layout in another build folder is judged with -D layout=FOLDER.
[vars]
layout = "build"

[files]
synth = "build/synth/skipjack_kle.v"
def   = "$layout/flow/final.def"
gds   = "$layout/flow/final.gds"
