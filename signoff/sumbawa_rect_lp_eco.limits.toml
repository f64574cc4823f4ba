kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the planned 32,000

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

[timing]
max_slew_ns = 1.0                  # B stepping: aging guard band
max_delay_ns = 8.68                # crossings and asynchronous inputs, one core period

# CLOCKS

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.06, 0.26]      # hold 60 ps in the B stepping

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift on every clock port

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.68                   # 115.2 MHz core

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz APB, asynchronous to clk

# PORTS IN SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# PORTS IN FUNCTIONAL MODE

[[timing.port]]
name = ["isp_l_*", "isp_r_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["feat_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["pt_in", "pt_out"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["rect_l_*", "rect_r_*"]
modes = ["func"]
output_ns = [0.0, 3.9]
load_ff = 20.0

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT AND KALMAN LATENCY

[[goal]]
figure = "bench_rect_mpixel_s"
min = 57.6

[[goal]]
figure = "bench_ekf_update_cycles"
max = 24

# OUTLINE: the same outline and pins as the base

[[goal]]
figure = "die_area_um2"
max = 5770000                      # 3,024.96 x 1,905.12 um: 52% starting utilization at 1.6:1

# POWER ON THE WORKLOAD, LOW-POWER DERIVATIVE, B STEPPING

[[goal]]
figure = "power_mw"
max = 60.0                         # base 84.05 mW on the same workload and window
