# ============================================================================
# spica_chan.toml
# Sign-off configuration of the channel partition
# ============================================================================

include = "signoff/spica_chan.limits.toml"
design  = "designs/spica_chan.json"

# The bench's C++ compiles for about 45 minutes, close to the default
# one-hour time-out when the machine is loaded
patience = 2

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

# Derived from flat timing of the routed slice in all four placements;
# the constraints give the derivation.

# channel inputs, func
[[timing.port]]
name       = ["ch_rvalid", "ch_rdata", "ch_rside"]
modes      = ["func"]
input_ns   = [0.000, 0.545]

# channel inputs, shift
[[timing.port]]
name       = ["ch_rvalid", "ch_rdata", "ch_rside"]
modes      = ["shift"]
input_ns   = [0.000, 4.050]

# channel ready, func
[[timing.port]]
name       = ["ch_rready"]
modes      = ["func"]
output_ns  = [0.000, 0.545]

# channel ready, shift
[[timing.port]]
name       = ["ch_rready"]
modes      = ["shift"]
output_ns  = [0.000, 4.050]

# control inputs, func
[[timing.port]]
name       = ["core_rst_n", "gnt_valid", "gnt_lost", "gnt_keep", "gnt_port",
             "crd_ok", "scan_en", "test_mode"]
modes      = ["func"]
input_ns   = [0.000, 0.300]

# control inputs, shift
[[timing.port]]
name       = ["core_rst_n", "gnt_valid", "gnt_lost", "gnt_keep", "gnt_port",
             "crd_ok", "scan_en", "test_mode"]
modes      = ["shift"]
input_ns   = [0.000, 4.000]

# settings and time base, func
[[timing.port]]
name       = ["cfg_quantum", "cfg_threshold", "cfg_chan_enable",
             "tb_count"]
modes      = ["func"]
input_ns   = [0.000, 0.500]

# settings and time base, shift
[[timing.port]]
name       = ["cfg_quantum", "cfg_threshold", "cfg_chan_enable",
             "tb_count"]
modes      = ["shift"]
input_ns   = [0.000, 4.000]

# scan inputs, func
[[timing.port]]
name       = ["scan_in"]
modes      = ["func"]
input_ns   = [0.000, 0.700]

# scan inputs, shift
[[timing.port]]
name       = ["scan_in"]
modes      = ["shift"]
input_ns   = [0.000, 4.250]

# beat, first choice, urgent, deficit and hold outputs, func
[[timing.port]]
name       = ["xb_valid", "xb_data", "xb_port", "xb_id", "xb_last",
             "xb_err", "req_first_valid", "req_first_port",
             "req_urgent", "req_deficit",
             "req_hold"]
modes      = ["func"]
output_ns  = [-0.060, 0.450]

# beat, first choice, urgent, deficit and hold outputs, shift
[[timing.port]]
name       = ["xb_valid", "xb_data", "xb_port", "xb_id", "xb_last",
             "xb_err", "req_first_valid", "req_first_port",
             "req_urgent", "req_deficit",
             "req_hold"]
modes      = ["shift"]
output_ns  = [-0.060, 4.000]

# stored-beat event, func
[[timing.port]]
name       = ["req_stored_valid", "req_stored_port"]
modes      = ["func"]
output_ns  = [0.000, 0.700]

# stored-beat event, shift
[[timing.port]]
name       = ["req_stored_valid", "req_stored_port"]
modes      = ["shift"]
output_ns  = [0.000, 4.000]

# status outputs, func
[[timing.port]]
name       = ["sts_slots", "sts_descs"]
modes      = ["func"]
output_ns  = [0.000, 0.650]

# status outputs, shift
[[timing.port]]
name       = ["sts_slots", "sts_descs"]
modes      = ["shift"]
output_ns  = [0.000, 4.000]

# scan outputs, func
[[timing.port]]
name       = ["scan_out"]
modes      = ["func"]
output_ns  = [0.000, 0.700]

# scan outputs, shift
[[timing.port]]
name       = ["scan_out"]
modes      = ["shift"]
output_ns  = [0.000, 4.250]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/spica_check_pkg.sv", "tb/spica_macro_check.sv",
         "tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/spica_check_pkg.sv", "tb/spica_macro_check.sv",
         "tb/macros/fakeregfile_32x46.sv"]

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

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# make views-update copies what make views-chan built; a view left stale by a
# layout change fails here.
[[rebuilt]]
committed = "views/spica_chan/*.lef"
built     = "build/spica_chan/views/*.lef"

[[rebuilt]]
committed = "views/spica_chan/*.lib"
built     = "build/spica_chan/views/*.lib"
