# Issoudun-HSB, the HARQ soft-buffer manager: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                     # planned 50,000 placed instances; ceiling at twice that

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 2.5     # each data bank
macro_mw.fakeram7_64x28 = 0.6      # each tag array
macro_mw.fakeregfile_128x64 = 1.0  # each fill or writeback FIFO

# CLOCKS: 3% of the period for setup, 8 ps for hold
[[timing.clock]]
name = ["clk_hi"]
modes = ["fast", "powersave", "shift"]
period_ns = 0.941177               # 1.0625 GHz
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = ["core_clk"]
modes = ["fast"]
period_ns = 0.941177
uncertainty_ns = [0.008, 0.028235]

[[timing.clock]]
name = ["clk_lo"]
modes = ["fast", "powersave", "shift"]
period_ns = 1.356337               # 737.28 MHz
uncertainty_ns = [0.008, 0.040690]

[[timing.clock]]
name = ["core_clk"]
modes = ["powersave"]
period_ns = 1.356337
uncertainty_ns = [0.008, 0.040690]

[[timing.clock]]
name = ["fab_clk"]
modes = ["fast", "powersave", "shift"]
period_ns = 1.25                   # 800 MHz
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.3]

# PORTS: delays outside the block, from the mean clock arrival at the registers
[[timing.port]]
name = ["dm_*"]
modes = ["fast"]
input_ns = [0.0, 0.376]            # dematcher, west edge

[[timing.port]]
name = ["dm_*"]
modes = ["powersave"]
input_ns = [0.0, 0.542]

[[timing.port]]
name = ["dec_*"]
modes = ["fast"]
output_ns = [0.0, 0.423]           # decoder, notch edges

[[timing.port]]
name = ["dec_*"]
modes = ["powersave"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["sch_*"]
modes = ["fast"]
input_ns = [0.0, 0.518]            # scheduler, north edge of the west leg
output_ns = [0.0, 0.518]

[[timing.port]]
name = ["sch_*"]
modes = ["powersave"]
input_ns = [0.0, 0.746]
output_ns = [0.0, 0.746]

[[timing.port]]
name = ["axi_*", "ahb_*"]
modes = ["fast", "powersave"]
input_ns = [0.0, 0.625]            # AXI4 and AHB-Lite, south edge
output_ns = [0.0, 0.625]

# GOALS: sustained hits and the decoder's schedule, from the bench's workload run
[[goal]]
figure = "bench_hit_llrs_per_cycle"
min = 32

[[goal]]
figure = "bench_fill_hit_llrs_per_cycle"  # sequential hits while prefetch fills into other sets run
min = 32

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

# Outline frozen with the RTL: the 1.3:1 bounding box of the L at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 56347
