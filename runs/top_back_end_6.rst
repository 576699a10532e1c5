Top to global route with the routed tile's views
================================================

Run top-back-end-5 stopped in its global-route stage on GRT-0183, and one scan hop in
trunk stage 1 missed hold by 145.7 ps behind the tree builder's wire buffers on a leaf
that spanned 320 um. This run repeats the whole top with ``make top-grt`` on commit
ab73d46, the tile views of run tile-signoff-5, 4 threads:

* The tree builder's wire buffers on clock nets are taken out before long leaves are
  cut (3 of them in this run), so every leaf is cut into pieces of at most 40 um.
* The double rule is taken off the 1,129 or so clock leaves once they are routed, ahead
  of the timing repair, whose incremental routing had stopped on it.
* The incremental route that closes the repair may end with congestion. The stage then
  counts the gcells over capacity in its summary, and the route stage refuses to start
  while any remain.

Results
-------

=========================================  ==================  ==================
item                                       top-back-end-4      top-back-end-6
=========================================  ==================  ==================
RTL                                        first round         second round
foot                                       110.16 um           143.37 um
placed setup at SS                         -7.4 ps             +1.5 ps
hold after the tree, FF                    \-                  -37.0 ps
setup at SS, global route, repaired        -15.9 ps (30)       -6.8 ps (16)
hold at FF, global route, repaired         -1.6 ps             +0.09 ps
hold buffers (tree, global route)          3,407 in all        242 and 26
overflow after repair                      0                   0
tiles against the mean, SS                 -3.2 to +10.8 ps    -13.4 to +10.6 ps
tiles against the mean, FF                 -9.4 to +10.7 ps    -21.0 to +10.2 ps
ingress registers, SS                      down to -48 ps      -30.9 to +5.7 ps
port registers outside +/-30 ps, SS        1,101               22
slew violations                            17                  39
scan enable slew                           89 ps               94.8 ps
=========================================  ==================  ==================

Worst setup paths at SS after repair::

    u_hub.u_ingress_buffer.head_first -> u_hub.u_schedule.ending[18]              -6.76
    ing_tdata[488] -> u_hub.u_ingress_buffer.entry_read_hot[28]                    -2.88

The 22 registers outside the window are 17 beat registers at -30.1 to -30.9 ps and five
of station 0's south skid registers at +34.0 to +36.6 ps. The worst slews are three
long nets at station 0 and 1 (425 ps at ``place26730/A``), which the ECO's repair on
extracted wires must take.

Use of the foot at global route after repair::

    layer   use_pct gcells_over_80 gcells_over_95
    M2         62.4          34.8%          13.2%
    M3         59.6          39.8%          12.6%

With 918, 376 and 87 bins of 2.28 um at 80, 90 and 95% or more of M2 and M3, the control
part's hot spot is as in run top-foot-1 (doc/images/tam_top_foot_grt_531.png).

Two passes of the detailed router on this database (``flow/top/route_trial.tcl`` with
``ROUTE_END_ITER=1``, 8 threads) left 123,689 violations after the first, against
137,055 in top-foot-1 and 114,830 in top-back-end-4, and 80,591 after the second. Of the
46,398 markers listed after the second pass, 38,659 lie in the foot (9,002 shorts, 8,735
end-of-line keep-outs, 7,501 metal spacing) and 7,367 in the spine.

Scan chains on the global-route netlist
---------------------------------------

``scripts/scan_shift.py`` on a netlist written from ``grt.odb``, with the chain report
of the place stage and the routed tile, passed 73 of 76 chains::

    chain  reported measured output    result
    67          939      938 true      length differs from the report
    74          846      845 inverted  length differs from the report
    75          847      844 true      length differs from the report

A trace of the netlist from each scan output back through the SI pins found 10,707 of the
10,712 spine scan flops in chains. The other five hang behind the old last flop of their
chain. The reorder by clock net moves a chain's end only where a buffer on the last
flop's net drives the port itself. Here the port is reached through up to eight repair
buffers, which can also share the last flop's net with functional loads, so the reorder
moved the last flop and left the port on the old one. The tree stage now follows the
port's buffers back to the first net with other loads and moves that buffer to the new
last flop. A rerun of the tree stage with that change on this run's placement
(``cts_fix2``) moved 5 chain ends, and a trace of its netlist found all 10,712 spine scan
flops in their chains. ``scripts/scan_shift.py`` on a netlist written from that tree
database then passed all 76 chains (``chains: 76 passed, 0 failed``). Its slacks after
the tree equal this run's within 0.1 ps of TNS.

What this leaves
----------------

Timing and clocks at global route are the best the top has had, but the foot still
does not route. The detailed route, the ECO, the final stage and sign-off were not run
on this database.
