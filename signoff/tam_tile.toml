include = "signoff/tam_tile.limits.toml"
design = "designs/tam_tile.json"

[files]
synth = "build/tam_tile/synth.v"
odb = "build/tam_tile/final.odb"
gds = "build/tam_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tam_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tam_tile.shift.sdc"]

# PORT BUDGETS
# Every tile port is registered next to its pin. An elevator pin's path to or from its
# register takes at most 250 ps, which leaves 350 ps of the block's 600 ps for the spine
# crossing and the skew to the block's mean arrival. The down lanes cross the channel from
# the block's own pins, and the top keeps at least 30 ps on that crossing (its hold repair
# reads the tile's hold arcs, and flat timing checks it), in both modes.
[[timing.port]]
name = "elv_dn*"
modes = ["func"]
input_ns = [0.03, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "elv_dn*"
modes = ["shift"]
input_ns = [0.03, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "elv_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The station drives the stream port and the reset from its own flops, and takes the result
# port into them, across the channel of 5 to 10 um between tile and spine. Its 600 ps cover
# the flop's clock-to-output, a repeater, the skew between station and tile, and margin.
# The tile keeps 400 ps for the pin buffer and the register's setup.
[[timing.port]]
name = "str_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In func the scan pins keep a registered port's budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk_core"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low and leaves scan_in unread. The flow swaps every flop for its scan twin and stitches eight chains by location after global placement."

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["str_user[2]", "str_user[3]", "str_user[4]"]
reason = "descriptor bits 4:2 name the tower, which the spine uses to steer the slot; the tile ignores them (interface specification, Slot descriptor)"

# POWER
# Tower 0 is fully active in the direct workload run. Its power is taken for every one of
# the eight tile instances at the top, so the block's grid is loaded with all eight tiles
# at peak at once.
[power]
workload = "test=workload"
