Top back end: one flow for the foot and the clock tree, judged at global route
==============================================================================

Run top-back-end-3 left 40,700 of its 49,049 listed router markers in the hub's foot, its
tiles' clock offsets doubled once routed, and it carried 11,129 hold buffers. This run
takes the foot of 110.16 um (doc/plan.rst, Outline and Hub foot), the clock tree with the
hub's own root, cut leaves and a double-width rule above the leaves, the spine chains
restitched by clock net in runs of 48 flops, a hold margin of 3 ps and the beat registers
clocked 20 ps early, in one flow: ``make TOP_DIR=build/top_s9 top-grt`` with the tile
views of tile-signoff-3, and then one pass of the detailed router
(``flow/top/route_trial.tcl``). The RTL was the hub's first timing round (commit
a95b398); the second round (933b3bf) came later and has not been through the back end.

Results
-------

====================================  ==================  ==================
item                                  top-back-end-3      top-back-end-4
====================================  ==================  ==================
placed setup at SS                    +2.5 ps             -7.4 ps (TNS -36)
setup at SS, global route, repaired   -91.3 ps            -15.9 ps (30 endpoints)
hold at FF, global route              -18.5 ps            -1.6 ps
tile clock offsets, global route SS   \-                  -3.2 to +10.8 ps
tile clock offsets, global route FF   \-                  -9.4 to +10.7 ps
hold buffers at global route          \-                  3,407
scan enable slew, global route        \-                  89 ps
violations after one router pass      138,755             114,830
markers in the foot, one pass         42,874 (two)        41,686
markers in the spine                  6,059 (two)         15,958
====================================  ==================  ==================

Use of the foot at global route (no overflow)::

    layer   use_pct gcells_over_80 gcells_over_95
    M2         73.5          50.1%          19.5%
    M3         67.0          43.6%          12.8%
    M4         44.4          16.1%           4.5%

The tiles now sit inside the clocks check's 30 ps window at global route, and the hold
and setup misses at global route are a sixth of the earlier ones. The foot still does not
route. The hot spot is the control part (20 to 50 um from the west edge, 40 to 90 um up,
up to 3,011 markers in one 10 um square), where the admission scheduler, the schedule and
the configuration decoder sit. Their own nets carry 26% of the M2 and M3 wire over the hot
cells, and the schedule entries' wires to their two readers another 33%; the ingress and
trunk buses carry under 5%. Four placements (both parts filled alike, the control units
in three fences, a wider control part, routability-driven placement) left 316 to 397 bins
of 2.28 um at 90% or more of M2 and M3. So the cause is the wire of the schedule's read
ports, which the RTL must reduce, or more foot than the outline leaves. The review's T2
points the same way.

Pictures: doc/images/tam_top_foot_grt.png (use at global route) and
doc/images/tam_top_foot_markers.png (markers after one pass, black, over the cells).

What failed or was not run
--------------------------

* The full detailed route, the ECO and the final stage were not run, since one pass left
  ten times the tile's first-pass count. The new route, eco and final scripts have not run.
* The beat registers' single -20 ps offset puts them up to 48 ps early at SS, outside the
  30 ps window (1,101 registers), and removed few ingress hold buffers (1,829 remain),
  because the tree's hold repair reads placement estimates of the clock.
* Slew is no longer repaired on global routes (net by net it took 1.5 minutes a net): 17
  pins are over the limit there, worst 510 ps on the reset net to stations 3 and 4.
* The ingress band was cut from 74 to 58 rows on the expectation that the ingress hold
  buffers would go, which they did not.
