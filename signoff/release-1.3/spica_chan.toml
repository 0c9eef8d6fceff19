# ============================================================================
# spica_chan.toml
# Release 1.3 sign-off of the channel partition
# ============================================================================

include = "signoff/spica_chan.limits.toml"
design  = "designs/release-1.3/spica_chan.json"

[files]
synth = "build/release-1.3/spica_chan/1_synth.v"
def   = "build/release-1.3/spica_chan/final/spica_chan.def"
gds   = "build/release-1.3/spica_chan/final/spica_chan.gds"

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
name       = ["core_rst_n", "gnt_valid", "gnt_port", "crd_ok", "scan_en",
             "test_mode"]
modes      = ["func"]
input_ns   = [0.000, 0.300]

# control inputs, shift
[[timing.port]]
name       = ["core_rst_n", "gnt_valid", "gnt_port", "crd_ok", "scan_en",
             "test_mode"]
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
model = ["build/release-1.3/src/tb/spica_check_pkg.sv", "build/release-1.3/src/tb/spica_macro_check.sv",
         "build/release-1.3/src/tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["build/release-1.3/src/tb/spica_check_pkg.sv", "build/release-1.3/src/tb/spica_macro_check.sv",
         "build/release-1.3/src/tb/macros/fakeregfile_32x46.sv"]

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

# The spare-cell edits leave the abstract as release 1.1 committed it. The
# timing views of release 1.3 are committed beside it by make
# views-update-1.3.
[[rebuilt]]
committed = "views/spica_chan/*.lef"
built     = "build/release-1.3/spica_chan/views/*.lef"

[[rebuilt]]
committed = "views/release-1.3/spica_chan/*.lib"
built     = "build/release-1.3/spica_chan/views/*.lib"

# ----------------------------------------------------------------------------
# Release 1.3 spare-cell ECO
# ----------------------------------------------------------------------------

# Release 1.3 joins spare cells of release 1.2 into the scheduler's pass
# term. Base layers keep every cell, fill included, in its place with its
# master.
[frozen]
start  = "build/release-1.2/spica_chan/final/spica_chan.def"
keep   = ["outline", "placement", "base_layers", "pins", "pin_order", "clock_tree"]

# Targets of a metal-only change. The ceiling on rerouted nets is derived in
# the integration notes: the 9 new nets, the 8 losing marks and 6 select
# lines that the spares read, the pin's old net and one tie net for each of
# at most 9 spare groups, with a quarter more for neighbours that the
# detailed router rips up.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 41
