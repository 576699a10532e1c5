Top clock tree trial: no overshoot in the balance, later slot gates
====================================================================

Run top-back-end-2 balanced its tiles with offsets of up to +28.6 ps at SS and +33.4 ps
at FF from the registers' mean. Before balancing every tile was early (552 to 716 ps at
SS against a register target of 744 ps), so the offsets came from the delay that the
balance added, not from tiles that were late to begin with. A chain of ``BUFx2`` in front
of a tile branch drives the branch's first ``BUFx12f`` and is slower than its calibrated
steps (18.7 ps at SS, 10.3 ps at FF) add up to. Tile 2, for example, was 169 ps short at
SS and got 198 ps. Delay cannot be taken back in a later round.

This trial ran the clock-tree stage once more from the same placement, with three
changes to ``flow/top/cts.tcl`` in a copy outside the flow (``build/top_exp``):

* The first balance round makes up only 75% of each shortfall, and the later rounds
  make up the rest.
* The register target starts from the latest group of any kind, tiles included.
* The four stream-issue slot gates and their registers are clocked 50 ps (SS) and
  27 ps (FF) after the target. Their enables are about 900 ps deep, while the paths from
  the slot registers to station 0 had 117 ps to spare.

Results after the stage's own repair, on placement parasitics:

================================  ==================  ==================
item                              top-back-end-2      trial
================================  ==================  ==================
tile offsets, SS                  +0.5 to +28.6 ps    -15.4 to +12.8 ps
tile offsets, FF                  +3.2 to +33.4 ps    -0.3 to +26.3 ps
setup, func at SS                 -37.3 ps (TNS -846)  -27.5 ps (TNS -1,113)
worst slot-gate enable            -23.3 ps            -7.1 ps
slot registers to station 0       +117.2 ps           +88.5 ps
setup endpoints failing (of 400)  51                  219
hold, func at SS / FF             -81.1 / -64.7 ps    -58.5 / -63.7 ps
================================  ==================  ==================

The later slot gates did what was expected. The trial is not better overall, however.
More endpoints fail, mostly the egress data registers and the read-back queues, and the
worst tile at FF is still 26 ps late (tile 4, whose branch took a loop). We did not find
the cause of the extra egress failures in this session, and the trial was not routed.
The changes are in ``build/top_exp/cts_exp.diff``.

A second trial (``build/top_exp2``) made only the slot-gate change:

================================  ==================  ==================
item                              top-back-end-2      slot gates only
================================  ==================  ==================
tile offsets, SS                  +0.5 to +28.6 ps    -11.4 to +16.8 ps
tile offsets, FF                  +3.2 to +33.4 ps    +1.7 to +25.0 ps
setup, func at SS                 -37.3 ps (TNS -846)  -23.4 ps (TNS -256)
hold, func at SS / FF             -81.1 / -64.7 ps    -90.1 / -72.9 ps
================================  ==================  ==================

This one helps setup everywhere. Its hold misses are larger before the route stage's
own repair, and it was not routed. The tile offsets moved only because the balance
started from other arrivals, not from anything aimed at the tiles.

The worst setup endpoints in both runs are the ingress head registers. Their inputs
carry hold buffers, because a port's minimum input delay counts from the early arrival
of the register nearest the mean, while the capture register is timed late. At FF this
takes about 65 ps of buffering (``ing_tdata[483]`` to ``skid_data[483]``, -64.7 ps
before the route's repair), which costs about 2.5 times as much at SS.
