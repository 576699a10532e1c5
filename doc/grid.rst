Power grid
==========

``tam_top`` is fed from the base die's bumps, which sit on a 50 um array with VDD and VSS
in a checkerboard. The tiles stand on a 100 um pitch, two bump pitches, so each tile
instance lies under the same pattern of bumps and one tile grid serves all eight. The
tile's grid runs from the M1 rails to M6, and its M6 straps are its power pins. The top
puts dense M7 straps over each tile that drop onto those pins, has a separate grid for
the spine and the hub's foot, and carries the current from the bumps on a mesh of M8
and M9. M8 and M9 carry power only.

The outline figures in this note come from the floorplan of the current flow, with a die
of 110.916 x 945.540 um and a foot of 143.37 um. Each drop and power figure names the run
that made it, and none of those runs was made on the current outline.

Bumps
-----

The bump columns stand at x = 25 and 75 um from the die's west edge. The rows are
aligned with the tile column, so that a row lies 25 um above the south edge of each tile
and another 75 um above it. A bump is kept where its 16 um pad footprint lies inside the
core, and it is VDD where its column and row numbers, counted from the south-west bump,
add up to an even number.

On the current floorplan this gives 19 rows at y = 21.304 + 50k um (k = 0 to 18), 38
bumps, 19 of each net. Three rows (21.304, 71.304 and 121.304 um) lie over the foot,
which reaches 144.45 um. Each tile pitch holds the same four bumps:

=========================  ========  ===============================  =====
bump                       x (um)    y above the tile's south edge    net
=========================  ========  ===============================  =====
over the tile              25        25                               VSS
over the tile              25        75                               VDD
beside the tile            75        25                               VDD
beside the tile            75        75                               VSS
=========================  ========  ===============================  =====

The tile origins sit on steps of 0.192 um, so the offsets differ by up to 0.16 um between
instances (25.00 um at ``u_tile_0`` and ``u_tile_6``, 24.84 um at ``u_tile_5``). The pads
of the west column cover x = 17 to 33 um, well inside the tile (1.08 to 69.82 um). Those of
the east column cover 67 to 83 um, over the channel, the west edge of the spine and the
last 2.8 um of the tile.

M9 sources
~~~~~~~~~~

The M9 straps run north to south, 2 um wide, with VSS centred at x = 2.08 + 8n um and VDD
at 6.08 + 8n um. Under each bump, each strap of the bump's net that lies wholly inside
the pad footprint and crosses the bump's row gets three feed points on its centre line,
at the bump's y and 6 um either side.

* A bump of the west column covers two straps of its net (VDD at 22.08 and 30.08 um, VSS
  at 18.08 and 26.08 um), so it has six feed points.
* A VDD bump of the east column covers the VDD straps at 70.08 and 78.08 um, six points.
* A VSS bump of the east column covers only the strap at 74.08 um. The VSS straps at
  66.08 and 82.08 um stand 0.08 um outside its pad, so it has three points.

On the current floorplan that comes to 114 VDD points and 84 VSS points.

The grid stage (``make top-pdn``) writes the points to ``build/tam_top/bumps.txt``, one
line a point (net, layer, x, y), and stops if a net has no strap under any of its bumps.
``scripts/bump_sources.py`` reads that file, checks that each line has its four fields and
that the nets are VDD and VSS and no others, and writes the points as ``[power.sources]``
into ``signoff/tam_top.bumps.toml``, marked as generated. Sign-off's ir check of the top
feeds each net at these points, and the flat IR maps (``make ir-maps``) read the same
file. The file is committed, so ``make signoff`` writes it again from the routed top's
grid and fails its bumps step if the two differ. The file of the 79.92 um foot, whose rows
lay 13.36 um south of the current ones, failed that comparison, and the committed file is
now written from the grid of the current outline (run top-back-end-5).

Straps
------

Tile
~~~~

The tile's grid covers the whole tile and names M6 as its pin layer.

==========  ==========  ============  ==========  ===========  =========================
layer       width (um)  spacing (um)  pitch (um)  offset (um)  use
==========  ==========  ============  ==========  ===========  =========================
M1, M2      0.018       \-            row         \-           rails along the rows
M5          0.216       0.072         5.4         0.3          VDD and VSS pairs, north
                                                               to south
M6          0.288       0.096         5.4         0.513        pairs, east to west, to
                                                               the die edge, power pins
==========  ==========  ============  ==========  ===========  =========================

The M2 rails double the M1 rails, so the vias down from M5 land on a rail. The M5 pairs
stop short of the east edge, where the signal pins fan in. Their number is set so that the
last pair ends at least 1.5 um from that edge. On the 68.742 um tile this gives 13 pairs,
the last ending 3.1 um from the edge. With 7.4 um free there, sign-off read 0.74% on VDD
and 0.81% on VSS (run tile-signoff-1), which is why the strip was narrowed. The vias
M1 to M2, M2 to M5 and M5 to M6 are the tool's default arrays. The grid stage runs the
tool's grid check on both nets and fails if a signal pin on M6 comes within 0.1 um of a
strap.

