# ============================================================================
# spica_chan.sdc
# Partition budgets with input hold claims too tight
# ============================================================================

# The channel and spine inputs claim minimum delays that no controller or
# spine path gives; flat timing must find every copy short on both.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set core_period [dict get {func 1111 shift 10000} $mode]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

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

# Channel link
set_input_delay  {*}$core -max 530  $channel_inputs
set_input_delay  {*}$core -min 200  $channel_inputs
set_output_delay {*}$core -max 530  $channel_outputs
set_output_delay {*}$core -min 0    $channel_outputs

# Spine edge
set_input_delay  {*}$core -max 300  $spine_inputs
set_input_delay  {*}$core -min 400  $spine_inputs
set_output_delay {*}$core -max 450  $spine_outputs
set_output_delay {*}$core -min 0    $spine_outputs
