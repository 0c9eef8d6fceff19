# ============================================================================
# spica_chan.sdc
# Channel partition constraints for func and shift
# ============================================================================

# Times in ps, loads in fF. The mode comes from SIGNOFF_MODE (func when unset).
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set core_period [dict get {func 1111 shift 10000} $mode]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# scan_en selects the scan path of every flop and opens the clock gates in
# shift; func holds it low.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

# Timing views are written without the driver, which would be counted into
# every arc of the view.
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Each output comes from a flop and each input from a spine flop or the strip
# buffer of a top port. The budgets count from the mean clock arrival at the
# registers. In func:
#
#   ch_ inputs      530  top port delay 500, port driver and strip wire 30;
#                        the driving cell stands for the strip buffer itself
#   ch_rready       530  top port delay 500, strip buffer and wire 30
#   spine inputs    300  spine flop 50, up to 220 um of buffered spine wire
#                        (register file at the north end to the far
#                        partition) 160, tap spread 20, margin 70
#   spine outputs   450  up to 90 um to the request register at the centre
#                        70, setup 20, tap spread 20, margin 340; inside,
#                        clock to output 50 and 70 um to the pin 50
#
# The figures hold in every placement because the mirrored copies keep the
# same pin sides and the spine is symmetric about its centre. Minimum delays
# are zero, since any spine or strip path adds at least a clock to output
# delay. Hold across the boundary is closed at the top from the partition's
# timing views and checked in flat timing at the fast corner. In shift every
# port takes 40% of the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set channel_inputs  [get_ports {ch_rvalid ch_rdata[*] ch_rside[*]}]
set channel_outputs [get_ports {ch_rready}]
set spine_inputs    [get_ports {core_rst_n gnt_valid gnt_port[*] crd_ok[*]
                                cfg_quantum[*] cfg_threshold[*] cfg_chan_enable
                                tb_count[*] scan_en test_mode scan_in[*]}]
set spine_outputs   [get_ports {xb_valid xb_data[*] xb_port[*] xb_id[*]
                                xb_last xb_err req_stored_valid
                                req_stored_port[*] req_first_valid
                                req_first_port[*] req_urgent[*] sts_slots[*]
                                sts_descs[*] scan_out[*]}]

set channel_budget   [dict get {func 530 shift 4000} $mode]
set spine_in_budget  [dict get {func 300 shift 4000} $mode]
set spine_out_budget [dict get {func 450 shift 4000} $mode]

# Channel link
set_input_delay  {*}$core -max $channel_budget   $channel_inputs
set_input_delay  {*}$core -min 0                 $channel_inputs
set_output_delay {*}$core -max $channel_budget   $channel_outputs
set_output_delay {*}$core -min 0                 $channel_outputs

# Spine edge
set_input_delay  {*}$core -max $spine_in_budget  $spine_inputs
set_input_delay  {*}$core -min 0                 $spine_inputs
set_output_delay {*}$core -max $spine_out_budget $spine_outputs
set_output_delay {*}$core -min 0                 $spine_outputs
