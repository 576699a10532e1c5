Top foot from the outline goal
==============================

The foot of 110.16 um was sized for the widest tile that the plan expected (72.8 um).
The tile was signed off at 68.742 um, so the outline goal of 105,000 um2 leaves more
height for the foot. The floorplan now reads the tile's width and gives the foot every
whole row that the goal leaves (531 rows, 143.37 um, die 110.916 x 945.540 um,
104,876 um2). This run asks whether the added rows take the control part's hot spot
away (plan, Hub foot). The ingress band went back to 74 rows, since 58 rows had placed
the hub's second timing round at -47.8 ps against +1.8 ps (run hub-timing-2).

The tile views for this run were written from the tile's clock-tree database
(``flow/tile/views.tcl`` on ``build/tam_tile/cts.odb``, one corner a session,
estimated wires), since the routed tile was still being built. Their clock latency
(midpoint 238.0 ps at SS) is 1.4 ps under the routed tile's (239.4 ps). Two variants
from the same RTL (commit 933b3bf) and flow (commit 7e6fb60 without its per-corner
ingress offset), 4 threads, detailed route on 8:

* A (``build/top_a``): the committed flow, placement density 0.45.
* B (``build/top_b``): density 0.35 with the datapath part at 35%, so that the control
  units spread over their whole part, and global-route adjustments of 0.25 on M2 and M3
  (0.10 above), to lift their wire to the upper layers.

Results
-------

=========================================  ======================  ======================
item                                       A                       B
=========================================  ======================  ======================
control part fill at placement             25.4%                   27.1%
placed setup at SS                         -0.8 ps (1 endpoint)    -66.7 ps (TNS -312.8)
global route, before repair, SS            -73.0 ps                -116.3 ps
global route, after repair, SS             -21.0 ps (TNS -282.6)   stopped (GRT-0183)
global route, after repair, hold FF        -10.6 ps (TNS -48.4)    \-
hold buffers, tree and global route        570 and 74              \-
M2, M3 use over the foot (after repair)    62.3%, 59.4%            \-
detailed route, first pass                 137,055 violations      not run
=========================================  ======================  ======================

Bins of 2.28 um over the foot, M2 and M3 together, global route after the tree and
before repair, each variant with the flat adjustment of 0.10 (B's database routed again
by a probe with A's settings)::

    foot and placement            bins >=80%  >=90%  >=95%
    143.37 um, density 0.45 (A)        957     411    134
    143.37 um, density 0.35 (B)        948     367     83

The placer keeps the control units at the target density and leaves the added rows
empty west of them, so A's hot spot has the size it had on the foot of 110.16 um
(``build/top_a/grt_foot_usage.png``). B spreads the units over the whole control
part, but their wires grow with the spread and the hot bins barely fall. B's placed
setup shows the cost::

    from -> to                                            worst_ps  endpoints
    u_hub.u_schedule -> u_hub.u_admission_scheduler          -66.7          6
    u_hub.u_ingress_buffer -> u_hub.u_schedule               -32.5          2

B stopped in its hold repair on global routes::

    [ERROR GRT-0183] Net clknet_leaf_1_clock_hub_root_output: heap underflow during 3D maze routing.

One pass of the detailed router on A left 137,055 violations, against 114,830 on the
foot of 110.16 um (run top-back-end-4). The first pass took 42 minutes on 8 threads
(14.6 GB). We stopped the second pass after about an hour, at 80% of its work with 99,165
counted. By layer after the first pass, most are on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       31   3048      0   6612      0   4228      0   4710
    Short                0  13423   1286  11498    204   4117    392   3505
    eolKeepOut           0  20373      0  12066      0  11305      0   4822

Cause and what follows
----------------------

The control units' wire is a property of their netlist, not of the area they get: the
schedule's 24 entries each feed four read-back multiplexers and the admission
scheduler's choice, about 4,500 AND terms over the 50 output wires of each entry. Seven
placements on three foot sizes (plan, Hub foot, and this run) left 316 to 411 bins at
90% or more. The foot stays at 531 rows, which costs nothing and helps the datapath and
band parts, but routing the foot needs the wire of the schedule's read ports to come
down in the RTL (design review T2), or a placement of the entries as a regular array
with their read gates beside them.

What was not run
----------------

The full detailed route of either variant, the ECO and the final stage. The M2 and M3
adjustment of B was not judged alone, and its crash is the known tool fault of global
routing with the clock's non-default rule during repair.
