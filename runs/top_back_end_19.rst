The clock rule's double width, and the full route of top-back-end-17
=====================================================================

The full route of top-back-end-17
----------------------------------

The detailed route of top-back-end-17 (``make top-route`` at commit 4929bf4, whose flow
is that of 806016e, 8 threads) was started again from its global-route database, whose
stamps matched the committed inputs. It repeated the earlier passes exactly (56,537,
17,859, 16,527 and 6,579 violations after passes 1 to 4) and went on:

=====  ==========  ===============================  ==========
pass   violations  Rect Only on M4 / M5 / M7        minutes
=====  ==========  ===============================  ==========
1      56,537      2,726 / 1,716 / 6                17.6
4      6,579       968 / 237 / 3                    14.1
5      4,266       751 / 190 / 3                    7.9
6      3,216       640 / 169 / 3                    7.7
7      2,403       543 / 147 / 3                    7.3
8      2,221       504 / 138 / 3                    6.9
11     1,320       405 / 129 / 3                    9.3
14     877         336 / 105 / 3                    12.0
=====  ==========  ===============================  ==========

Passes 11 to 14 shared the machine with the runs below. After pass 14 the violations were
Rect Only 444, end-of-line keep-out 201, shorts 88, metal spacing 76, end of line 47, cut
spacing 19 and recheck 2. From pass 8 to pass 14 Rect Only fell from 645 to 444, about 6%
a pass, and the rest from 1,576 to 433, about 19% a pass, so Rect Only was half of what
was left and, at that rate, would have outlasted the router's 64 passes. The route was
stopped in its 15th pass and wrote no database.

Cause of the Rect Only markers
------------------------------

Every clock net above the leaves carries the flow's rule ``clock_double``: twice the width
and twice the spacing on M4 to M7. We read the wires at each Rect Only marker of run
top-back-end-15's trial route (two passes; the database and marker report of that run,
by a script on the odb Python interface, not committed):

* 2,173 of its 2,191 Rect Only markers lie on clock nets, against 18 on signal nets.
* Each found marker is a short double-width M4 stub, 51 to 96 nm long and 48 nm wide,
  at a ``VIA34`` or ``VIA45`` (often both, stacked) whose pads are narrower than the
  wire and offset from it, so that the union of wire and pads is no rectangle. M4 to M7
  carry ``RECTONLY`` in the kit's technology LEF.
* The kit's width table (``LEF58_WIDTHTABLE``) allows 0.024 um and then 0.12 um on M4
  and M5, and 0.032 um and then 0.16 um on M6 and M7. A double width (0.048 and 0.064 um)
  is no legal width on any clock layer.

So the rule itself is the cause, not the foot's congestion. The tile has no such rule, and
its route is clean.

Single-width clock rules
------------------------

Two runs in copies of the checkout at commit c0ca719 start from top-back-end-17's placed
database and run the tree and global-route stages with the rule at the signal width on
some layers (double spacing kept everywhere). The estimate that the tree's balance uses
divides each layer's resistance by that layer's own width multiple.

==========================================  ===============  ===============  ===============
figure                                      top-back-end-17  -19              -20
==========================================  ===============  ===============  ===============
single width on                             none             M4, M5           M4 to M7
after the tree: setup at SS (ps)            -3.2             -8.4             -11.6
after the tree: hold at SS / FF (ps)        -29.7 / -31.3    -49.0 / -39.4    -59.7 / -49.9
global route: registers' mean SS / FF (ps)  708.0 / 439.9    830.9 / 551.0    836.6 / 554.3
global route: tiles against the mean, SS    -28.0 to -7.0    -41.6 to +3.0    -20.9 to -2.1
global route: tiles against the mean, FF    -27.7 to +8.6    -42.6 to +6.6    -41.3 to +1.4
global route: ingress registers at FF       -13.5 to +7.4    +1.4 to +9.9     -1.5 to +9.0
after repair: setup WNS / TNS at SS (ps)    -15.0 / -57.5    -19.6 / -806.9   -29.2 / -407.2
after repair: hold at FF, WNS / TNS (ps)    +1.8 / 0         -56.8 / -2,217   -40.7 / -1,821
after repair: slew violations               19               20               62
port registers outside 30 ps at SS          1,409            62               44
global-route wire (mm)                      1,303            1,315            1,324
==========================================  ===============  ===============  ===============

