kind = "block"
kit = "asap7"
cells = 96000                        # twice the planned 48,000 instances, which the plan gives for eight filter banks and twelve macros

[limits]
ir_drop_pct = 3                      # per rail, static

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # power on M8 and M9

[power]
macro_mw.fakeregfile_128x64 = 2.0    # 2 mW a filter bank; the buffers' 1 mW is taken at 2 mW, since the limit is per master

[timing]
max_delay_ns = 0.941                 # crossings bounded by one clk_core period at most

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "dma_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = ["stage*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["time_base*"]
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["dma_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_digests_per_kcycle"  # workload: digests accepted per 1,000 core cycles, all four links valid
min = 1000

[[goal]]
figure = "die_area_um2"              # outline at 50% starting utilization: 219.24 x 109.62 um bounding box, 24,033.1 um2
max = 24034
