Integration
===========

``tam_top`` is the stack test access controller of the chiplet base die, a hard block in
ASAP7 for ``clk_core`` at 1.0 GHz. It holds eight instances of the hardened tile
``tam_tile`` (``u_tile_0`` to ``u_tile_7``, one for each tower) in a column on the west,
the spine with its stations and trunk in a 35 um column east of them, and the hub in a foot
under both. The signal pins are on the south and east edges. The tiles route on M1 to M6 and
the top up to M7, while M8 and M9 carry power only. There is one clock and one reset, and
there are no macros besides the tiles.

The outline and the pin positions below come from the floorplan of the current flow. The
timing and power figures come from runs made on earlier outlines, and each names its run.
No stage after the floorplan has been recorded on the current outline.

Outline
-------

=======================  ===============================================================
item                     value
=======================  ===============================================================
die                      110.916 x 945.540 um, 104,876 um2 (the specification's goal is
                         105,000 um2)
core                     108.756 x 943.380 um, 1.08 um inside each die edge
hub foot                 143.37 um (531 rows), core y = 1.08 to 144.45 um
tile                     68.742 x 96.120 um, orientation R0
channel between tiles    3.88 um
tile column to spine     5.022 um
spine column             34.992 um, x = 74.844 to 109.836 um
=======================  ===============================================================

The floorplan reads the tile's width from its LEF and gives the foot all the whole rows that
the outline goal leaves, less 110 um2 kept for the rounding of the core to rows and sites.
It stops if the foot would fall below 110.16 um. The tile origins sit on multiples of
0.192 um, the common step of the M4 and M6 tracks, so the tile pitch is 99.84 to
100.03 um.

==========  =====  =====================  ===================
instance    tower  origin x, y (um)       north edge y (um)
==========  =====  =====================  ===================
u_tile_0    0      1.080, 146.304         242.424
u_tile_1    1      1.080, 246.336         342.456
u_tile_2    2      1.080, 346.368         442.488
u_tile_3    3      1.080, 446.400         542.520
u_tile_4    4      1.080, 546.432         642.552
u_tile_5    5      1.080, 646.464         742.584
u_tile_6    6      1.080, 746.304         842.424
u_tile_7    7      1.080, 846.336         942.456
==========  =====  =====================  ===================

Pins
----

Every pin is 0.24 um long into the die and as wide as its layer's default width, and each
is moved onto the nearest track of its layer. The floorplan stops if a signal port is
placed twice or not at all. The positions below are those of the floorplan's rule before
the move onto a track.

South edge
~~~~~~~~~~

The 640 south pins are spread at 0.167 um from 2.0 um to 108.92 um, clear of both corners,
and alternate between M5 and M7, starting with M5 at the west end. Bits run upward from
west to east within each bus. Each ingress slot's descriptor follows its 128 data bits, so
that it sits next to the command field that is decoded with it. Egress, clock, reset and
the spine's scan pins lie at the east end, under the spine, where the return chain arrives
and the clock trunk rises.

=====================================================  =====  =================
pins, west to east                                     count  x (um)
=====================================================  =====  =================
slot 0: ``ing_tdata[0:127]``, ``ing_tuser[0:7]``       136    2.00 to 24.59
slot 1: ``ing_tdata[128:255]``, ``ing_tuser[8:15]``    136    24.76 to 47.34
slot 2: ``ing_tdata[256:383]``, ``ing_tuser[16:23]``   136    47.51 to 70.10
slot 3: ``ing_tdata[384:511]``, ``ing_tuser[24:31]``   136    70.27 to 92.85
``ing_tvalid``, ``ing_tready``                         2      93.02, 93.19
``egr_tdata[0:63]``                                    64     93.36 to 103.90
``egr_tvalid``, ``egr_tlast``, ``egr_tready``          3      104.06 to 104.40
``clk_core`` (M7), ``rst_core_n`` (M5)                 2      104.57, 104.73
``scan_en`` (M7)                                       1      104.90
``scan_in[64:75]``                                     12     105.07 to 106.91
``scan_out[64:75]``                                    12     107.08 to 108.92
=====================================================  =====  =================

East edge
~~~~~~~~~

