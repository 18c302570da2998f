# ------------------------------------------------------------------------------
# skipjack_kle.toml -- sign-off configuration of the launch engine
# ------------------------------------------------------------------------------

include = "signoff/skipjack_kle.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/skipjack_kle.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/skipjack_kle_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/skipjack_kle_shift.sdc"]

# ==============================================================================
# Macros and platform
# ==============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[platform]
lef = [
    "build/stack/asap7_tech_7layer.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# ==============================================================================
# Crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n", "rst_se_n"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted at once and released through a reset synchronizer in each clock"

[[crossing]]
scheme = "other"
from   = ["rst_fab_n", "rst_se_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the pins are held inactive while the chains shift"

# ==============================================================================
# Scan and structure
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one 64-byte INCR beat, so arlen is 0, arsize 6 and arburst 1"

# ==============================================================================
# Power
# ==============================================================================

[power]
mode = "func"
