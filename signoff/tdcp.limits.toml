kind = "block"
kit = "sky130hd"
# ceiling at twice the final revision's 88,000 placed cells, because
# synthesis settings alone move the count by half
cells = 176000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 8 mW per sram, an estimate on a typical-only model
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# functional clocks, setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.278]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 18.518
uncertainty_ns = [0.05, 0.556]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 1.112]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# the adc launches its data with the clock it sends, so its budget counts at the pins
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 14.8]
against = "pin"

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.3]
output_ns = [0.0, 8.3]

# the interrupt is registered on the ahb clock
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "epoch_*"
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# registered epoch strobe to the last aided-rate write, worst epoch of the workload
[[goal]]
figure = "bench_solve_cycles"
max = 1000

# the same bound over every run of the bench, so that epochs with an exclusion and a second solve count
[[goal]]
figure = "bench_max_solve_cycles"
max = 1000

# outline frozen at RTL freeze: 2,207.30 x 2,465.28 um, which places the final revision at 58% of the spine
[[goal]]
figure = "die_area_um2"
min = 5441000
max = 5442200
