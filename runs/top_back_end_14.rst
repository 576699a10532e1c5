Global-route derating of M2 and M3
==================================

The router's misses after one pass of top-back-end-13 were M2 and M3 end-of-line,
spacing and shorts at the cells' pins over the entry array, while the global route had
counted 90% of those layers' tracks free (a flat adjustment of 0.10). We split the
global route's M2 and M3 use over the 102 bins of the foot at 90% or more by the nets
that cross them (guides of ``route.guide``, -13):

==========================================================  ======
nets in the hot bins                                         share
==========================================================  ======
schedule-internal, and the placer's buffers into the entries  27.5%
the read chains (``read_link``)                               14.4%
admission scheduler, alone and with the entries               15.2%
configuration decoder with the entries                         9.4%
the start chain (``start_link``)                               2.5%
scan enable, clock leaves                                      3.6%
==========================================================  ======

The hub's gates lose their unit names when the netlist is flattened (``u_hub._N_``),
so a net is given the units of the cells on it.

Runs
----

Each of -14 to -16 starts from the tree of top-back-end-13 in a copy of the checkout,
runs the global-route stage and then ``flow/top/route_trial.tcl`` for two passes. Run
-17 is ``make top-grt`` and ``make top-route`` at commit 806016e.

==================  ==============================================================
run                 change against top-back-end-13
==================  ==============================================================
top-back-end-14     global-route adjustment M2 0.30, M3 0.20, M4-M7 0.10
top-back-end-15     M2 0.45, M3 0.30, M4-M7 0.10
top-back-end-16     one site of padding either side of every cell at detailed placement
top-back-end-17     as -15 from synthesis, with the clock balance's mean taken from the
                    clocks check's own procedure
top-back-end-18     as -17, with the admission scheduler and configuration decoder fenced
                    below the entry array
==================  ==============================================================

Results
-------

=====================================  ========  ========  ========  ========  ========
item                                   -13       -14       -15       -16       -17
=====================================  ========  ========  ========  ========  ========
global-route overflow                  0         0         0         0         0
wire (mm)                              1,269     1,286     1,304     1,328     1,303
M2 demand (thousand gcell tracks)      308       272       240       334       \-
M4 demand                              191       233       277       216       \-
setup at SS after repair (ps)          -2.1      -17.1     -12.4     -28.1     -15.0
hold at FF after repair (ps)           +2.2      +0.6      -2.1      -1.0      +1.8
slew violations                        20        14        23        30        19
port registers outside +/-30 ps        1,340     1,382     942       1,394     1,409
router violations after pass 1         81,938    66,602    58,431    93,134    56,537
router violations after pass 2         35,242    \-        17,674    50,085    17,859
=====================================  ========  ========  ========  ========  ========

Demands are the global router's final report for the whole top. The foot's bin counts
are not compared, since they count use against the derated capacity.

Derating M2 and M3 lifted wire to M4 and M5 and halved the second pass's violations
(-15). Setup at global route lost 10 to 13 ps, on the read path from ``head_first``
into ``answer_data`` (-15) and on the admission scheduler's choice into the stream
slots' clock gates (-17). The flow now derates M2 and M3 to 0.45 and 0.30. Padding
spread the cells but left more violations than before at both passes, and it cost 26 ps
of setup. It is not used. Padding in global placement as well (``-pad_left``,
``-pad_right``) made the band's fence infeasible (a minimum density of 0.50 against a
target of 0.45), the placer ran out its 5,000 iterations unconverged, and repair then
inserted 182,245 buffers. That run was stopped.

After the second pass of -15, 14,509 of the 17,674 markers lie in the foot and 3,046 in
the spine. The foot's markers sit where the two read chains of each column end, in the
array's middle rows, beside the admission scheduler::

    foot, markers per 10 um square, north row first, x from 0
       90      9    50    17    42    27    96   146    50    34    27    15
       80      0    73    79   375   988  1886   435    72    72    33     9
       70      1    91    29   110   119   421   173    31    69    33    12
       60      5   504   659   626   745  1074   542   121    43    32     9
       50      1    71    23    41   202   568   953   155    24    26    12
       40      3    80    53    37   150   339   340   169    29    22    24

Clock balance. Taking the balance's mean from the clocks check's own procedure changed
nothing: it agreed with the hub groups' weighted mean within 0.2 ps in every round. The
port registers outside the window come from two sides at SS. The ingress registers stand
-5.4 to -40.0 ps from the mean at global route of -17 and the latest port registers
+38.0 ps, while the balance had set the ingress groups 26 ps before the other groups
and could not delay them further without moving them past the mean at FF (-6 ps there
against the -11 ps that spares their hold buffers). The spread inside each group, from
the tree's estimate to the routed clock, makes up the rest. This is open.

Consumers below the array. Run top-back-end-18 (a copy of the checkout at 806016e) put
the array at the top of the control part, fenced the admission scheduler and the
configuration decoder below it, and laid each column's chains on alternate rows, so that
both chains end in the two lowest rows beside them. It placed at +4.2 ps, but its wire
at global route grew from 1,303 to 1,417 mm, and after repair setup was -30.1 ps (TNS
-954 ps), hold -117.5 ps at SS and -150.9 ps at FF, with 711 slew violations, the scan
enable at 232.9 ps and port registers up to +241.2 ps from the mean. It was not routed
and is not used. Why the clock and the scan enable degraded so far was not traced.

The full route of -17 (``make top-route``, 8 threads) left 56,537 and then 17,859
violations after its first two passes, as -15 did, then 16,527 and 6,579 after passes
3 and 4 (33,911 and 19,026 in -13), and was still running when this was written. The ECO, final stage and flat timing have not run on it.
