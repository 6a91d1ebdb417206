# Risley-CPF sample revision: the specification's limits

kind = "block"
kit = "sky130hd"
cells = 72000                        # twice the planned 36,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                      # per rail, with each SRAM at 4 mW

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

[routing]
top_layer = "met4"                   # signals on met1 to met4
top_supply_layer = "met5"            # grid on met4 and met5

[timing]
max_delay_ns = 12.0                  # FIFO pointers and asynchronous resets, under one core period
max_slew_ns = 1.5                    # sample revision; the production revision lowers it

# Periods by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "idle"]
period_ns = 12.219                   # 81.84 MHz, eight times the P-code chip rate

[[timing.clock]]
name = ["clk_nav"]
modes = ["func", "idle"]
period_ns = 20.0                     # 50 MHz navigation processor

[[timing.clock]]
name = ["clk_core", "clk_nav"]
modes = ["shift"]
period_ns = 40.0                     # 25 MHz scan shift

# Uncertainty, every mode: [hold, setup]
[[timing.clock]]
name = ["clk_core"]
uncertainty_ns = [0.04, 0.35]

[[timing.clock]]
name = ["clk_nav"]
uncertainty_ns = [0.04, 0.6]

# West edge: correlator stream and sideband
[[timing.port]]
name = ["cor_*"]
modes = ["func", "idle"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = ["cor_ready", "side_*"]
modes = ["func", "idle"]
output_ns = [0.0, 5.5]

# East edge: navigation processor stream, far side of the die
[[timing.port]]
name = ["nav_*"]
modes = ["func", "idle"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["nav_*"]
load_ff = 20

# Every port
[[timing.port]]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput: one channel update per 32 core cycles, sustained
[[goal]]
figure = "bench_update_cycles"
max = 32.0
