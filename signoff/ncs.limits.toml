# Neighbour-context scoreboard: limits from the specification.
kind = "block"
kit = "asap7"
cells = 100000

[timing]
max_slew_ns = 0.070

[limits]
ir_drop_pct = 2
clock_slew_ps = 45

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_64x256 = 2.5

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Functional port budgets, by interface
[[timing.port]]
name = "qry_*"
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["wr_*", "cmt_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["lbi_*", "lbo_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "thru_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained load: one CTU at this scoreboard's share of four 1080p60 cameras (800e6 / 61,200 = 13,071.9 cycles, rounded down)
[[goal]]
figure = "bench_ctu_cycles"
max = 13071

# Outline at RTL freeze: 2:1, 52% starting utilisation of the frozen netlist, die 353.16 x 176.58 um
[[goal]]
figure = "die_area_um2"
max = 62361
