Release 1.3: the top's ECO routed as a whole block
===================================================

Run top-back-end-32 carries release 1.3 on from its routed top (run top-back-end-31,
``route.odb``, 0 violations) through the ECO and the later stages, on release 1.2's tile.
It ran in the same clone and build folder under ``/var/cache``, in the environment that CI
uses (``CI=true``), on 3 make jobs, as ``make top-views top-gds top-picture``. Logs and
databases stay in that build folder and are not committed.

Why the ECO's route stalled
---------------------------

Release 1.3's ECO (run top-back-end-31) put in 1,121 cells: 867 hold buffers from
``repair_timing``, 248 buffers of the 10 ps port margin and 6 from ``mend_hold``. Its route of
the changed nets among the kept wires held 950 markers from its fifth pass to its thirtieth,
and its route of the whole block on the kept guides and the new ones held 952 from its
fifteenth pass.

The 950 markers (``eco_drc_before_full.rpt`` of that run) were read against the two
databases (``route.odb`` and ``eco_failed.odb``), net by net:

* 920 of them lie between exactly one net that the ECO changed and one that kept its wires;
  21 name no changed net;
* 477 lie within 1 um of a new cell, where a random point of the block lies within 1 um of
  one 3.4% of the time. They gather at x = 60 to 100 um, y = 0 to 40 um (the foot) and in the
  hub. The squares of 20 um along the block's east edge, where most of the hold buffers of
  the tiles' ``elv_dn`` inputs stand, 20 to 30 new cells each above the foot, hold 0 or 1
  marker each;
* the new cell nearest to a marker was a port-margin buffer for 363 of them, a hold buffer
  of ``repair_timing`` for 567 and another ``mend_hold`` buffer for 20.

The guides of the changed nets come from a global route of every net, after which the flow
put the old guides back for the nets that keep their wires; those wires do not follow the new
global route. The earlier conclusion of top-back-end-31, that the stall came from the ECO's
cells and nets and not from the kept wires, was wrong in this: the whole-block route of that
run still ran on the kept guides.

Commit b5a08ee routes the whole block in the ECO stage: every signal net's wires come off and
the detailed route runs on the guides of one global route of every net, as the route stage
does. The design-rule stage, which changes a few nets, still routes its changed nets first,
and its fallback now routes every net globally again before it routes the whole block.

A start at commit 52592a2 ran ``repair_timing -hold`` in steps of 25 "iterations", on the
reading that the repair had put in about 366 buffers without gain after its 330th iteration,
since its worst slack stayed at -0.377 ps. That reading was wrong. OpenROAD's hold repair
counts endpoints in that column, not moves, and repairs every endpoint under the margin
(5 ps), while its WNS and TNS columns show only slack under 0 ps. ``-max_iterations`` and
``-max_passes`` bound its passes over all endpoints, so its first step repaired all but 5
endpoints as before. Its global route of every net left no gcell over capacity. The 48 entries
of ``eco_congestion.rpt`` are not overflow: the global-route stage's ``route_congestion.rpt``
holds the same count while its log reports a total overflow of 0. That start was stopped
at its first route, and b5a08ee takes the stepped repair out again.

Stages
------

=========================  ======  =========================================================
stage                      s       result
=========================  ======  =========================================================
ECO                        5,605   the same changes as release 1.3's second start: 254
                                   ``mend_hold`` buffers (248 of them for the port margin),
                                   867 hold buffers of ``repair_timing``, 1,121 cells new,
                                   1,008 rewired, 5 taken out; global route of every net
                                   with no gcell over capacity; detailed route of the whole
                                   block on 12 threads, 0 violations after 16 passes in 77
                                   minutes (up to 19.8 GB), 1,196,370 um of wire and 886,893
                                   vias. Extracted: setup -39.02 ps at SS (internal -39.0 on
                                   177 endpoints, egress -26.0 on 65), hold +3.66 ps at FF,
                                   90 slew pins
threshold (``vt``)         189     3 setup rounds, 1,074 swaps for setup and 34 for slew,
                                   none taken back for hold; 196 cells SLVT. Setup +5.10 ps
                                   at SS, hold +3.66 ps at FF, 25 slew pins left