The 1,168 east pins come in eight groups of 146, one for each tower, opposite its tile.
A group runs from 1.0 um above the tile's south edge to 1.0 um below its north edge at
0.649 um, and alternates between M4 and M6, starting with M4. The ``elv_up``,
``elv_strobe`` and ``scan_in`` pins are therefore on M4, and the ``elv_dn``,
``elv_capture`` and ``scan_out`` pins on M6. For tower t, from the south:

=========  ===================================================  =========================
position   pins                                                 y above the tile's south
                                                                edge (um)
=========  ===================================================  =========================
1 to 64    ``elv_up[64t+l]``, ``elv_dn[64t+l]`` for lanes l =   1.00 to 41.89
           0 to 31, a pair for each lane
65, 66     ``elv_strobe[t]``, ``elv_capture[t]``                42.54, 43.19
67 to 82   ``scan_in[8t+c]``, ``scan_out[8t+c]`` for c = 0 to   43.84 to 53.58
           7, a pair for each chain
83 to 146  lanes 32 to 63, as lanes 0 to 31                     54.23 to 95.12
=========  ===================================================  =========================

The tile's pins, all on its east edge, keep the same order (lanes 0 to 31, the control
group, lanes 32 to 63), so each lane's block pins face its band in the tile and an elevator
net crosses only the channel and the spine. A tower's scan pins sit beside the tile's own
scan pins, because from the south edge the scan nets of the far tiles would run 800 um of
spine.

Power and bumps
---------------

Power enters from the base die's bumps onto the top's M9 straps, 2 um wide over the whole
core height, VSS centred at x = 2.08 + 8n um and VDD at 6.08 + 8n um. The grid expects
bumps at x = 25 and 75 um and y = 21.304 + 50k um (k = 0 to 18) in block coordinates, 38
in all, with VDD at (25, 21.304) and the nets alternating in a checkerboard. The block must
be placed so that the base die's 50 um array falls on these points with these nets. Each
tile then has a VSS bump 25 um and a VDD bump 75 um above its south edge, and the opposite
pair just east of it. The feed points, the straps of both levels and the drop limits are in
the Power grid note.

The top's grid, unlike the tile's, names no pin layer. We have not checked what the top's
abstract LEF carries for VDD and VSS.

Clock
-----

``clk_core`` enters on M7 on the south edge at about x = 104.6 um, under the spine. A trunk
of ``BUFx12f`` every 105 um takes it up the spine to a root at mid-height. From there the
spine's registers, a root for the hub and one branch for each tile's clock pin are fed, and
the branches are balanced so that each tile's registers, behind the tile's tree, meet
the mean arrival of the top's registers (Top flow notes, Clock tree). The clocks check of
sign-off holds every register on a port path to 5% of the period from that mean at every
corner: 50 ps in ``func`` and 500 ps in ``shift``, as the tile's sign-off run reports its
bound ("at most 0.05" ns). The top's flow aims at 30 ps, which leaves 20 ps for the step
from its estimates to the extracted clock. On the routed top of run top-back-end-25 the
clocks check passed: tiles -27.9 to +26.1 ps of the mean at FF and port registers -32.9
to +32.8 ps at SS. Run top-back-end-26, on the same route after the ECO and threshold
stages, gives -28.0 to +25.9 ps and -33.1 to +32.7 ps, and the signed-off database of run
top-back-end-27 -28.1 to +25.6 ps and -33.2 to +32.6 ps.

The block's insertion delay is the mean arrival of its registers behind the clock pin:

=======  ==================  ===================  ========================================
corner   registers' mean     tiles against the    run
         arrival             mean
=======  ==================  ===================  ========================================
SS       731.9 ps            -13.3 to +25.6 ps    top-back-end-27, signed off
TT       570.1 ps            not recorded         top-back-end-27, sign-off's figure
FF       477.3 ps            -28.1 to +12.0 ps    top-back-end-27, signed off
SS       731.9 ps            -13.3 to +25.9 ps    top-back-end-26, after the ECO and
                                                  threshold stages
FF       477.3 ps            -28.0 to +12.2 ps    top-back-end-26, after the ECO and
                                                  threshold stages
