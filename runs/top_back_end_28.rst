Flat hold at the ports: hold chains, sized buffers, and the release run started
==============================================================================

Run top-back-end-28 works on the hold misses that flat timing of both levels read on the
signed-off top of run top-back-end-27 (attempt e34): -2.9 ps on 84 ingress endpoints and
-1.6 ps on one tile output, with sign-off passing both. It has four attempts (h1, e35, e36,
e37) and starts release 1.0 (``make signoff`` from a clean checkout). Every figure below comes
from this run unless another run is named. Logs and databases stay in the run's build folders
under ``/var/cache`` and are not committed.

The cause
---------

Flat timing counts the port budgets from the register nearest the mean clock arrival of all
the block's registers, the tiles' 42,000 included, which at FF is 7.75 ps earlier than the
mean of the top's own registers that sign-off and the flow count from (run top-back-end-26).
The ingress endpoints that miss are the slot decoders' fields (``entry_class``,
``entry_tower_hot``). Their hold path and their setup path start at different inputs and meet
at the D pin, and the setup path is short of room for one more buffer: ``entry_class[22]``
had 3.3 ps of setup in flat timing at SS.

Read on the tree of top-back-end-24 (the lineage of the signed-off top), the cause of that
setup squeeze is where the hold repair puts its buffers. ``repair_timing -hold`` walks a
failing path from its start and buffers behind the first driver that it may change, with every
load under the margin. On a path from an input that driver is the port: its net has one load,
the input buffer, so the chain delays every endpoint of the input. 958 of the 1,058 inputs of
the ingress, elevator and egress ports had one to three hold buffers in front of the input
buffer after the tree's repair, and ``ing_tdata[353]``'s three cost the decoder's path to
``entry_class[22]`` 113 ps at SS (flat timing of top-back-end-27), while that decoder pin had
40.6 ps of hold slack on the final database.

Attempts
--------

=========  ========  ==========================================================================
attempt    commit    result
=========  ========  ==========================================================================
h1         c56552c   tree and global route from top-back-end-24's placement with the input
                     nets kept from the hold repair (dont_touch). The chains then start behind
                     the input buffer on all 1,058 inputs, but the tree's repair put in 123
                     buffers instead of 405 and left hold at -59.1 ps with a TNS of -31,084 ps
                     (-7,927 before), the global route's mending put 828 buffers at endpoints
                     instead of 433, and the global route ended with ingress setup at -15.2 ps on
                     54 endpoints and ingress hold at -12.9 ps on 14, against -13.9 on 17 and
                     -2.9 on 3 on top-back-end-24's tree (whose SDC did not yet give the tiles'
                     clock pins their own hold uncertainty). Taken back in 9153eaf: the tree and
                     global route keep the plain repair, and only the ECO keeps the input nets.
e35        c56552c   ECO on top-back-end-25's route (the route under e34), with the 10 ps port and
                     tile-edge margin and the new ``unshare_input_chains``: the general repair
                     put in 744 hold buffers (748 in top-back-end-26's e31), 11 decoder loads
                     moved up their inputs' chains, and the margin's RVT buffers went in on 520
                     endpoints; 11 decoded fields were left 0.1 to 5.2 ps short of the margin with
                     24.5 to 58.6 ps of setup, under the 60 ps that a buffer needs. Stopped by
                     hand before its detailed route, which waited for memory.
e36        0ab4326   as e35, with the margin's buffers sized to the setup room (RVT with 60 ps,
                     then LVT with 35, then SLVT with 30): all 11 were buffered (9 LVT, 5 SLVT,
                     ``entry_class[15]`` up its path at three pins), 534 buffers in all, 2,440
                     nets routed again. The detailed route read 2,220 and 385 violations, stopped
                     in its third pass with DRT-1231 (no access point on
                     ``u_hub.u_ingress_buffer.entry_data[147]$_DFF_P_/D``; which new cell
                     stood beside it was not read), took that net's wires off and started again
                     at 2,573, and stood at
                     435 after ten more passes (448 three times, then 435 twice). It was stopped
                     by hand, unfinished, so that the release run's route could start; it has no
                     routed result.
e37        6ae3dbc   as e36, with one free site on each side of every new cell when it is
                     legalised. Running on 4 router threads beside the release run's route (the
                     committed flow routes on 12), with the memory wait at 12 GB, so its route is
                     a test and not the flow's. Its route read 2,242 and 318 violations and then
                     stopped with DRT-1231 on the same pin as e36
                     (``entry_data[147]$_DFF_P_/D``, whose net ``net42620`` the ECO's own hold
                     repair made), so the padding did not prevent that stop. It started again
                     and read 2,511, 588, 504 and 279 violations (06:57 UTC); the end of the
                     session stopped it, and its build folder was lost with the machine.
=========  ========  ==========================================================================

The buffer costs come from a probe on the final database of top-back-end-27: 40 of the global
route's hold buffers, each at a D pin, timed in place in RVT, LVT and SLVT, cost 35.9, 27.3 and
22.3 ps at SS on average and gave 14.4, 11.8 and 10.3 ps at FF. On the same database
``unshare_input_chains`` moved 14 loads, each past one buffer (15 to 19 ps at FF by its
estimate), since there the chains stand in front of the input buffers.

What is not shown
-----------------

No attempt of this run has a routed ECO, so there is no flat timing or sign-off figure for the
10 ps margin, the sizing or the unsharing yet. e36's route did not converge while it ran. The
ECO of top-back-end-26 (e31), without the margin and with the input nets in its repair, routed
from 1,051 violations to none in 20 passes with no DRT-1231; whether keeping the input nets out
of the ECO's repair leads to the stop on ``entry_data[147]`` has not been tested.

Release run
-----------

``make -j3 signoff`` started at 01:28:57 UTC on 2026-12-26 in a clean clone of 9153eaf under
``/var/cache/inishmore-tam/rel1``, with an empty build folder and an empty home, in the
environment that CI uses. (A first start at c56552c, 00:40, was stopped in the tile's route
when h1 showed its tree change to be worse.) Stages and times so far:

=========================  ======  ===================================================
stage                      s       result
=========================  ======  ===================================================
tile synth to views        5,494   route 2,779 s, ECO 2,419 s; ``final.v`` and
                                   ``tam_tile_ss.lib`` byte for byte those of the
                                   signed-off tile (same MD5)
tile sign-off (beside)     \-      ``SIGNOFF PASS tam_tile: 27 passed``; setup +7.3 ps,
                                   hold +1.2 ps, cell area 3,748.7 um2, power 11.215 mW
top synth to place         553
top tree                   1,019
top global route           2,084   no overflow; setup -12.2 ps at SS (ingress -11.6 on
                                   57 endpoints, internal -12.2 on 23), hold -3.1 ps at
                                   FF (3 scan, 1 ingress); 17 slew pins
top detailed route         9,127   0 violations after 23 passes (41,029, 12,477 and
                                   4,138 in the first three); ``route.odb`` written at
                                   06:32 UTC
=========================  ======  ===================================================

The run then went into the ECO of 9153eaf and was stopped there by the end of the working
session. The next session found a new machine without the run's build folder, so the route
above, e37's route and every other database of this run were lost. No ECO with the margin has
a routed result. The RTL changed after this run (commit bc824e0), and the release run of the
new RTL is top-back-end-29.
