include = ["signoff/tam_top.limits.toml", "signoff/tam_top.bumps.toml"]
design = "designs/tam_top.json"
# The top holds eight routed tiles, about 224,000 instances flat, so every tool gets four
# times its usual time.
patience = 4

[files]
synth = "build/tam_top/synth.v"
odb = "build/tam_top/final.odb"
gds = "build/tam_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tam_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tam_top.shift.sdc"]

# PORT BUDGETS
# In func the scan pins keep a registered port's budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk_core"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# TILE
# The eight tile instances share one hardened layout, timed by its own views.
[[macro]]
name = "tam_tile"
lef = "build/tam_tile/views/tam_tile.lef"
gds = "build/tam_tile/final.gds"
lib = { slow = "build/tam_tile/views/tam_tile_ss.lib", typical = "build/tam_tile/views/tam_tile_tt.lib", fast = "build/tam_tile/views/tam_tile_ff.lib" }

# RESET
# The synchroniser's two flops have an asynchronous reset, so they stay out of the chains and
# the pin clears them in shift as in func. The crossings check does not search the shift mode,
# so scripts/reset_loads.py checks the pin's loads on the final netlist, which both modes share.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.sync_rst_n"]
modes = ["func", "shift"]
reason = "the block reset is asynchronous at the pin and asserts only the two flops of reset_sync, which release it on the clock"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low and leaves scan_in unread. The flow swaps the spine's flops for their scan twins, stitches its twelve chains by location and joins the tiles' chains to the block's pins."

# POWER
# Each tile instance counts with the power of its own level's workload run, tower 0 at
# peak, so all eight tiles load the grid at peak at once.
[power]
workload = "test=workload"
