# Revision D0: the 1.2288 GHz speed grade of C0, with the port budgets, outline and energy budget of C0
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
# the function that D0 carries (runs of that bench are named with +revision=b0)
[power]
workload = "test=workload,revision=b0"

[power.macro_mw]
fakeram7_2048x39 = 3.0
fakeram7_256x256 = 3.0
fakeram_256x128 = 2.0

# core clock, 300 times the sample rate
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.813802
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

# A0's outline at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 76500

# at most C0's energy budget on the workload, so that leakage and added registers are paid from C0's savings
[[goal]]
figure = "workload_energy_nj"
max = 29900
