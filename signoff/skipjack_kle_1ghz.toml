# ------------------------------------------------------------------------------
# skipjack_kle_1ghz.toml -- sign-off of the launch engine, 1.0 GHz grade
# ------------------------------------------------------------------------------

include = ["signoff/skipjack_kle_1ghz.limits.toml", "signoff/skipjack_kle.common.toml", "flow/power_sources.toml"]
design  = "design_1ghz.json"

# A trial layout in another build folder is judged with -D layout=FOLDER.
[vars]
layout = "build"

[[mode]]
name = "func"
sdc  = ["constraints/skipjack_kle_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/skipjack_kle_shift.sdc"]

[files]
synth = "build/synth/skipjack_kle.v"
def   = "$layout/flow/final.def"
gds   = "$layout/flow/final.gds"