SS       731.7 ps            -13.1 to +26.1 ps    top-back-end-25, routed, no ECO stage
TT       569.9 ps            not recorded         top-back-end-25, sign-off's figure
FF       477.1 ps            -27.9 to +12.4 ps    top-back-end-25, routed, no ECO stage
SS       727.1 ps            -45.0 to +48.4 ps    top-back-end-3, trial route, views
FF       472.5 ps            -29.2 to +55.4 ps    top-back-end-3, trial route, views
SS       675.1 ps            -3.2 to +10.8 ps     top-back-end-4, global route
FF       417.0 ps            -9.4 to +10.7 ps     top-back-end-4, global route
=======  ==================  ===================  ========================================

Run top-back-end-27 is the current outline and flow, and the signed-off database:
top-back-end-25's route after the ECO stage of top-back-end-26 and the threshold,
design-rule and second threshold stages. Run top-back-end-26 is the same route after the ECO
and the first threshold stage. Run top-back-end-25 is the same route before its ECO stage. Run
top-back-end-3 was made on the outline with a foot of 79.92 um and the clock tree of
its time, run top-back-end-4 on the foot of 110.16 um with the tree of the current flow,
and neither on the current outline. Inside the tile, the tree puts the registers 257 ps
(SS), 191 ps (TT) and 154 ps (FF) behind the tile's clock pin (run tile-signoff-2). The
balance uses the midpoint of early and late arrival, 236.9 ps at SS and 142.9 ps at FF for
that tile (run top-back-end-2). The signed-off tile, rebuilt in run tile-signoff-5 with
the figures of tile-signoff-4, puts its registers 259.5 ps (SS), 192.9 ps (TT) and
155.8 ps (FF) behind its clock pin, late arrivals, with midpoints of 239.4, 178.6 and
144.7 ps.

The port budgets count from the mean arrival. Each port delay refers to the clock pin of
the top's register nearest that mean, so a budget of 500 ps outside means 500 ps from the
clock edge as the block's registers see it, not as it arrives at ``clk_core``. The chip's
registers at the far end of a port should be clocked near that arrival. The timing views
leave the clock port undriven, so the chip's clock driver comes on top of their arcs.

Port budgets
------------

In the functional mode ``func`` the period is 1,000 ps. Setup uncertainty is 30 ps and hold
uncertainty 8 ps, cells and nets are derated by 0.95 early and 1.05 late, the inputs are
driven by a ``BUFx2_ASAP7_75t_R``, the outputs drive 5 fF, and the transition limit is
150 ps. ``scan_en`` is held at 0. The tiles' clock pins have 20 ps of hold uncertainty,
because the tiles' timing views carry no derates and assume a clock without slew. That
margin is internal to the block and does not concern the chip's side of any port.

=================================================  =====  ==========  ==========  ==========
ports                                              dir    outside,    outside,    left
                                                          max (ps)    min (ps)    inside (ps)
=================================================  =====  ==========  ==========  ==========
``ing_tdata``, ``ing_tuser``, ``ing_tvalid``       in     500         0           500
``ing_tready``                                     out    500         0           500
``egr_tdata``, ``egr_tvalid``, ``egr_tlast``       out    500         0           500
``egr_tready``                                     in     500         0           500
``elv_dn``                                         in     400         0           600
``elv_up``, ``elv_strobe``, ``elv_capture``        out    400         0           600
``scan_in``, ``scan_out``                          both   500         0           500
=================================================  =====  ==========  ==========  ==========

The ingress, egress and elevator budgets are the specification's limits. The scan pins keep
the budget of a registered port in ``func``, which the block's sign-off configuration
sets. Of the 600 ps inside on an elevator port, a tile's path between its pin and its port
register takes at most 250 ps, which leaves about 350 ps for the crossing of the spine and
the tile's clock offset. ``rst_core_n`` has no input delay. Its path to the synchroniser's
first flop is bounded to 1,000 ps without clock latency, and its hold is not checked.

In the shift mode ``shift`` the period is 10,000 ps (100 MHz from the tester) and
``scan_en`` is held at 1. Each port has 3,000 ps outside at most and 0 ps at least, and the
reset's bound is 10,000 ps. Uncertainty, derates, drivers, loads and the transition limit
are those of ``func``.

Reset
-----

``rst_core_n`` is asynchronous and active low at the pin. It clears the hub's two-flop
synchroniser at once, so the block is in reset from the first clock edge at which the pin
is low, and it leaves reset on the second clock edge after the pin rises. Every other flop
that is reset takes it on a clock edge, so ``clk_core`` must run while the pin is low. Each
station registers the synchronised reset once and drives its tile's ``rst_core_n`` from
that flop.

