# Spica-QRS slice top: targets from the specification

kind = "block"
kit = "asap7"
cells = 30000                      # ceiling: twice the planned 15,000 cells

[limits]
ir_drop_pct = 2.0                  # top share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Channel reply links (controller abuts)

[[timing.port]]
name = ["ch*_rvalid", "ch*_rdata", "ch*_rside"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["ch*_rready"]
modes = ["func"]
output_ns = [0.0, 0.500]

# Master ports (across the fabric)

[[timing.port]]
name = ["m*_valid", "m*_data", "m*_id", "m*_last", "m*_err"]
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["m*_credit"]
modes = ["func"]
input_ns = [0.0, 0.610]

# APB3 and every other port

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# Slice throughput and first-beat latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_slice_gbps"
min = 57.6

[[goal]]
figure = "bench_first_beat_latency_cycles"
max = 11
