# ============================================================================
# spica_chan.toml
# Sign-off configuration of the channel partition
# ============================================================================

include = "signoff/spica_chan.limits.toml"
design  = "designs/spica_chan.json"

[files]
synth = "build/spica_chan/1_synth.v"
def   = "build/spica_chan/final/spica_chan.def"
gds   = "build/spica_chan/final/spica_chan.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spica_chan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spica_chan.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Derived for all four placements in the constraints; shift takes 40% of the
# period on every port.

[[timing.port]]
name     = ["ch_rvalid", "ch_rdata", "ch_rside"]
modes    = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name      = ["ch_rready"]
modes     = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name     = ["core_rst_n", "gnt_valid", "gnt_port", "crd_ok", "cfg_quantum",
            "cfg_threshold", "cfg_chan_enable", "tb_count", "scan_en",
            "test_mode", "scan_in"]
modes    = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name      = ["xb_valid", "xb_data", "xb_port", "xb_id", "xb_last", "xb_err",
             "req_stored_valid", "req_stored_port", "req_first_valid",
             "req_first_port", "req_urgent", "sts_slots", "sts_descs",
             "scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into four chains after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass; the pin keeps its test pins alike with the slice's"