Top
~~~

Below M8 the top's grid covers the spine and the foot, and leaves out the tiles with
their halo, which is 1.94 um (half the channel) to the south and north of each tile and
1.0 um to its east. Its M8 and M9 straps run over the whole core, the tiles included.

==========  ==========  ============  ==========  ===========  =========================
layer       width (um)  spacing (um)  pitch (um)  offset (um)  use
==========  ==========  ============  ==========  ===========  =========================
M1, M2      0.018       \-            row         \-           rails in the spine and
                                                               the foot
M5          0.12        0.072         5.4         1.0          pairs, north to south
M6          0.288       0.096         5.4         1.5          pairs, east to west
M7          0.544       0.5           5.4         1.0          pairs, north to south
M8          2.0         2.0           8.0         1.0          bump mesh, east to west,
                                                               whole core
M9          2.0         2.0           8.0         1.0          bump mesh, north to
                                                               south, whole core
==========  ==========  ============  ==========  ===========  =========================

Over each tile a second grid puts M7 straps onto the tile's M6 pins:

==========  ==========  ============  ==========  ===========  =========================
layer       width (um)  spacing (um)  pitch (um)  offset (um)  use
==========  ==========  ============  ==========  ===========  =========================
M7          0.544       0.5           2.16        0.54         pairs over the tile,
                                                               north to south
==========  ==========  ============  ==========  ===========  =========================

A VDD and VSS pair on M8 and M9 repeats every 8 um, so each of the two layers is half
covered by supply. The halo fills the channels between the tiles, which hold no rows, so
the grid generator finds no channel there to repair.

Via arrays between the layers:

==========  =====================  =====================
layers      grid                   cut pitch (um)
==========  =====================  =====================
M1 to M2    top                    default
M2 to M5    top                    default
M5 to M6    top                    default
M6 to M7    top and over tiles     0.34 x 0.08
M7 to M8    top and over tiles     0.078
M8 to M9    top                    0.114
==========  =====================  =====================

The default arrays above M6 break the cut spacing rules, so the cut pitches there are given.

Peak current
------------

The peak is the testbench's sustained direct workload, with random patterns at full rate,
all lanes and dies active and the deskew at full depth. Four towers run at full rate in it,
and the tile of tower 0 is fully active, so the tile's sign-off power is that tile's power.
The top counts it for each of the eight instances at once. Each level's power check runs
the workload on its final netlist with extracted parasitics at 1.0 GHz. The supply is 0.70
V.

==========================================  ==========  ============  =========================
item                                        power       current       source
==========================================  ==========  ============  =========================
tile, direct workload                       11.2 mW     16.0 mA       sign-off, run
                                                                      tile-signoff-4
tile, direct workload, earlier tile         11.4 mW     16.3 mA       sign-off, run
                                                                      tile-signoff-2
block, sign-off power check                 125.3 mW    179.1 mA      run top-back-end-25
eight tiles of run tile-signoff-4           89.7 mW     128.2 mA      sign-off, run
                                                                      top-back-end-25
top's cells (125.3 less 89.7 mW)            35.6 mW     50.9 mA       derived from the two
                                                                      rows above
peak, eight tiles and the top's cells       125.3 mW    179.1 mA      derived
1.25 x peak                                 156.7 mW    223.8 mA      derived
==========================================  ==========  ============  =========================

Sign-off counts each tile instance at the power of the tile's sign-off run (11.22 mW), so
the block's 125.3 mW holds eight tiles of run tile-signoff-4. Run top-back-end-25 is the
current outline (foot of 143.37 um) after its detailed route, without the ECO stage; the
earlier trial route of run top-back-end-3 read 126.6 mW. At 1.25 x peak the 19 VDD bumps
carry 11.8 mA each on average.

The specification's IR limit is 3% of the supply per rail at 1.25 x peak. A static drop
scales with the current, so that is 2.4% at the measured peak.

Drop shares
-----------

.. list-table::
   :header-rows: 1

   * - share
     - at peak
     - at 1.25 x peak
     - at peak, of 0.70 V
     - checked by
   * - tile, M6 pins to cells
     - 0.6%
     - 0.75%
     - 4.2 mV
     - the tile's sign-off ir, fed at its M6 pins
   * - top, bumps to the tile pins and the spine's cells
     - 1.8%
     - 2.25%
     - 12.6 mV
     - the top's sign-off ir, fed at the bump points
   * - both
     - 2.4%
     - 3.0%
     - 16.8 mV
     - the flat IR maps