design-rule (``drv``)      2,021   10 repeaters and 2 port-margin buffers, 23 cells rewired,
                                   24 nets routed again among the kept wires: 348, 66, 35,
                                   27, 27 and 0 violations in 6 passes. Extracted: setup
                                   +5.14 ps at SS, hold +3.63 ps at FF, no slew or load
                                   violation
threshold (``vt2``)        123     nothing to swap
final                      198     fill; the same slacks on its own extraction
gds and views              \-      GDS, LEF and Liberty at SS, TT and FF
=========================  ======  =========================================================

The ECO's detailed route left 34,986, 7,639, 7,239, 1,299, 640, 483, 267, 169, 160, 111,
72, 25, 5, 4, 4 and 0 violations, against the route stage's 34,887, 7,480, 7,339, 1,413,
716, 360, 275, 209, 168, 127, 90, 23, 20, 20 and 0 on the same placement without the ECO's
cells.

First sign-off
--------------

``signoff run signoff/tam_top.toml -j 8 --record``, from a clone at b5a08ee whose build folder
links to this run's, took 2,146 s and gave:

``SIGNOFF FAIL tam_top (not signed off): 27 passed; failed: clocks, levels``

* clocks: ``port_skew/func/SS/clk_core: 0.053392 ns (at most 0.05),
  u_station_0.u_south_skid.spare_data[13]$_DFF_P_/CLK at 0.7636, mean 0.7103; 2 of 1371
  port registers over``. The flow's own clock report (``final_clock.txt``) showed the same
  +53.4 ps at SS since the route (``eco_before_clock.txt``), against its aim of 30 ps; at
  global route it read +62 ps on estimated wires. The two registers (the other is
  ``spare_data[1]`` at +51.5 ps) are clocked by BUFx8 LVT leaves of about 75 ps at SS;
  the other leaves on the clock paths read in this run's reports took 28 to 35 ps.
* levels: ``tam_tile: no run of its own has judged this GDS``. The clone's build folder held
  no tile sign-off; the tile's sign-off of release 1.2, on the same GDS, lay in the first
  clone's build folder, and is now linked into the second's.
* slack passed (setup +5.01 ps, hold +3.63 ps), as did drc, lvs, ir, power, routing and
  mutants (two survivors, within the limit).

Commit 2031811 adds a step to the final stage: each clock leaf that clocks a port register
more than 45 ps after the registers' mean gets the next faster threshold flavour of its cell,
which keeps the footprint and pins, and is taken back if a slack falls below 0 ps or a
register comes out more than 45 ps early. It swapped four BUFx8 leaves from LVT to SLVT
(``final_clock_swaps.txt``): ``spare_data[13]`` went from +53.4 to +43.0 ps at SS,
``spare_data[1]`` from +51.5 to +41.5, and 15 of u_station_0's ``str_data`` registers from
+45 to +49 ps to +36 to +39. The latest port register is now at +44.4 ps at SS and +34.5 at
FF (``final_clock.txt``), and the slacks did not move. The final stage took 363 s.


Sign-off
--------

``signoff run signoff/tam_top.toml -j 8 --record``, from the second clone at 2031811, with
release 1.2's tile sign-off linked into its build folder, ran from 16:11 to 16:45 UTC and
gave:

``SIGNOFF PASS tam_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``

It wrote the top's figures to ``runs/signoff.csv``; record was not applicable because the run
wrote them itself. The figures below are from its ``report.json``.

=========================  =====================================================
figure                     value
=========================  =====================================================
setup, func, SS            +5.01 ps
hold, func, FF             +3.63 ps (SS +9.28, TT +7.65)
setup, shift, SS           +6,505.0 ps
hold, shift, FF            +3.63 ps
cell area                  10,228.8 um2 (utilisation 61.7%), 76,752 cells placed;
                           214,934 cells at both levels
wire                       1,196,341 um, 887,286 vias
power, direct workload     125.84 mW, of which the eight tiles 89.80 mW (leakage
                           0.059 mW)
static IR drop (sign-off)  0.83% (VDD), 0.82% (VSS), at most 1.8%
clock                      latency 710.2 ps at SS, skew 108.3 ps, port skew
                           47.7 ps, clock slew 35.7 ps
drc                        0 violations on the deck's sampled windows (228 of
                           1,140); 289,038 markers in the 18 rules that stock
                           blocks break are not judged