When the pin is first sampled high at the end of clock r, ``ing_tready`` first rises in
clock r + DESKEW_DEPTH + 14 (T0), which is r + 22 with DESKEW_DEPTH = 8, and a beat can be
taken in that clock. By then the stations and tiles have left reset, and the tiles have
flushed their delay lines (a tile's ``str_ready`` rises DESKEW_DEPTH + 1 clocks after its
reset ends).

The reset clears the control flops, valid bits and tables of both levels. The schedule
empties, the power budget returns to 0xFFF, the share budget to 16 and the watchdog limit to
0 (off), records in flight are lost, and the tiles clear their tables and MISRs. Data
pipeline flops are not reset, because a reset valid bit qualifies every use of them. A tile
takes its reset from a station register, so ``elv_up``, ``elv_strobe`` and ``elv_capture``
can still move for a few clocks after the pin is sampled low. The Interface note (Reset)
gives those clocks.

Scan
----

Every flop but the two of the reset synchroniser is a scan flop (``SDFHx1``). In ``shift``,
``scan_en`` high selects the scan input of each scan flop and opens the clock gates, since
it is also their test enable. Chains do not cross levels. The 76 chains shift together, so
a load takes as many clocks as the longest chain has flops (883 at the last count, 8.8 us
at 100 MHz).

.. list-table::
   :header-rows: 1

   * - chains
     - pins
     - flops a chain
     - run
   * - 0 to 63, eight a tile
     - ``scan_in[8t+c]``, ``scan_out[8t+c]``, east edge beside tile t
     - 655 or 656
     - tile-signoff-2 (final netlist)
   * - 64 to 75, the spine
     - ``scan_in[64:75]``, ``scan_out[64:75]``, south edge, east end
     - at most 883, of 10,372 spine flops
     - top-back-end-4, with the longest chain as read in the Design review note (Third
       review)

The spine's chains are stitched by location at placement, from the pins on the south edge
through the foot or up a strip of the spine column and back, and restitched after the clock
tree within runs of 48 flops so that neighbours share a clock net. Each ``SDFHx1`` drives
QN from SI, so a shifted bit is inverted at every flop, and a chain of odd length returns
its input inverted. The scan shift check passed on all 76 chains of the final netlist of
run top-back-end-3 and on the eight chains of the tile in run tile-signoff-4. The current
outline has not been placed in a recorded run, so its chain lengths are not known.

The tile writes the order of each chain (``cts_scan_chains.order``). The top writes only
each chain's length with its first and last flop at placement (``chains.txt``) and its
length after the restitch (``cts_chains.txt``). Neither report is part of a hand-off.

Fixed latencies
---------------

These are the latencies that test software relies on, from the Interface note. Clocks are
cycles of ``clk_core``, t is the tower, l the lane, U(l), D(l) and S the lane's up and down
delays and the strobe delay (0 to 7), R the round-trip tap (0 to 15) and RT(l) the stack's
own round trip.

================================================  ==========================================
event                                             clock
================================================  ==========================================
beat taken in clock a, no wait                    issues in a + 1
word issued in clock i                            on tile t's stream port in i + 2 + floor(t/2)
beat taken in clock a, no wait                    on tile t's stream port in a + 3 + floor(t/2)
start decided in clock c                          start word at tile t in c + 2 + floor(t/2),
                                                  start record's timestamp c
abort issued in clock i                           abort word at tile t in i + 2 + floor(t/2),
                                                  one clock later behind a word of the same
                                                  beat for that tower
word taken by a tile in clock c                   pipeline clock p = c + 1 (direct), c + 1 + k
                                                  for shift cycle k = 0 to 3 (broadcast)
shift cycle in pipeline clock p                   on ``elv_up[l]`` in p + 1 + U(l),
                                                  ``elv_strobe`` high in p + 1 + S
header with capture in pipeline clock p           ``elv_capture`` high in p + 1 + S
``elv_dn[l]`` in clock s                          folded into its die's MISR at the end of
                                                  s + 2 + D(l)
mask of the shift cycle in pipeline clock p       applied at the fold at the end of p + 3 + R
tap that meets each shift cycle's own response    R = U(l) + RT(l) + D(l)
test's last word issued in clock i                share released and entry done in S(i + 1),
                                                  weight released DRAIN_CLOCKS (32) later