The global-route figures of -17 are from its own run; its tiles' and ingress figures are
from after repair. None of the three has overflow.

A trial route of -19 (``flow/top/route_trial.tcl``, three passes, 8 threads) left 41,772,
12,761 and 11,438 violations after its three passes, against 56,537, 17,859 and 16,527
in -17, with no Rect Only marker on M4 or M5 (-17: 2,726 and 1,716 after pass 1, 1,607 and
514 after pass 2) and 12 on M6 and 3 on M7 after passes 2 and 3 (-17: 16 and 3 after pass 3), where -19 still has the double
width. The other classes fell too (12,746 against 15,709 after pass 2); their placement
differs from -17's by the tree and its repair, and why they fell was not traced.

The full route of -20 (``flow/top/route.tcl`` on its global route, 8 threads, started
at the end of this session) left 40,881 violations after its first pass, none of them
Rect Only on any layer, and 12,767 after its second (17,859 in -17), still with no Rect
Only marker. Whether it converges was not seen before this record was written; its
hold at FF (-40.7 ps at global route) would still need the balance fixed.

Estimated on -17's own global route, the rule of -19 alone (a probe that swapped the rule
on -17's global-route database and estimated again) moved the registers' mean from 708.0
to 812.9 ps at SS and tiles 2 and 3 to -77 ps, with hold at FF from +1.8 to -40.0 ps.
With the tree built again on the new rule, the tiles of -20 sit 2 to 21 ps early at SS
but 2 to 41 ps early at FF. A tile branch now holds more wire delay, which is the same at
both corners, against buffer delay, which is about 1.8 times longer at SS, and the
balance trims each corner with delay buffers (``clock_delay_step``, measured on
double-width wire), so it cannot place the tiles at both corners at once. The ingress
registers, set to stand 11 ps before the mean at FF, end up after it, and their 0 ps
minimum input delay then needs hold buffers: after repair every hold miss of -20 at FF is
an ingress input (77 endpoints, worst -40.7 ps on ``ing_tdata[251]``, whose register's
late clock arrival is 595.0 ps against 525.7 ps, early, at the egress register that the
input delay refers to), and its setup misses are in the hub
(-29.2 ps) and on ingress inputs (-10.2 ps). Neither run is used.

Clock window
------------

The tile's sign-off run tile-signoff-6 (``signoff run signoff/tam_tile.toml -j 6`` at
commit 4929bf4, on the build of tile-signoff-5, signoff 1.6d) reports its clock bound on
port registers as "at most 0.05" ns in ``func`` and 0.5 ns in ``shift``, that is 5% of
the period, and passed again (``SIGNOFF PASS tam_tile``, 28 checks passed, setup +7.3 ps,
hold +1.2 ps, 11.2 mW). The top's flow had read the clocks check's window as 30 ps. At
global route of -17 the port registers lie within -40.0 and +38.0 ps of the mean at SS,
inside 50 ps; the flow keeps 30 ps as its own aim, and the docs now say so. The check
itself has not run on a routed top.

ECO stage
---------

``limit_nets`` leaves clock nets out, and the root net ``clock_root_output`` read 156.4 ps
of slew at ``clock_hub_0/A`` and 154.4 ps at ``clock_u_tile_0_0/A`` at SS on -17's global
route (limit 150 ps). The top's ECO stage now gives a clock net over the limit the next
stronger buffer as its driver, two rounds at most (commit c0ca719). A probe of that step on
-17's global-route database, estimated on global routes, took ``clock_root`` from
``BUFx12f`` to ``BUFx16f`` and left no slew violation after the step. The stage has not
run on a routed top.

What is open
------------

The flow still builds the clock with ``clock_double``, whose double width the kit does not
allow and whose Rect Only markers were half of what -17's route could not clear. The
change that runs -19 and -20 made is small: a list of layers at the signal width
(``clock_rule_single_width`` in the settings) and, in ``set_clock_wires``, each layer's
resistance divided by its own width multiple. The next step is a tree on the
single-width rule whose tile branches carry the same share of wire delay as the hub's
groups (the tile buffers nearer their pins, or the hub's groups behind as much wire), and
a balance whose steps are measured on that wire, judged at global route against -17's
figures before any detailed route.
