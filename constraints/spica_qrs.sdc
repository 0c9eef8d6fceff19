# ============================================================================
# spica_qrs.sdc
# Slice top constraints for func and shift
# ============================================================================

# Times in ps, loads in fF. The mode comes from SIGNOFF_MODE (func when unset).
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set core_period [dict get {func 1111 shift 10000} $mode]
set apb_period  10000

# Scan chain of the apb_pclk flops; every other chain is on core_clk.
set apb_chain 19

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk apb_pclk}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# test_mode bypasses the reset synchronizers so that the tester drives both
# resets directly; func holds it low and shift high.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports test_mode]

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
# Crossings between apb_pclk and core_clk
# ----------------------------------------------------------------------------

# The handshake's request and acknowledge pass two-flop synchronizers, and the
# address, data and write flag they qualify are held for at least two cycles
# of the receiving clock. One core period bounds the skew between the
# qualified bits and their qualifier, and hold is not checked between the
# unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# Both resets are asynchronous and enter their synchronizers' first stage, or
# in shift the bypass behind it, so they carry a bound of one period of the
# receiving clock in place of a port delay, and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $apb_period  -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_pclk]

set channel_inputs [get_ports {ch*_rvalid ch*_rdata[*] ch*_rside[*]}]
set channel_ready  [get_ports {ch*_rready}]
set master_outputs [get_ports {m*_valid m*_data[*] m*_id[*] m*_last m*_err m*_chan[*]}]
set master_credits [get_ports {m*_credit}]
set apb_inputs     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_inputs    [get_ports {scan_en test_mode}]
set core_outputs   [get_ports {tb_count[*]}]

set scan_inputs    {}
set scan_outputs   {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain != $apb_chain} {
    lappend scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set apb_scan_input  [get_ports "scan_in\[$apb_chain\]"]
set apb_scan_output [get_ports "scan_out\[$apb_chain\]"]

# Channel, master and credit budgets hold in func; in shift every port takes
# 40% of the period.
set core_share [expr {0.4 * $core_period}]
set apb_share  [expr {0.4 * $apb_period}]
set channel_budget [dict get [list func 500 shift $core_share] $mode]
set master_budget  [dict get [list func 555 shift $core_share] $mode]
set credit_budget  [dict get [list func 610 shift $core_share] $mode]

# Channel links
set_input_delay  {*}$core -max $channel_budget $channel_inputs
set_input_delay  {*}$core -min 0               $channel_inputs
set_output_delay {*}$core -max $channel_budget $channel_ready
set_output_delay {*}$core -min 0               $channel_ready

# Master ports
set_output_delay {*}$core -max $master_budget  $master_outputs
set_output_delay {*}$core -min 0               $master_outputs
set_input_delay  {*}$core -max $credit_budget  $master_credits
set_input_delay  {*}$core -min 0               $master_credits

# APB3
set_input_delay  {*}$apb  -max $apb_share      $apb_inputs
set_input_delay  {*}$apb  -min 0               $apb_inputs
set_output_delay {*}$apb  -max $apb_share      $apb_outputs
set_output_delay {*}$apb  -min 0               $apb_outputs

# Time base and test
set_input_delay  {*}$core -max $core_share     $core_inputs
set_input_delay  {*}$core -min 0               $core_inputs
set_output_delay {*}$core -max $core_share     $core_outputs
set_output_delay {*}$core -min 0               $core_outputs

# Scan chains
set_input_delay  {*}$core -max $core_share     $scan_inputs
set_input_delay  {*}$core -min 0               $scan_inputs
set_output_delay {*}$core -max $core_share     $scan_outputs
set_output_delay {*}$core -min 0               $scan_outputs
set_input_delay  {*}$apb  -max $apb_share      $apb_scan_input
set_input_delay  {*}$apb  -min 0               $apb_scan_input
set_output_delay {*}$apb  -max $apb_share      $apb_scan_output
set_output_delay {*}$apb  -min 0               $apb_scan_output