watchdog limit L, last start or word in clock c   expires in c + L
tile read                                         answered in the clock after it enters the
                                                  tile's pipeline
reset pin first sampled high at the end of r      T0 = r + 22, timestamps count from T0
================================================  ==========================================

Put together, a direct word taken on the ingress in clock a with no wait leaves tile t on
``elv_up[64t+l]`` in clock a + 5 + floor(t/2) + U(l).

Power
-----

=====================================  ==========  ===================================
item                                   power       run
=====================================  ==========  ===================================
tile, direct workload                  11.2 mW     tile-signoff-4 (sign-off)
block, direct workload                 125.46 mW   top-back-end-27 (sign-off)
=====================================  ==========  ===================================

The supply is 0.70 V. The tile of tower 0 is fully active in the direct workload, and its
power is counted for all eight instances. From these the Power grid note (Peak current)
derives a peak of 179.1 mA for the block with the signed-off tile, and it gives the drop
figures.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - file
     - written by
     - last written in
   * - tile layout, ``final.gds``
     - ``make tile-gds``
     - tile-signoff-4
   * - tile LEF and Liberty at SS, TT and FF (``views/``)
     - ``make tile-views``
     - tile-signoff-4
   * - tile netlist and parasitics (``final.v``, ``final.spef``)
     - ``make tile-final``
     - tile-signoff-4
   * - tile constraints of ``func`` and ``shift``
     - committed
     - \-
   * - all of the tile's files above with their SHA-256 sums, in ``build/tam_tile/handoff/``
     - ``make tile-handoff``
     - tile-signoff-4
   * - top layout with the tiles' layout inside, ``final.gds``
     - ``make top-gds``
     - top-back-end-27, signed off
   * - top LEF, Liberty at SS, TT and FF, and the clock report of each corner (``views/``)
     - ``make top-views``
     - top-back-end-27, signed off
   * - top netlist, parasitics and both SDC files, copied into ``views/``
     - ``make top-views``
     - top-back-end-27, signed off
   * - bump feed points, ``bumps.txt``
     - ``make top-pdn``
     - not recorded on the current outline
   * - sign-off power sources, ``signoff/tam_top.bumps.toml``
     - ``scripts/bump_sources.py`` (the ``bumps`` step of ``make signoff`` compares them)
     - equal to the grid of top-back-end-25
   * - pictures of the routed tile and top
     - ``make tile-picture``, ``make top-picture``
     - tile-signoff-4, top-back-end-27
   * - every level, both sign-offs and the project's own checks
     - ``make signoff``
     - no recorded run

There is no ``top-handoff`` target. ``make top-views`` leaves the top's files in
``build/tam_top/views/`` without the GDS and without sums. The top's views of run
top-back-end-27 come from its signed-off database (``SIGNOFF PASS tam_top``, and the
release bars of ``signoff run --release`` pass on it, run top-release-1). Release 1.0,
one ``make signoff`` from a clean checkout, has not been run, so no hand-off is a release.

Open items
----------

Sign-off has no pending row: the top passes on the final database of run top-back-end-27.
Our flat timing of both levels fails hold at FF on that database, -2.9 ps on 84 ingress
endpoints (it counts their budgets from the mean of all registers, tiles included, 7.75 ps
earlier than sign-off) and -1.6 ps on one tile output, ``u_tile_4/res_data[63]`` (the tile's
views carry no derate on their clock-to-output). An integration that times the block flat
should count the ingress budgets from the mean arrival in the table above, or leave the
block 3 ps more hold at those inputs.

Also open:

* Hub timing at placement. The second timing round placed at +1.8 ps at SS with an ingress
  band of 74 rows and at -47.8 ps with 58 (run hub-timing-2). The current flow's settings
  give the band 74 rows again.
* The sign-off power sources: ``scripts/bump_sources.py`` on the feed points of run
  top-back-end-25's grid gives the committed ``signoff/tam_top.bumps.toml`` exactly.
* The VDD and VSS pins of the top's abstract LEF have not been checked.
* The tiles' offsets from the mean at TT are not recorded.
* The spine's chain order after the restitch is not written to a file, and neither level's
  chain report is part of a hand-off.
* A tile's power in the broadcast workload has not been measured.
