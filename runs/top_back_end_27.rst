Repeaters, SLVT on the last path, and the top's first sign-off pass
===================================================================

Run top-back-end-27 takes the ECO database of top-back-end-26 (attempt e31: ``eco.odb`` and
``eco.spef``, made by the flow of b9b09b6 on the route of top-back-end-25) through the
threshold stage as it now stands, a new design-rule stage, the threshold stage again, final,
GDS, views, sign-off and the own checks. The flow is that of commit 8b0a44d (81591bc with
``port_hold_margin`` at 0). Every figure below comes from this run unless another run is
named. The logs and databases stay in the run's build folders and are not committed.

What top-back-end-26 left
-------------------------

* Setup -8.88 ps at SS on the enable of ``u_hub.u_stream_issue.g_slot[0].u_slot_gate``, from
  ``u_hub.u_admission_scheduler.chosen[1]`` through 13 cells, all of them LVT already.
* 81 pins over the 150 ps slew limit at SS on 13 nets, which no faster twin mends. Read on
  the extracted wires, they are of two kinds. Five drivers are weak for their load (an
  ``OR3x1``, an ``OR4x1``, an ``AO21x1`` and two scan flops' ``QN``). On the other eight the
  wire is long: placement repair buffers stand far from their loads (``place27562`` at
  y = 20.5 um with its 17 loads at y = 87 to 91 um; ``wire45949`` 50 um below its 23), and
  the spine net of ``place38000`` runs 165 um and reads 5.4 kOhm and 44.5 fF, which gives
  351 ps at ``place37997/A``.

Changes
-------

* The threshold stage swaps the LVT cells of a path that still misses setup once it has no
  RVT cell left for their SLVT twins (same outline and pins), and it works on paths under
  5 ps of setup slack (``vt_setup_margin``). A cell that misses hold goes back to its first
  master. The specification allows SLVT in up to 35% of cells.
* A design-rule stage (``make top-drv``, ``eco.tcl`` with ``ECO_STAGE=drv``) gives each net
  still over the slew or load limit one ``BUFx4f`` repeater, placed from the extracted pins:
  beside a driver whose own pin is over the limit or whose farthest load over it lies within
  30 um, else halfway to that farthest load, taking the loads beyond the halfway point. Only
  the repeaters are legalised and only their nets are routed again, as in the ECO stage.
  The threshold stage then runs again on the new extraction (``make top-vt2``), and
  ``final.tcl`` starts from ``vt2.odb``.
* A route in ``eco.tcl`` that ends with a few markers takes off the wires of the nets that
  they name and routes again, twice at most (from attempt e32).

Attempts
--------

=========  ===========================================================================
attempt    result
=========  ===========================================================================
e32        threshold stage with SLVT and no margin: setup -8.88 to +1.04 ps at SS with
           71 SLVT cells, 81 slew pins left. Design-rule stage: 13 repeaters, 88 loads
           moved, 26 nets routed again; the router went 623, 172, 153, 117, 99, 99, 14,
           14, 3 and then stayed at 1 or 2 from its 12th pass to its 30th (one M3
           spacing marker between ``VDD`` and a repeater's net), so the stage stopped
           without its database. Its reports read slew 0, setup +1.02 ps, hold +3.60 ps.
           The marker reroute above came from this attempt.
e33        threshold stage with the 5 ps margin, then the design-rule stage with a hold
           margin of 10 ps on paths from the inputs and the tiles' outputs
           (``port_hold_margin``): 480 hold buffers beside the 13 repeaters, 867 nets
           routed again, and 13 ingress endpoints of the decoded fields (for example
           ``entry_class[22]``, setup 6.2 ps) left without a buffer for want of setup
           room. Its detailed route ran beside the sign-off of e34; see below.
e34        the flow of 8b0a44d: threshold stage with the 5 ps margin, design-rule stage
           without the port margin, threshold stage again, and the rest. Signed off.
=========  ===========================================================================

Attempt e34, stage by stage
---------------------------

=======================  ====================================================================
stage                    result
=======================  ====================================================================
threshold (``vt``)       2 setup rounds, 698 swaps for setup and 45 slew drivers; 7 swaps
                         taken back for hold. Of the 736 cells swapped, 657 began RVT and 79
                         LVT; 120 are SLVT now. Setup at SS -56.01 to +5.06 ps, hold at FF
                         +4.52 ps, 81 slew pins left. 183 s.
design-rule (``drv``)    13 repeaters (8 halfway, 5 beside the driver), 88 loads moved,
                         26 nets routed again, no hold buffer. Router: 601, 170, 163, 117,
                         85, 80, 80, 13, 13, 4, 4, 0 violations in 12 passes. Extracted:
                         setup +5.33 ps at SS, hold +4.35 ps at FF, 0 slew and 0 load
                         violations. 62 minutes, most of it one router worker in a pass.
threshold (``vt2``)      nothing to swap: setup +5.33 ps, hold +4.35 ps. 158 s.
final                    the same slacks on its own extraction (``final_slacks.txt``); no
                         path class under 0 ps; no slew, load or fanout violation.
=======================  ====================================================================

Sign-off
--------

``signoff run signoff/tam_top.toml -j 8 --record``, from the attempt's checkout with the
top's three pending rows removed, gave:

``SIGNOFF PASS tam_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults,
record``

It wrote the run's figures to ``runs/signoff.csv``. lock was not applicable there because
that checkout had no copy of the locked limits beside it, and record because the run wrote
the figures itself.

The same checkout with the locked limits beside it then gave, with a plain ``signoff run
signoff/tam_top.toml -j 8``:

``SIGNOFF PASS tam_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``

with lock (2 of 2) and record (17 of 17 figures within 2% of ``runs/signoff.csv``) passing.
The figures below are that run's.

=========================  =====================================================
figure                     value
=========================  =====================================================
setup, func, SS            +6.20 ps
hold, func, FF             +4.35 ps (SS +6.78, TT +8.03)
setup, shift, SS           +6,506.2 ps
hold, shift, FF            +4.35 ps
cell area                  10,138.1 um2 (utilisation 61.7%), 75,773 cells placed
wire                       1,173,694 um, 893,185 vias
power, direct workload     125.46 mW (leakage 0.056 mW)
static IR drop (sign-off)  0.89%
clock                      latency 731.9 ps at SS, skew 65.9 ps, port skew 33.2 ps,
                           clock slew 33.0 ps
drc                        0 violations on the deck's sampled windows (228 of
                           1,140); 296,635 markers in the 18 rules that stock
                           blocks break are not judged
=========================  =====================================================

Release bars
------------

``signoff run signoff/tam_top.toml -j 8 --release --out build/signoff/tam_top_release`` on
the same checkout and database (run top-release-1 in ``runs/index.rst``) gave:

``SIGNOFF PASS tam_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``

The tile's release run passed in tile-release-1. Neither database comes from a
clean-checkout ``make signoff``, so this is not release 1.0.

Own checks
----------

* Flat timing of both levels (``make flat-timing``): func at SS setup +2.4 ps; func at FF
  hold -2.9 ps on 84 endpoints, all ingress inputs into ``u_hub.u_ingress_buffer``
  (``entry_class[22]`` from ``ing_tdata[360]`` the worst), and -1.6 ps on 6 endpoints
  across a tile's edge (``u_tile_4/res_data[63]_reg`` into
  ``u_station_4.u_local_skid.spare_data[63]``, and ``elv_dn`` into ``u_tile_7``,
  ``u_tile_5`` and ``u_tile_6`` at -0.6 to -0.3 ps); shift at FF hold -1.6 ps on the same
  tile output. It fails. The ingress misses are the reference convention of
  top-back-end-26 (flat timing counts the port budgets from a register 7.75 ps earlier,
  since the tiles' registers count towards its mean); the tile-edge misses are the views'
  clock-to-output without derates. Sign-off, on the tile's views, passes both.
* Scan shift on the final netlists of both levels: 76 chains pass.
* Flat IR at 1.25 x peak (``make ir-maps``): 1.117% on VDD and 1.088% on VSS for the block,
  at most 0.903% in a tile (``u_tile_2``, VSS); passes.

Attempt e33
-----------

Attempt e33's design-rule stage was killed twice by the kernel for want of memory: during its
first router pass, when the final stage, flat timing and sign-off of e34 ran beside it, and
again in its third pass (after 1,753 and 216 violations), when the release sign-off of e34
and a CI run ran beside it. The stage waits for 30 GB before its router starts, but not for
runs that start after it. It did not finish, so the 10 ps port margin has no routed result,
and the flow keeps ``port_hold_margin`` at 0.

What stays open
---------------

* Flat hold at FF, -2.9 ps on ingress inputs and -1.6 ps on one tile output (above).
* The release run from a clean checkout: the top's route stage alone took about three hours
  in top-back-end-25, and a full ``make signoff`` does not fit in one working session.
