Release 1.1: both levels laid out again for the RTL mends
=========================================================

Run top-back-end-29 is release 1.1, one ``make -j3 signoff`` from an empty build folder, for
the RTL of commit bc824e0. That commit mends four defects that showed at the ports: admission
could start an entry and mark it never-fit in consecutive clocks, the tile's header count
wrapped at 65,536, record losses set error bits 8 and 9 one clock late and outside slot
order, and a stream word discarded as a second slot waited for its tower's pacing. The tile's
RTL changed (the header count), so both levels are laid out again. Every figure below comes
from this run. Logs and databases stay in the run's build folder under ``/var/cache`` and are
not committed.

How it was run
--------------

The run started at 14:15:51 UTC on 2026-12-26 in a clean clone of bc824e0 under
``/var/cache/inishmore-tam/rel2``, with an empty build folder and an empty home, in the
environment that CI uses. While the tile was in its detailed route and ECO, the clone was
moved to 35ba26a (15:06 UTC) and then to 1ccb997 (15:30 UTC), before any stage of the top
had started. Between bc824e0 and 1ccb997 no file of the tile's flow, the tile's or common
RTL, the constraints or the Makefile changed (``git diff --stat`` on those paths is empty),
so the tile's stages ran on the inputs of 1ccb997 too. The later commits add the bench's
tests and cases, the documents, the sign-off configuration's shift crossing, the target
check's SLVT share, the top flow's comments, and the ingress buffer's pacing set formed from
the beat's flops (12a98aa). Every stage of the run, the tile's sign-off included, therefore
ran on the inputs of 1ccb997.

Stages
------

=========================  ======  =========================================================
stage                      s       result
=========================  ======  =========================================================
tile synth                 22      22,236 cells (22,319 before the mends)
tile floorplan to place    87      placed
tile tree                  79
tile route                 3,137   0 violations
tile ECO                   3,222   31 hold buffers, 23,783 nets routed again, 0 violations
tile final, GDS, views     178     flow's own figures at SS and FF: setup +16.7 ps, hold
                                   +2.4 ps (func)
tile sign-off (beside)     \-      ``SIGNOFF PASS tam_tile: 27 passed``; setup +19.5 ps,
                                   hold +2.4 ps, cell area 3,741.4 um2, die 6,602.3 um2,
                                   power 11.234 mW
top synth                  70      54,129 cells
top floorplan to place     560     setup +2.3 ps at SS on placement estimates, 66,746
                                   cells, 9,523 um2
top tree                   \-      running at 16:40 UTC
=========================  ======  =========================================================

What is not shown
-----------------

The top has no result past its placement yet, so there is no sign-off verdict for the block,
no flat timing, scan shift, four-state or IR figure of the new layout, and the sign-off of
the shift mode's reset crossing with the reset scheme has not run.
