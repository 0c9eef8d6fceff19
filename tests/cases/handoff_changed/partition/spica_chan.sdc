# ============================================================================
# spica_chan.sdc
# Stand-in partition budgets of the hand-off check case
# ============================================================================

set_input_delay -clock core_clk -max 530 [get_ports ch_rdata*]
