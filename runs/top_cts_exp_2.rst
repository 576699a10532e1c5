Top clock tree trial: chains restitched by clock net, hold margin of 3 ps
=========================================================================

The routed top of run top-back-end-3 carried 11,129 hold buffers, counted by the kind of
path with ``scripts/hold_classes.tcl`` on its final database:

==================  ========
class               buffers
==================  ========
scan                6,084
elevator            1,028
stream and result   109
ingress and egress  3,098
other               810
==================  ========

Most of them sit in the hub's foot, where the router did not converge. The spine's twelve
chains are stitched by location at placement, before the tree exists, so neighbours in a
chain often hang on different clock leaves, and the repair kept a margin of 10 ps on
every path. The tile showed that hold inside a block times the same flat as alone (record
tile_signoff_3), so that margin has no cause beyond the step from estimated to extracted
wires.

This trial ran the clock-tree stage of commit 16e611e again from the placement of run
top-back-end-2, in a copy outside the flow (``build/top_so``), with two changes:

* After the tree and its balance, each spine chain is restitched by the net on its
  flops' clock pins (``scan_reorder_by_clock_net`` in ``flow/common/scan.tcl``). Over a
  whole chain, grouping took setup from -188 to -1,194 ps before repair, because a gated
  net's flops lie far apart and the chain then jumps between them. Grouping within runs
  of 48 flops in stitched order kept setup at -189 ps, and moved 6,486 scan inputs.
* The hold margin of repair is 3 ps in place of 10 ps.

========================================  ==================  ==================
item, clock-tree stage                     top-back-end-2      trial
========================================  ==================  ==================
setup, func at SS, before repair           -188.5 ps           -188.8 ps
hold TNS, func at FF, before repair        -104,480 ps         -90,330 ps
hold TNS, shift at FF, before repair       -3,678 ps           -1,470 ps
setup, func at SS, after repair            -37.3 ps (-846)     -42.5 ps (-633)
hold, func at FF, after repair             -64.7 ps            -66.6 ps
hold buffers, scan                         3,388               904
hold buffers, ingress and egress           2,750               2,761
hold buffers, elevator                     1,024               1,024
hold buffers, all                          7,531               4,935
========================================  ==================  ==================

The scan class fell by three quarters. What is left of the hold buffers is the ports'
budgets: the ingress inputs, whose skid flops are clocked about 74 ps after the register
nearest the mean at FF, and the down lanes, which cross the top from the block's pins to
the tiles. Neither moves with the chain order or the margin. The worst hold path after
repair is still an ingress input. The trial was not routed.
