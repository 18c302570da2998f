# ------------------------------------------------------------------------------
# skipjack_kle.common.toml -- macros and rules of both grades
# ------------------------------------------------------------------------------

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
    "$layout/stack/asap7_tech_7layer.lef",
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
reason = "asynchronous reset pins, asserted at once and released through a reset synchronizer in each clock. Synchronous resets, clears, enables and strobes take a registered copy instead, the second stage of a chain of its own that releases with the synchronizer, so every flip-flop takes the reset at the same edge"

[[crossing]]
scheme = "other"
from   = ["rst_fab_n", "rst_se_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the pins are held inactive while the chains shift"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_dispatch_fifo.write_gray", "u_dispatch_fifo.read_gray",
            "u_completion_fifo.write_gray", "u_completion_fifo.read_gray"]
gated_by = ["u_reset_control.fab_xclear_q", "u_reset_control.se_xclear_q"]
reason   = "Gray-coded FIFO pointers, which each side clears only through the clear handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_control.fab_request", "u_reset_control.fab_acknowledge",
          "u_reset_control.se_request", "u_reset_control.se_acknowledge"]
reason = "four-phase request and acknowledge of the clear handshake between the domains"

[[crossing]]
scheme = "qualified"
from   = ["u_dispatch_fifo.entry[*].data", "u_completion_fifo.entry[*].data"]
reason = "FIFO entries, read only after the synchronized write pointer shows them written"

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

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "reads fetch whole 64-byte lines, and a launch whose pointer is not line-aligned fails before any read"

[[allow]]
what   = "constant_output"
names  = ["ahb_hresp"]
reason = "the register slave never signals an error, so every response is OKAY"

[[allow]]
what   = "unread_input"
names  = ["axi_rlast"]
reason = "every read is a single beat, so the last flag carries no information"

[[allow]]
what   = "unread_input"
names  = ["cmpl_data[16]", "cmpl_data[17]", "cmpl_data[18]", "cmpl_data[19]", "cmpl_data[20]", "cmpl_data[21]", "cmpl_data[22]", "cmpl_data[23]", "cmpl_data[24]", "cmpl_data[25]", "cmpl_data[26]", "cmpl_data[27]", "cmpl_data[28]", "cmpl_data[29]", "cmpl_data[30]", "cmpl_data[31]"]
reason = "reserved bits of the completion event"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "every access is taken as a single 32-bit word access, and bit 1 of htrans alone tells an active transfer"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the register map decodes word addresses in bits 11 to 2 only"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has writable bits there, and a write to a counter clears it whatever the data"

# ==============================================================================
# Power
# ==============================================================================

[power]
mode     = "func"
workload = "test=workload,workload_trip80"
# Power is taken from time 0 to the end of the 64-cycle workload step, the
# span of the whole workload run of release 2.0, and leaves out the 80-cycle
# step that follows it in the same run.
from_ns  = 0
to_ns    = "workload_end_ns"
