# tam_tile: one tower's tile, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 52000                    # twice the tile's 26,000-cell estimate

[limits]
ir_drop_pct = 0.6                # the tile's share of 2.4% at peak (3% at 1.25x peak)

[routing]
top_layer = "M6"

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

# OUTLINE
# 58% of the routed tile's 3,990 um2 of cells is 6,880 um2 of core, with the die's margin
[[goal]]
figure = "die_area_um2"
max = 7000
