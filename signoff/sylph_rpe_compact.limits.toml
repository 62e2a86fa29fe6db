# Sylph-RPE rail-profile engine: the specification's limits for the compact derivative sylph_rpe_compact.
kind = "block"
kit = "sky130hd"
cells = 72000                  # ceiling: twice the 36,000-cell estimate

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "met4"             # signals on met1 to met4; met5 carries the chip's power grid

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0   # each SRAM counts 6 mW

[timing]
max_slew_ns = 1.0              # the qualification's max transition

# Periods by mode. Scan shift runs both clock ports at 25 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 11.111             # 90 MHz: 40,000 profiles/s x 2,250 cycles

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0               # 25 MHz, asynchronous to core_clk

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz

# Uncertainty in every mode: [hold, setup] at ss_100C_1v60 and ff_n40C_1v95.
# The hold margin is the qualification's 60 ps.
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.06, 0.33]

# Port budgets by interface, functional mode.
[[timing.port]]
name = ["stripe_*"]            # west stripe link and its credit return: 65% of the period outside
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["wear_*"]              # east wear stream, valid/ready
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_*"]              # south register ring, on ring_clk
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every port in scan shift: the tester drives and strobes at half the 40 ns period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads at every port, in every mode.
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Throughput and latency from the sustained workload run of the testbench.
[[goal]]
figure = "bench_profile_cycles"   # FIGURE profile_cycles: core cycles per completed profile
max = 2250

[[goal]]
figure = "bench_latency_cycles"   # FIGURE latency_cycles: last stripe point to last wear word
max = 4750

# The slot of the lower-cost chip: a die of at most 3,040 x 1,680 um.
[[goal]]
figure = "die_area_um2"
max = 5107200
