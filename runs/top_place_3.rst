Top placement on the frozen RTL
===============================

The top was placed again (``make top-place``) on commit 30af811: the hub's last timing
round (split adder, registered sums) and rows west of the spine that end at the top of
the foot. The tile views were those of the first routed tile, whose mean clock latency
at SS (257.2 ps) is within 0.1 ps of the signed-off tile's.

The flat IR map of the earlier placement showed 15.7% drop on VDD in three rows between
the foot and tile 0 (y = 81.0 to 81.8 um). Those rows ran the whole width of the core
under the grid's halo round the tiles, and had no strap above them for 68 um. The rows
now stop at the spine there as they do beside every tile.

=============================  ==============  ==============
item                           top-place-2     top-place-3
=============================  ==============  ==============
setup WNS at SS, ideal clocks  -2.1 ps         +2.5 ps
cells placed                   59,961          59,811
cell area                      8,799 um2       8,795 um2
utilisation (foot, spine)      54.8%, 14.4%    55.4%, 14.4%
=============================  ==============  ==============

Not checked here: the IR map on this placement.
