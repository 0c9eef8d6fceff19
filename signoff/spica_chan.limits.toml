# Spica-QRS channel partition: targets from the specification

kind = "block"
kit = "asap7"
cells = 42000                      # ceiling: twice the planned 21,000 cells

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% rail budget

[routing]
top_layer = "M6"

# Outline fixed at RTL freeze from the measured cell and macro area at 53%
# utilization: 69.120 x 139.320 um = 9,629.8 um2.
[[goal]]
figure = "die_area_um2"
max = 9630

[power.macro_mw]
fakeregfile_64x64 = 1.5
fakeregfile_32x46 = 0.8

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Port drive and load; the partition's own budgets follow the implementation

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"
