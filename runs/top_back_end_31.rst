Release 1.3: the top laid out again at a lower placement density
=================================================================

Run top-back-end-31 is release 1.3. It lays out the top of the current RTL again from
synthesis, with the placement of its control part spread out, on release 1.2's tile (run
top-back-end-30), whose stages kept their stamps. Logs and databases stay in the run's build
folder under ``/var/cache`` and are not committed.

Why the placement changed
-------------------------

Release 1.2's top detailed route stood at 1,332 violations after ten passes, 274 above
release 1.1's at the same pass, and release 1.1's had needed more than 20 passes (and over
six hours) to reach 124. At release 1.2's global route the foot used 75% of M2 and 67% of
M3 on average, and 17.8% of its gcells were over 95% on M2. Of the foot's 152 squares of
four gcells over 95% on M2 (``route_grt_foot_usage.csv``), 127 lay in the control part, 123
of them in the middle, where the schedule's entries meet the configuration decoder and the
admission scheduler. A trial route of the same flow, on views from the placed tile, had
11,567 of its 14,114 markers after three passes in a square of 60 by 70 um there, most of
them end-of-line and spacing on M2 to M4 (``route_markers.txt`` of that trial).

The placement picture showed why. The control part's cells fill 26.5% of their fence, but
at a placement density of 45% they gathered in the fence's middle, round the schedule's
array of entries, which rose 83 um of the part's 120, and left the 27 um above it empty.
Three settings changed (commits c610b85 and 8ce187e):

* ``place_density`` 0.45 to 0.36, just above the fills of the foot's parts, so that each
  part spreads over its fence;
* ``datapath_fill`` 0.40 to 0.33, so that the datapath part can spread too at that density
  (the control part then narrows from 76.3 to 68.3 um and fills 30.3% of its fence), and
  ``ingress_band_height`` 74 to 84 rows, which takes the band from 34.4% to 30.3%;
* ``entry_fill`` 0.25 to 0.20, so that the entries' array is 104 um high and spans the
  control part.

A stronger variant (density 0.32, datapath 0.29, band of 93 rows) was started beside it and
stopped at placement: its control part filled 34.4% of its fence, above that density.

How it was run
--------------

The run started at 05:21 UTC on 2026-12-27 in the clone of release 1.2 under
``/var/cache/inishmore-tam/rel3``, at commit d6ef477, with that release's build folder, in
the environment that CI uses (``CI=true``), on 3 make jobs, as ``make signoff``. Starts at
c610b85 and 8ce187e before it were stopped by hand in the top's synthesis to tree stages for
the changes above and for comments of the settings file, which every top stage reads.

Stages
------

=========================  ======  =========================================================
stage                      s       result
=========================  ======  =========================================================
tile (all stages)          \-      kept from release 1.2
top synth                  70      54,129 cells (as in release 1.2)
top floorplan to place     617     setup at SS on placement estimates +3.1 ps inside the
                                   block and -80.3 ps on one scan output port
                                   (``scan_out[75]``, from ``u_station_2``), which the tree
                                   and global-route stages repair; 66,962 cells, 9,546.6 um2
top tree                   1,261   setup -0.29 ps at SS, hold -56.0 ps at SS and -46.1 ps
                                   at FF after the tree's repair (release 1.2: -2.14,
                                   -62.8 and -48.4)
top global route           2,389   no overflow; setup -5.9 ps at SS (ingress -5.9 on 12
                                   endpoints, internal -2.8 on 7), hold -2.6 ps at FF
                                   (ingress -2.6 on 3, scan -0.6 on 1); 16 slew pins; the
                                   setup repair alone reached +0.045 ps before hold repair
                                   (release 1.2: -17.6 ps, -3.4 ps and 34 slew pins)
top detailed route         5,202   0 violations after 15 passes; 1,195,254 um of wire,
                                   880,255 vias, up to 16.5 GB
=========================  ======  =========================================================

Congestion at global route
--------------------------

The foot's squares of four gcells (``route_grt_foot_usage.csv``) compare with release 1.2's
as follows. The spread took the squares over 95% on M2 from 152 to 93, but the middle of the
control part still runs above 90% on M2 and M3, and the foot's average use rose a little,
since its cells now cover more of it.

=====  =================  =================  =================
layer  average use        squares over 90%   squares over 95%
=====  =================  =================  =================
M2     75.3% to 77.9%     493 to 439         152 to 93
M3     67.0% to 70.4%     495 to 536         144 to 128
M4     40.7% to 41.1%     53 to 48           10 to 8
=====  =================  =================  =================

The placed foot of this run is ``doc/images/tam_top_foot_place_spread.png`` and its global
route's use of M2 to M7 is ``doc/images/tam_top_foot_grt_spread.png``; release 1.2's use at the
same stage had the same dark middle over a larger area. Both pictures are drawn by
``flow/top/picture.py`` in the place and global-route stages, and ``doc/images/tam_top_place.png``
is this run's placed block.

Detailed route
--------------

The route runs on 12 threads, as the flow sets, and writes each pass's markers. Its first
three passes left 34,887, 7,480 and 7,339 violations (release 1.2: 43,348, 14,423 and 14,058;
release 1.0, which ended clean after 23 passes: 41,029, 12,477 and 4,138). After its second
pass, 4,810 of the 7,480 markers lay in the same square of 60 by 70 um of the control part
(``route_drc.rpt-1.rpt``), 2,250 of them in a strip 10 um high at y = 90 um, across the
upper half of the schedule's array.

