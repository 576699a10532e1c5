Both levels rebuilt from an empty build folder, the top to its clock tree
==========================================================================

The build folder was empty at the start of this run, so make rebuilt the tile from its
RTL (``make tile-views tile-gds tile-picture tile-handoff``, commit b6ae708's tile
files, unchanged since tile-signoff-4) and the top on the routed tile's views with the
flow of commit 7e6fb60 (``make top-grt``): the foot of 531 rows, the 74-row ingress
band, and the beat registers' early clock set per corner (SS -18 ps, FF -11 ps).

Tile (run tile-signoff-5)
-------------------------

Every figure of the rebuilt tile equals tile-signoff-4's: setup +7.33 ps at SS, hold
+1.21 ps at FF, 45 ECO hold buffers, no router violation. Detailed route took 57
minutes and the ECO 51 on 8 threads (21 GB at most in the router).
``signoff run signoff/tam_tile.toml -j 3 --record`` gave::

    SIGNOFF PASS tam_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and wrote the same figures to runs/signoff.csv, which did not change.

Top
---

=========================================  ==================  ==================
item                                       top-back-end-4      top-back-end-5
=========================================  ==================  ==================
RTL                                        first round         second round
foot                                       110.16 um           143.37 um
placed setup at SS                         -7.4 ps             +1.5 ps (TNS 0)
hold buffers from the tree's repair        \-                  244
ingress registers after the tree, SS       \-                  -28.5 to +10.5 ps
ingress registers after the tree, FF       \-                  -10.6 to +11.8 ps
port registers outside +/-30 ps (tree)     \-                  1
setup at SS, global route before repair    \-                  -77.4 ps
hold, global route before repair           \-                  -145.7 ps (SS)
=========================================  ==================  ==================

The per-corner offset holds the beat registers inside the clocks check's window at the
tree's estimate, where one offset of -20 ps had left them at -37 ps at SS (run
top-foot-1). Global routing has still to show them.

The global-route stage stopped in its hold repair::

    [ERROR GRT-0183] Net clknet_0_u_hub.u_schedule.g_entry\[8\].field_clk: heap underflow during 3D maze routing.
    Error: grt.tcl, 73 GRT-0183

This is the router's fault with a non-default rule on clock nets during repair, which
top-foot-1's variant B met on a clock leaf too. Every clock net carries the double rule,
so that the router takes the leaves first.

The worst hold path before repair is one scan shift hop inside trunk stage 1
(``u_trunk_1.out_data[143]`` to ``out_data[393]/SI``, -122.6 ps at FF after the tree).
Its capture flop hangs 112 ps behind two buffers that the tree builder's clock-net repair
(``-repair_clock_nets``) put on the long wire from its leaf buffer
(``clkbuf_leaf_339_clock_root_output``, then ``wire37876`` and ``wire37875``), so
the flop sits far from its leaf. The leaf buffer stands at y = 153.9 um, just above the
foot, and its net reaches through those buffers both to station 2's fence (y = 346.7 um)
and into the foot (y = 22.1 um). The tree builder clustered sinks 320 um apart into one
leaf, which the cut of long leaves (clock_leaf_span) did not catch, and its clock-net
repair then buffered the wire. That is a fault of the tree, not of the data path, and the
next tree must not build such a leaf. Run top-foot-1's variant A, from the same flow and
the tree views, held hold at -40.3 ps before repair.

Trial on the same tree
----------------------

A copy of the global-route stage that takes the double rule off the 1,129 clock nets
that reach a register's or a clock gate's clock pin, once they are routed, ran on this
run's tree (``build/top_c``). Its hold repair went through where this run had stopped
(23 hold buffers, and ``mend_hold`` buffered the trunk hop at -103.0 ps). The incremental
route that closes the repair then ended with an overflow of 7 gcells (1 on M2, 6 on M5),
and the stage stopped::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The regions of the first global route's congestion report lie between 44 and 56 um from
the west edge and 60 and 90 um up, on the schedule's entry nets (``entry_weight``,
``entry_tower``, ``entry_state``), the hot spot of run top-foot-1. Both fixes went into
the flow (commits 9633747 and ab73d46), together with the removal of the tree builder's
wire buffers on clock nets, and run top-back-end-6 repeats the tree and global route.
