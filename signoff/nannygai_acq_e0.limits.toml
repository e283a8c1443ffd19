# Revision E0: the limits of C0 in a smaller outline, the run that gives the power figure, and goals on power, energy and die area
kind = "block"
kit = "asap7"
# size ceiling: twice the planned 50,000 cells, because synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the power figure comes from the whole workload run of the locked testbench at revision b0,
# the function that C0 carries (runs of that bench are named with +revision=b0)
[power]
workload = "test=workload,revision=b0"

[power.macro_mw]
fakeram7_2048x39 = 3.0
fakeram7_256x256 = 3.0
fakeram_256x128 = 2.0

# core clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.9765625
uncertainty_ns = [0.008, 0.030]

# register port clock
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# samples and time counter, west
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = "time_*"
modes = ["func"]
input_ns = [0.0, 0.44]

# forwarded samples, east
[[timing.port]]
name = "fwd_*"
modes = ["func"]
output_ns = [0.0, 0.39]

# result stream, east
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]

# register port, south
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_bin"
max = 64000

# the smaller outline: 1.3:1, at most 64,000 um2 of die against A0's 76,422.5
[[goal]]
figure = "die_area_um2"
max = 64000

# C0's power goal: at most 85 mW on the workload run, against 110 mW for A0 and B0
[[goal]]
figure = "power_mw"
max = 85.0

# and at most the energy of 85 mW over A0's 352 us workload run, so that a slower run gains nothing
[[goal]]
figure = "workload_energy_nj"
max = 29900
