# tam_top: the block, with eight hardened tam_tile instances
kind = "block"
kit = "asap7"
cells = 100000                   # twice the top's estimate as corrected at its first synthesis (about 50,000;
                                 # 16,000 at first)

[limits]
ir_drop_pct = 1.8                # 3% at 1.25x peak is 2.4% at peak; the top's share

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "elv_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_direct_shifts_per_clock"
min = 4.0

[[goal]]
figure = "bench_broadcast_shifts_per_clock"
min = 8.0

# OUTLINE
# Eight tile pitches of 100 um over tiles at 58% (at most 72.8 um wide), the channel and
# the 35 um spine, and a foot for the hub's cells at about 45% so that its buses can route
[[goal]]
figure = "die_area_um2"
max = 105000