bench and mutants          15 of 15 bench items; mutants 100% and control
                           mutants 90% (survivors 94 and 102, as in the first
                           sign-off); lines 99.8%, branches 99.8%
=========================  =====================================================

The first sign-off's power read 36.03 mW: with levels failing, the tiles' power was not
counted.

Flat timing
-----------

``make flat-timing`` on the final netlists and SPEF of both levels (``build/flat/summary.txt``),
after 2031811:

=====  ======  =========  ===============  =========
mode   corner  setup_wns  failing (setup)  hold_wns
=====  ======  =========  ===============  =========
func   SS      -6.9       23               +9.3
func   FF      +190.9     0                +2.4
shift  SS      +6,526.6   0                +17.8
shift  FF      +6,701.1   0                +3.7
=====  ======  =========  ===============  =========

The 23 setup misses are ingress inputs into the slot decoders' field registers (for example
``ing_tdata[252]`` to ``u_hub.u_ingress_buffer.entry_class[15]``, -6.9 ps). Flat timing
counts their port budget from a tile register (``u_tile_0``'s
``decompressor.g_mapping[7].mapping_register.value[47]_reg``, late arrival 774.5 ps at SS;
``u_tile_5``'s, at 774.8 ps, before 2031811),
where sign-off's slack check, on the tile's views, passes at +5.01 ps. Hold now passes flat
(+2.4 ps at FF). The step passes in ``make signoff``, since it judges only that the four runs
are complete; the miss stays in ``signoff/pending``.

make signoff
------------

``make signoff SIGNOFF_JOBS=8`` in the first clone, on this run's build folder, at commit
6a55b2c, ran from 16:53 to 17:42 UTC. Its first start, at 1499c5d, stopped at its bumps
step: the committed bump sources (``signoff/tam_top.bumps.toml``) had been drawn from an
earlier die, 0.54 um shorter, and every bump's y lay 0.576 um lower than the routed grid's.
6a55b2c regenerates them with ``scripts/bump_sources.py``; the sign-off record above had run
on the old ones. The second start's summary (``build/signoff_all/summary.txt``):

``pass tile, pass top, pass bumps, pass signoff_tile, pass flat_timing, pass scan_shift_tile,
pass scan_shift_top, pass xstate, pass reset_loads, FAIL targets, pass signoff_top, pass
ir_maps``

* signoff_tile: ``SIGNOFF PASS tam_tile: 28 passed``, record 16 of 16 figures as recorded.
* signoff_top: ``SIGNOFF PASS tam_top: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults``, with lock and record (17 of 17 figures as recorded) passing. IR drop on the
  regenerated bump sources: 0.82% (VDD), 0.80% (VSS).
* ir_maps, flat at 1.25 x peak: 1.108% (VDD) for the block, 0.877% at most in a tile
  (``u_tile_2``, VSS), against 3%.
* targets failed on ``tile pitch at the top``: the tiles stood from -0.032 to +0.128 um off
  the line of the pitch through the lowest tile, against half a grid step (0.096 um). The
  floorplan snaps every tile, the lowest too, to the 0.192 um grid, so measured from the
  lowest tile the offsets can spread over a whole step; the tiles lie within +-0.080 um of
  one line. Commit b6c8031 judges that: every tile within half a step of one common line,
  with test cases for a column snapped as the floorplan snaps it (passes; the old bound
  failed it at -0.160 um) and for one tile 0.3 um off (fails).

So the make signoff of 6a55b2c failed, on its targets step alone.

make signoff at b6c8031
-----------------------

``make signoff SIGNOFF_JOBS=6`` in the second clone, at b6c8031, on the same databases (its
tile and top folders link to the first clone's; its sign-off, flat-timing, scan-shift and IR
folders are its own), ran from 17:28 to 18:23 UTC. Every step passed:

``pass tile, pass top, pass bumps, pass signoff_tile, pass flat_timing, pass scan_shift_tile,
pass scan_shift_top, pass xstate, pass reset_loads, pass targets, pass signoff_top, pass
ir_maps``

with ``SIGNOFF PASS tam_top: 30 passed`` and ``SIGNOFF PASS tam_tile: 28 passed``.
