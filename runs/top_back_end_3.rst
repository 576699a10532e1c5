First routed top and its first full sign-off
============================================

The route stage ran again from the clock tree of run top-back-end-2, with hold buffers
placed at their endpoint pins and mended on global-route parasitics
(``flow/top/route.tcl`` and ``mend_hold.tcl`` of commit f774f9c, run by hand in
``build/top_r3``). Global routing had no overflow (27.2% of the M2 to M7 resources,
1,370 mm after repair).

==============================  ==============  ==============  ==================
item                            before repair   after repair    final, extracted
==============================  ==============  ==============  ==================
setup, func at SS               -108.7 ps       -91.3 ps        -114.1 ps
hold, func at FF                -65.1 ps        -18.5 ps        -57.9 ps
hold, shift at FF               -65.1 ps        -18.2 ps        -56.5 ps
``mend_hold`` buffers           \-              1,277           \-
pins over the slew limit        \-              2,081           3,140 (SS)
==============================  ==============  ==============  ==================

Detailed routing
----------------

The full detailed route did not converge. Its first pass left 138,755 violations and
its second 107,540, after 24 and 30 minutes on 8 threads at up to 30 GB, and it was
stopped. The tile's first pass had left 10,600, which its second brought to 1,527.

To see every class of miss at the top in this pass, ``flow/top/route_trial.tcl`` routed
the same global route with two passes of the detailed router and kept the database
with its violations (139,208 and then 107,060). ``route_drc.rpt`` lists at most 10,000
of each type, 49,049 in all, and ``route_summary.txt`` counts that list. Of the listed
markers:

* 40,700 lie in the hub's foot (below 100 um), most of them between 20 and 60 um from
  the west edge, and the rest along the spine, most at the stations' local skids.
* By layer: M3 14,000, M2 12,500, M4 8,600, M5 3,800, and the vias between them.
* By type: shorts, metal spacing, end-of-line spacing and keep-out, 10,000 listed of
  each, then cut spacing (7,096) and cut shorts (1,549).

The hub's cells fill its foot at the placement density of 0.60, and the tree, the
repair and about 2,600 hold buffers (CTS 141, global route 52, ``mend_hold`` 1,277,
with the repair's own) come on top. The routing resources of the whole block are
only 27% used, so the fault is local: the foot needs more rows, or the hold buffers
of the ingress and scan paths need to go (see below), before routing can close.

Final stage, GDS and views
--------------------------

The final stage filled the rows and extracted the routed wires, shorts included. The
GDS (with the tile's layout in each instance), the abstract LEF and the timing views
at SS, TT and FF were written from that database (``build/top_r3``). The database,
GDS, DEF, netlist and SPEF were then copied to ``build/tam_top``, where the sign-off
configuration reads them.

The views' clock reports show the tile offsets on the routed clock wires, against the
registers' mean arrival:

======  ==================  ==================
corner  tile offsets        registers' mean
======  ==================  ==================
SS      -45.0 to +48.4 ps   727.1 ps
FF      -29.2 to +55.4 ps   472.5 ps
======  ==================  ==================

That is about twice the spread estimated at the tree (+0.5 to +33.4 ps), because the
tree was balanced on estimated clock wires (M5 resistance and capacitance), while the
router put them on M4 to M7 around the tiles. Tile 2 is the latest at both corners.

Sign-off
--------

``signoff run signoff/tam_top.toml -j 4`` on commit 9968fec (``build/signoff/tam_top``):

Verdict: ``SIGNOFF FAIL tam_top``, 21 passed, failed rtl, crossings, routing, drc, lvs,
slack, clocks, electrical and record, not applicable frozen, antenna, rebuilt and faults.
The run took 77 minutes at patience 4, DRC (196 windows) the longest.

=============  ======  ===========================================================
check          result  figure or first miss
=============  ======  ===========================================================
bench          pass    12 of 12 items
coverage       pass    3 of 3 items
mutants        pass    2 of 2 items
gatesim        pass    18 of 18 items, synthesised and final netlists
equiv          pass    6 of 6 items
size           pass    46,919 cells (at most 48,000), buffers and ties aside
structure      pass    6 of 6 items
placement      pass    4 of 4 items
grid           pass    7 of 7 items
power          pass    126.6 mW for the block, direct workload
ir             pass    2 of 2 items
corners        pass    11 of 11 items
parasitics     pass    3 of 3 items
sdc            pass    20 of 20 items
constrained    pass    19 of 19 items
exceptions     pass    3 of 3 items
macros         pass    7 of 7 items
rtl            fail    1,792 of 10,236 registers unproved, all through 22 RTL
                       registers that synthesis merged or renamed
crossings      fail    the reset listed as a synchroniser (see below)
routing        fail    27,856 shorts and the router's other violations
drc            fail    17 rules, for example M4 spacing (4,414 markers)
lvs            fail    1,513 shorts, VDD to VSS among them
slack          fail    setup -114.1 ps at SS (1,063 endpoints), hold -50.5 ps at FF
                       (467 endpoints, ``elv_dn`` into ``u_tile_2``)
clocks         fail    clock slew 103 ps at TT on 19 pins, against 60 ps
electrical     fail    slew over 150 ps on 3,140 pins at SS, worst 332 ps
record         fail    no row for the top in runs/signoff.csv
=============  ======  ===========================================================

Each miss is listed in signoff/pending with its figure. The rtl check's note names the
cause: synthesis merged ``started_last`` of the admission scheduler into
``trunk_start_valid``, which has the same next state, and named the trunk's start flags
after the stages' ``out_start_valid`` ports, where the RTL names them
``stage_start_valid``. The size check counts 46,919 cells against a limit of 48,000,
where the earlier figure of 51,132 counted buffers and ties too.

The crossings check failed only on its configuration: the reset's crossing was listed as
a synchroniser, while the raw reset asserts both flops of ``reset_sync`` directly.
Listed as a reset crossing, it passes 4 of 4 items (``--only crossings``,
``build/signoff/tam_top_crossings``).

Own checks on the same database
-------------------------------

* Flat timing (``make flat-timing``, ``build/flat``): setup at SS -114.1 ps on 1,142
  endpoints in func, hold at FF -54.4 ps in func and -53.5 ps in shift, almost all
  (396 and 376) on paths that cross into a tile, ``elv_dn`` of the block into
  ``u_tile_2``.
* Scan shift on ``final.v`` with the tile's final netlist: 76 chains passed
  (``build/scanshift/tam_top_final``).
* ``scripts/check_targets.py --final``: 5 passed, 1 failed (the tile's routed
  utilisation, 62.2%); channels 3.72 to 3.91 um, no SLVT cell at the top.
* Flat IR maps at 1.25 times peak with the top's own power report (``make ir-maps``,
  ``build/ir``): block 1.55% on VDD and 2.02% on VSS against 3%, each tile instance at
  most 0.84% and 0.92%. The routed top has VDD to VSS shorts among its router
  violations, which the map does not see.

Causes and next steps
---------------------

* Setup, 1,063 endpoints at SS, the worst in the hub's admission scheduler and the
  ingress head registers. The ingress inputs carry hold buffers that cost about 2.5
  times as much at SS as they give at FF.
* Hold on ``elv_dn`` into tile 2, which the routed clock makes 55 ps late at FF.
* Slew, 3,140 pins at SS, the worst the scan enable at the hub's flops (332 ps). The
  slew repair runs on placement parasitics before global routing, and the routed nets
  are longer.
* Routing: the hub's foot is too dense to route.
