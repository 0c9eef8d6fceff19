# ============================================================================
# spica_qrs.toml
# Sign-off configuration of the slice top
# ============================================================================

include = ["signoff/spica_qrs.limits.toml", "signoff/spica_qrs.feeds.toml"]
design  = "designs/spica_qrs.json"

# The bench's C++ compiles for about 45 minutes, close to the default
# one-hour time-out when the machine is loaded
patience = 2

[vars]
chan = "build/spica_chan/views"

[files]
synth = "build/spica_qrs/1_synth.v"
def   = "build/spica_qrs/6_final.def"
gds   = "build/spica_qrs/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spica_qrs.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spica_qrs.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "spica_chan"
lef  = "$chan/spica_chan.lef"
gds  = "$chan/spica_chan.gds"
lib  = { slow = "$chan/spica_chan_slow.lib", typical = "$chan/spica_chan_typical.lib", fast = "$chan/spica_chan_fast.lib" }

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
reason = "spine flops are swapped for scan flops and stitched into four chains after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
           "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
           "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
           "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
           "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
           "apb_pwdata[31]"]
reason = "no register holds more than 16 bits, so the upper write data is never read (Spica-QRS interface, section 3)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each into a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers in shift, so the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.req"]
reason = "request of the register handshake, held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack"]
reason = "acknowledge of the register handshake, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.req_address", "u_apb_slave.req_write", "u_apb_slave.req_wdata"]
reason = "loaded with the request and held until the acknowledge; the core side reads them in the cycle the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rsp_rdata", "u_regs.rsp_error"]
reason = "loaded at the decision and held until the next request; the APB side reads them in the cycle the synchronized acknowledge rises"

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
