Flat IR maps on the placed top
==============================

``make ir-maps`` was run with the signed-off tile (run tile-signoff-2, its sign-off
power report of 11.4 mW in the direct workload) and the placed top of run top-place-3
(``IR_TOP_DB=build/tam_top/place.odb``). The top has no power report of its own before
routing, so its cells were given the tile's power per um2 of cell area
(``IR_TOP_POWER=from-tile``). Every tile and the top's cells are at 1.25 times that
peak at once, and the sources are the bump points of the sign-off configuration.

A run on the earlier placement read 15.7% on VDD in three rows between the foot and
tile 0, which lay under the grid's halo round the tiles. Those rows were removed for
top-place-3 (runs/top_place_3.rst).

=========  ========  ========  ======================================
part       VDD       VSS       worst cell
=========  ========  ========  ======================================
u_tile_0   0.68%     0.87%     a leaf clock buffer of the deskew lines
u_tile_7   0.83%     0.75%     a compactor clock buffer
top cells  1.31%     1.64%     ingress skid flop, egress logic
block      1.31%     1.64%     limit 3%
=========  ========  ========  ======================================

Each tile cell's figure is its own drop in the tile's grid plus the top's drop at the
tile's supply pins next to it. The tile's part alone is 1.35 to 1.45% at 1.25 times
peak. The map is in doc/images/tam_top_ir_place.png.

Not run: the maps on the routed top with its own power report.
