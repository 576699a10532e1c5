Top clock tree and first routing attempts
=========================================

The top's back-end stages (``make top-cts top-route``) were run from the placement of
run top-place-3 with the first routed tile's views, whose clock latency equals the
signed-off tile's within 0.1 ps. The scripts are those of commit 557a320; the design of
the tree is in flow/top/README.rst (Clock tree).

Clock tree
----------

The clock comes up the spine from its south pin to a root buffer at mid-height. The
registers get a tree from the root, and each tile pin a branch of its own, delayed so
that the pin's arrival plus the tile's own latency meets the registers' mean.

==============================  ==============
item                            value
==============================  ==============
registers' mean arrival, SS/FF  750.7 / 484.2 ps
tile offset from that mean, SS  +3.8 to +27.7 ps
tile offset, FF                 +1.1 to +28.0 ps
setup, func at SS, after repair -33.9 ps (TNS -1,095 ps)
hold, func at SS / FF           -69.4 / -61.5 ps
hold, shift at FF               -10.7 ps
hold buffers                    504 (repair stopped, RSZ-0064)
==============================  ==============

The worst setup paths end at the enables of the stream-issue slot gates, whose enable
logic is about 890 ps deep and which are clocked about 200 ps ahead of their registers.
The worst hold paths are the ingress inputs into the skid flops (``ing_tdata`` to
``skid_data``, -61 ps at FF), which are clocked later than the registers' mean.

Routing
-------

Global routing had no overflow at a layer adjustment of 0.10 (27% of the M2 to M7
resources, 1,372 mm of wire). The first run crashed legalising the hold buffers that
``mend_hold`` had added (signal 11 in ``dbInst::setLocation``); with ``mend_hold`` inside
the incremental global route the second run got through. Its slacks at global route:

=====================  ==============  ==============
item                   before repair   after repair
=====================  ==============  ==============
setup, func at SS      -125.1 ps       -98.1 ps (TNS -10.5 ns)
hold, func at FF       -65.1 ps        -26.2 ps
hold, other scenes     negative        met
slew over 150 ps       \-              about 1,000 pins, up to 278 ps
=====================  ==============  ==============

The hold buffers took back 34 ps of what setup repair had won. Detailed routing started
at the end of the session on 8 threads and did not finish, so no fill, GDS, views or
sign-off of the top exist yet.

Next
----

* Move the slot gates' enable logic a stage earlier or clock those gates from a later
  tap, since 200 ps of gate-to-register skew sits on an 890 ps path.
* Balance the ingress skid flops to the registers' mean, or give them hold buffers at
  the pins, before routing.
* Legalise the mended buffers in a session without an incremental global route, then
  route globally again from scratch.