The passes left 34,887, 7,480, 7,339, 1,413, 716, 360, 275, 209, 168, 127, 90, 23, 20, 20
and 0 violations, and took 14.2, 17.9, 11.2, 6.4, 3.2, 2.4, 1.7, 1.7, 2.3, 2.9, 3.1, 5.2,
2.8, 2.7 and 5.6 minutes: 84 minutes in all, against release 1.2's 100 minutes for its first
ten passes, after which it still had 1,332. After the tenth pass, all 127 markers lay in two
squares of 10 um at x = 30 to 50 um, y = 90 to 100 um (``route_drc.rpt-9.rpt``): end-of-line
and spacing on M2 to M4 between the schedule's read links and their neighbours.

ECO
---

The ECO's first start (567 s) stopped before its detailed route's first pass with DRT-0222,
"Pin ... is not visited by any guide", on the outputs of five buffers: ``input40436``,
``input40513``, ``wire25596``, ``wire25586`` and ``wire25588``, each on an input's hold chain.
The stage's move of loads up the inputs' hold chains (``unshare_input_chains``, 58 loads)
had moved every load off their output nets, so the five buffers drove one-pin nets, which the
global route gives no guide. Commit b23afc9 takes out buffers
that drive no pin and no port after the moves, from a chain's end towards its input, and
routes their nets again; a buffer whose output has no net at all, as the tree builder's 554
dummy loads in ``route.odb``, is left alone. The second start took out exactly those five
buffers (``eco: 5 buffers left without loads taken out``) and went on to its detailed route.
The ECO had never before routed with the moves (run top-back-end-28 stopped earlier with
DRT-1231).

The second start's summary (``eco_summary.txt``): 254 hold buffers and 248 buffers of the
10 ps port margin, 1,121 cells new or changed, 1,008 rewired in place, 5 taken out, 2,275
nets routed again, 49 nets over the slew and load limits. Its first route stopped with
DRT-1231 on ``u_hub.u_stream_issue.trunk_data[76]$_DFF_P_/SE``; the stage took off the wires
of that pin's scan-enable net and routed again. That route left 2,324, 1,050, 1,022, 956 and
then 950 violations in every pass from its fifth to its thirtieth, and the stage stopped with
950 (``eco_failed.odb``). The markers lay over the whole block: 496 shorts, 336 end-of-line
keep-outs, 59 spacing; 542 on M2, 211 on M3, 163 on M4; 734 of the 832 nets that they name
were in the routed database before the ECO. On that database the extracted setup read
-39.4 ps at SS (internal -39.4 on 189 endpoints, egress -27.6 on 66) and hold +4.0 ps at FF.

A trial took off the wires of the 830 signal nets that those markers name, on
``eco_failed.odb``, and ran the detailed route again on 12 threads. It stopped in its first
pass, at 60%, with DRT-1231 on the same SE pin, although the ECO's pin access had found
every standard-cell pin an access point (``#stdCellPinNoAp = 0``). None of the 13 cells
within 1 um of the flop is one that the ECO added, and the flop and ``wire46008``, the BUFx2
in the row above over its east end, stand where they stood in ``route.odb``. Why the router
loses that pin's access point has not been found.

Commit 9c94107 gives the ECO's route a last resort: a route left with more than
``route_eco_markers`` markers takes off every signal net's wires and routes the block again
from its guides, as the tile's ECO does; its first route stops after 12 passes, and a pin
named twice by DRT-1231 ends the stage. The third start, on that commit, began at 09:30 UTC.
It repeated the second start up to the 950 markers (DRT-1231 on the same pin in its first
route, then 2,324, 1,050, 1,022, 956 and 950 until its thirtieth pass), and at about 10:25
took off the wires of all 78,172 signal nets and routed the block again from its guides. That
route's first nine passes left 35,718, 8,395, 8,097, 2,362, 1,760, 1,478, 1,280, 1,222 and
1,129 violations (11:32 UTC), with no DRT-1231 so far, against the route stage's 34,887, 7,480,
7,339, 1,413, 716, 360, 275, 209 and 168 on the same placement without the ECO's cells. It
went on to 1,059, 993, 990, 968, 956 and then 952 in each pass from its fifteenth to its
nineteenth (11:57 UTC). Routed from nothing, the block thus stalls near the 950 markers that
the incremental route held, so the stall comes from the ECO's cells and nets, not from the
wires that the incremental route kept. Of those 950 markers, 21 touch VDD or VSS and 14 an
instance's own shapes; the rest lie between signal nets.

That conclusion was wrong in one respect: the whole-block route still ran on the kept guides
of the route stage beside the new guides of the changed nets. Routed on the guides of one new
global route of every net, the same ECO ended clean after 16 passes (run top-back-end-32,
``runs/top_back_end_32.rst``).

What is not shown
-----------------

The ECO had not ended when this was recorded, so this run has no ECO database, threshold,
design-rule, final or views stage, sign-off verdict of the top, flat timing, scan shift,
four-state or IR figure. Run top-back-end-32 carried the release on from this run's route.