A tile cell's supply runs from the bumps through the top's mesh and M7 straps to the
tile's M6 pins, and then through the tile's straps and rails to the cell, so the two drops
lie in series on one path and add. The same holds for the rise on VSS. The tile's sign-off
holds its pins at the ideal supply, and the top's sign-off stops at those pins with each
tile as a load, so neither check sees the other level's drop. Each level is therefore held
to its share, and only the flat maps see the sum. For each tile cell they add the
cell's drop in the tile's grid to the top's drop at the tile's supply pins next to it.

Power budget tables
-------------------

The admission scheduler starts a test only while the running sum of the entries' power
weights stays within the power budget at 0x20 (Interface note, Admission). Test software
writes the weights (8 bits an entry) and the budget (12 bits, reset 0xFFF). They keep the
package and the tester within their budgets, and the base die's grid does not rely on
them.

The grid is sized for all eight tiles at their peak at once, with the top's cells, at
1.25 times that. A budget set too high, weights set too low, or the budget left at its
reset value (4,095, against at most 8 x 255 = 2,040 for eight running tests) can start any
mix of tests, and none of them loads the grid beyond that sizing. A wrong table can
therefore break the package's or the tester's budget, but it cannot brown out the base
die. The hub's timing rounds did not change this, since a start still adds its weight as
it starts and the weight is released only after the drain (Design review note, Third
review).

The sizing takes the direct workload as a tile's peak. Direct mode feeds at most four towers
at full rate, while broadcast mode shifts all eight every clock. A tile's power in the
broadcast workload has not been measured.

IR maps
-------

The flat maps (``make ir-maps``, ``scripts/ir_maps.py``) load each tile instance with the
tile's sign-off power and the top's cells with the top's report, all at 1.25 x peak, and
feed the block at the bump points of ``signoff/tam_top.bumps.toml`` (114 VDD and 84 VSS
points).

Run top-back-end-27, on the current outline: the signed-off top (attempt e34), with the tile
of run tile-signoff-4 (14.019 mW a tile at 1.25 x peak) and 44.671 mW in the top's cells at
1.25 x peak, from the run's sign-off power report. Worst drop at 1.25 x peak against 3%:

==========  =======  =======  ==========================================================
part        VDD      VSS      worst place (VDD; VSS)
==========  =======  =======  ==========================================================
u_tile_0    0.671%   0.812%   the tile's clock buffer clkbuf_3_7_0; clkbuf_3_2_0
u_tile_1    0.681%   0.807%   the same
u_tile_2    0.726%   0.903%   the same
u_tile_3    0.685%   0.828%   the same
u_tile_4    0.719%   0.889%   the same
u_tile_5    0.683%   0.820%   the same
u_tile_6    0.702%   0.880%   the same
u_tile_7    0.688%   0.849%   clkbuf_3_7_0; a filler
top cells   1.117%   1.088%   a filler in the foot; the clock repeater clock_loop_18
block       1.117%   1.088%   as the top's cells
==========  =======  =======  ==========================================================

Run top-back-end-25 (the same route without the ECO and later stages, 44.525 mW in the top's
cells at 1.25 x peak) gave the same figures within 0.002 points (top's cells 1.115% on VDD).
A tile cell's figure is the tile's own drop (1.612 mV on VDD, up to 1.696 mV on VSS, about
0.24% of 0.70 V) plus the top's drop at the tile's pins beside it (3.1 to 4.9 mV). The
block's map, VDD on the left and VSS on the right, worst points marked:

.. image:: images/tam_top_ir_route.png
   :alt: Flat drop of tam_top at 1.25 x peak, run top-back-end-27

and the worst tile, ``u_tile_2``, in images/tam_top_ir_route_tile2.png.

Earlier maps, on the outline with a foot of 79.92 um and the tile of run tile-signoff-2:
run ir-maps-1 on the placed top of run top-place-3 (block 1.31% VDD and 1.64% VSS, the
top's cells given the tile's power per um2) and run top-back-end-3 on the trial route
(1.55% and 2.02%, at most 0.84% and 0.92% in a tile), whose shorts the map did not see.
The map of ir-maps-1 stays in images/tam_top_ir_place.png.

The sign-off check of each level, at peak against its share:

======================  ==========================================  =======================
level                   drop at peak                                run
======================  ==========================================  =======================
tile (67.66 um wide)    0.74% VDD, 0.81% VSS at the east edge,      tile-signoff-1
                        beyond the last M5 pair (fail)
tile (67.66 um wide)    0.18%, rail not recorded (pass)             tile-signoff-2
tile (68.74 um wide)    passed, figure not recorded                 tile-signoff-3,
                                                                    tile-signoff-4
top                     passed (2 of 2 items), figure not recorded  top-back-end-3
top                     0.89%, passed (2 of 2 items)                top-back-end-25,
                                                                    top-back-end-27
top, tiles only         0.41% VDD, 0.45% VSS with an assumed        top-place-2
                        15 mW a tile (the grid stage's estimate)
======================  ==========================================  =======================

Not run
~~~~~~~

* The maps on the top after its ECO stage, which adds buffers but does not change the
  grid.
* A tile's power in the broadcast workload.
