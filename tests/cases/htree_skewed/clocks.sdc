# ============================================================================
# clocks.sdc
# Core clock of the skewed H-tree case
# ============================================================================

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
