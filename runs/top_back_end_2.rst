Top clock tree on the signed-off tile, and a global route spoilt by hold buffers
================================================================================

The top was built again from its floorplan (``make top-route``, commit 3f8b256), this
time with the signed-off tile's views, since the views SDC of commit d297987 had changed
every stamp. Two changes came with it. The tile's clock report gives the midpoint of
early and late arrival (236.9 ps at SS and 142.9 ps at FF, against late figures of 257.1
and 154.0 ps), and the top balances its tiles against that. The route stage repaired slew
once more after the timing repair, and ``mend_hold`` then ran on placement parasitics.

Clock tree
----------

==============================  ====================  ====================
item                            top-back-end-1        top-back-end-2
==============================  ====================  ====================
tile offsets, SS                +3.8 to +27.7 ps      +0.5 to +28.6 ps
tile offsets, FF                +1.1 to +28.0 ps      +3.2 to +33.4 ps
setup, func at SS, after repair -33.9 ps (TNS -1,095)  -37.3 ps (TNS -846)
hold, func at SS / FF           -69.4 / -61.5 ps      -81.1 / -64.7 ps
==============================  ====================  ====================

The tiles were all early before balancing, by 28 to 191 ps at SS, and the offsets come
from the delay buffers overshooting (runs/top_cts_exp_1.rst). The worst hold path is the
ingress input into the skid flops (``ing_tdata[483]`` to ``skid_data[483]``, -64.7 ps at
FF): the input's minimum delay counts from the early arrival of the register nearest the
mean (450 ps at FF), and the skid flop is clocked late (524 ps).

Global route
------------

Global routing had no overflow after ten extra iterations (26.8% of the M2 to M7
resources, 1,351 mm before repair). After repair:

==============================  ====================  ====================
item                            top-back-end-1        top-back-end-2
==============================  ====================  ====================
setup, func at SS               -98.1 ps              -242.8 ps (TNS -15.2 ns)
hold, func at FF                -26.2 ps              -31.0 ps
hold, shift at FF               +8.9 ps               -18.1 ps
``mend_hold`` buffers            1,169                 2,198
pins over the slew limit        about 1,000           2,442
==============================  ====================  ====================

On placement parasitics ``mend_hold`` saw many more endpoints under the margin, among
them the ``elv_dn`` pins of the tiles. It put each buffer at the endpoint's instance,
which for a tile is its far corner, and legalisation moved them to the nearest free
rows, far from the pins. On the database after global routing the worst setup paths end
at those pins (``u_tile_0/elv_dn[61]``, -120.9 ps on placement parasitics), through
``BUFx2`` buffers driving 29 fF of wire back to the pin. The second slew repair added
only 47 buffers.

Detailed routing had 142,524 violations after its first pass (22 minutes, 24 GB) and was
stopped, since the database it routed was not worth finishing. The route stage went
back to the order of run top-back-end-1, with a copy of ``mend_hold`` that places each
buffer at its endpoint pin (``flow/top/mend_hold.tcl``), and run top-back-end-3 routed
from the same tree.

The reports of this global route are in ``build/top_r2`` (``route_grt_slacks.txt``,
``route_grt_drv.txt``, ``route.log``, ``q_setup.txt``).
