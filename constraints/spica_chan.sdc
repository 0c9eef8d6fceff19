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

# Each output comes from a flop, except ch_rready, which the ingress flop
# drives through a gate with core_rst_n and so also has a path from that
# input. Each input comes from a spine flop or the strip buffer of a top
# port. The budgets count from the mean clock arrival at the
# registers and are set from flat timing of the routed slice, in which the
# latest arrival of each group in any of the four copies stood as below
# (func, SS, run S1):
#
#   group            budget  latest  source of the delay
#   ch_ inputs          545     535  top port delay 500, strip buffer, wire
#   ch_rready           545     539  top port delay 500, strip buffer, wire
#   control inputs      300     274  grant, credit and reset flops at the
#                                    spine centre and beside the copy
#   settings inputs     500     458  register file and time base at the
#                                    north end, to the far copy; taken
#                                    into flops at the pin
#   scan_in             700     635  top scan port delay 444 and wire
#   beat outputs        450     445  station beside the copy
#   stored-beat event   700     681  beat counters after the pin
#   status outputs      650     649  register file at the north end
#   scan_out            700     669  top scan port delay 444 and wire
#
# The stations and the request registers capture the beat outputs up to 45 ps
# after the copy's mean clock edge, in both modes (run S1 and later), so those
# outputs take a minimum delay of -60.
# Every other minimum delay is zero, since any spine or strip path adds a
# clock to output delay. In shift the top gives its ports 40% of the period,
# and the partition adds the strip and spine wires on top. gnt_lost and
# gnt_keep leave the spine allocator's registers beside gnt_port and enter
# the partition's grant register beside gnt_valid, so they take the control
# budget.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set channel_inputs  [get_ports {ch_rvalid ch_rdata[*] ch_rside[*]}]
set channel_outputs [get_ports {ch_rready}]
set control_inputs  [get_ports {core_rst_n gnt_valid gnt_lost gnt_keep gnt_port[*]
                                crd_ok[*] scan_en test_mode}]
set setting_inputs  [get_ports {cfg_quantum[*] cfg_threshold[*]
                                cfg_chan_enable tb_count[*]}]
set scan_inputs     [get_ports {scan_in[*]}]
set beat_outputs    [get_ports {xb_valid xb_data[*] xb_port[*] xb_id[*]
                                xb_last xb_err req_first_valid
                                req_first_port[*] req_urgent[*]
                                req_deficit[*] req_hold[*]}]
set stored_outputs  [get_ports {req_stored_valid req_stored_port[*]}]
set status_outputs  [get_ports {sts_slots[*] sts_descs[*]}]
set scan_outputs    [get_ports {scan_out[*]}]

set channel_budget  [dict get {func 545 shift 4050} $mode]
set control_budget  [dict get {func 300 shift 4000} $mode]
set setting_budget  [dict get {func 500 shift 4000} $mode]
set scan_budget     [dict get {func 700 shift 4250} $mode]
set beat_budget     [dict get {func 450 shift 4000} $mode]
set stored_budget   [dict get {func 700 shift 4000} $mode]
set status_budget   [dict get {func 650 shift 4000} $mode]
set beat_hold       -60

# Channel link
set_input_delay  {*}$core -max $channel_budget $channel_inputs
set_input_delay  {*}$core -min 0               $channel_inputs
set_output_delay {*}$core -max $channel_budget $channel_outputs
set_output_delay {*}$core -min 0               $channel_outputs

# Spine edge, inputs
set_input_delay  {*}$core -max $control_budget $control_inputs
set_input_delay  {*}$core -min 0               $control_inputs
set_input_delay  {*}$core -max $setting_budget $setting_inputs
set_input_delay  {*}$core -min 0               $setting_inputs
set_input_delay  {*}$core -max $scan_budget    $scan_inputs
set_input_delay  {*}$core -min 0               $scan_inputs

# Spine edge, outputs
set_output_delay {*}$core -max $beat_budget    $beat_outputs
set_output_delay {*}$core -min $beat_hold      $beat_outputs
set_output_delay {*}$core -max $stored_budget  $stored_outputs
set_output_delay {*}$core -min 0               $stored_outputs
set_output_delay {*}$core -max $status_budget  $status_outputs
set_output_delay {*}$core -min 0               $status_outputs
set_output_delay {*}$core -max $scan_budget    $scan_outputs
set_output_delay {*}$core -min 0               $scan_outputs
