Schedule read ports as chains, and the entry array
==================================================

The foot's hot spot lay where the schedule's 24 entries met their readers: four
read-back multiplexers in the configuration decoder and the start multiplexer in the
admission scheduler, each an AND-OR over every entry (Plan, Hub foot). Commit f2fe016
moves each port into the entries (Plan, Schedule entries). Each ``schedule_entry``
ANDs its word with the port's select and ORs it into a chain, and the chain ends are
ORed. The function is unchanged:

* ``scripts/hub_equiv.sh`` proves the hub equal to commit cb6155d, 11,809 equivalences
  in 1 min 50 s. On a copy with slot 3's busy flag taken from the pending flag alone
  it fails on ``entry_refused[3]``.
* ``signoff run --only lock,design,bench,coverage,mutants`` passes at the top (run
  mutbench-5: 15 of 15 bench items, 99.7% of lines and 99.5% of branches, 30 of 30
  mutants and 18 of 20 control mutants, the survivors being the tile's two equivalent
  mutants of doc/verification.rst) and at the tile (12 of 12 bench items).
* The rtl check passes 6 of 6 on the placed netlist of run top-back-end-9, and the
  size check counts 53,779 cells at synthesis (51,627 before).

The entries are fenced as an array of four columns and six rows for global placement.
Every run below is ``make top-grt`` (4 threads) with the routed tile's views of run
tile-signoff-5. The bins are 2.28 um squares of the foot at 80, 90 and 95% or more of M2
and M3 together, after the repair at global route.

Runs
----

==================  =========================================================================
run                 change
==================  =========================================================================
top-back-end-7      chains of six, places of 17.6 x 6.75 um (cells at 50%), array a third of
                    the way up the control part
top-back-end-8      chains of three, otherwise as top-back-end-7
top-back-end-9      the entry state kept in its code (below), places of 11.6 x 7.8 um at 65%
top-back-end-10     as top-back-end-9, array on the ingress band
top-back-end-11     places of 17.3 x 6.75 um at 50%, array on the ingress band
top-back-end-12     places at 35%, array a third of the way up
top-back-end-13     places at 25%, array a third of the way up
top-foot-2          no entry fences (the entries in the control part's fence), twice
==================  =========================================================================

Results
-------

======================================  ========  ========  ========  ========  ========
item                                    -6        -7        -8        -12       -13
======================================  ========  ========  ========  ========  ========
placed setup at SS (ps)                 +1.5      +1.8      +0.2      +0.6      +1.8
setup after the tree, repaired (ps)     \-        -7.1      -6.4      +0.6      -3.2
hold after the tree, FF (ps)            -37.0     -41.4     -32.6     -35.6     -31.3
wire at the first global route (mm)     1,458     1,257     1,287     1,261     1,267
setup at global route, repaired (ps)    -6.8      -65.4     -39.5     -4.3      -2.1
endpoints under 0 ps                    16        111       50        14        4
hold at global route, FF (ps)           +0.09     -19.7     -2.8      +1.9      +2.2
M2, M3 use over the foot (%)            62, 60    55, 52    55, 51    55, 53    56, 55
foot bins at 80, 90, 95%                918       461       477       447       434
                                        376       196       226       97        102
                                        87        23        46        10        5
slew violations at global route         39        61        274       0         20
port registers outside +/-30 ps, SS     22        71        31        1,018     1,344
router violations after one pass        123,689   \-        128,141   84,339    81,938
markers listed, in the foot             38,659    \-        48,308    37,527    \-
======================================  ========  ========  ========  ========  ========

Columns are runs top-back-end-6 (the RTL before the change) to -13.

The chains took 14% of the top's wire away and halved the foot's hot bins, but at
half fill the router's first pass left as many violations as before. Its markers moved
from the former hot spot into the array (doc/images/tam_top_foot_grt_array_half.png
for the global route of top-back-end-8)::

    foot, markers per 10.0 um square, north row first, x from 0
       80     74   147    88   360   358   290   713   509   216    94    46
       70     95   537   911  1998  2719  2298  2020  1257   116    70    16
       60     93   999  2936  2820  3552  1765  1539   880   110    45    37
       50     75   498   752  1048  2765  1456  2213  2345   103    79    56
       40      2    46    72    56   336   566   704   782   103    73    56

The array holds about 8,400 cells in 2,850 um2, each entry 226 AO21 gates, 52 flops and
their buffers. The global route counts tracks, and there is room for them, but the
router meets the pins: M2 (17,142) and M3 (15,371) lead the markers, and end-of-line
and spacing rules make up most of them. The control part is 9,300 um2 and stays empty
above the array.

Chains of six put the read answer on the worst placed path (``head_first`` through the
head multiplexer, four entries, the chain OR and the decoder into ``answer_data``,
+1.8 ps). The slot's select comes from the head multiplexer, whose select drives the
whole head beat, so it is late. With chains of three the read path gained about
90 ps at placement. At global route, top-back-end-7's worst paths ran from the
entries' flops into the admission scheduler's choice (``g_entry[9].pending`` to
``chosen[23]``, -65.4 ps), and top-back-end-8's from ``head_first`` into
``answer_data`` (-39.5 ps), with a select wire of 152 ps from the band to the array.

State code. In top-back-end-7 and -8 synthesis recoded each entry's 3-bit state as a
state machine, which it had not done while the states stood in one array, and named
the new flops after the decoded flags (``pending``). The rtl check would have failed
on them. ``state_q`` now carries ``fsm_encoding = "none"``, and the check passes on
top-back-end-9's placed netlist.

Array size and place. A denser array (65%, top-back-end-9) needed more than 15 extra
rounds of the global router against overflow, where the others needed 3 or 4, and was
stopped. Standing the array on the band (top-back-end-11) needed 14 rounds and read
-141 ps before repair, since the band's wires north then cross the array, and it was
stopped. top-back-end-10 combined both and was stopped after its tree (-22.8 ps, hold
-29.7 ps). Without entry fences global placement diverged twice (overflow held at 0.54
to 0.95 after 900 to 2,500 iterations, top-foot-2) and was stopped.

Spread array. At 35% and 25% (runs -12 and -13) the entries' places fill the control
part's width (18.8 um each) and grow to 8.9 and 12.4 um, and the admission scheduler's
cells are placed among the entries (doc/images/tam_top_foot_place_array.png). Setup at
global route came back to -4.3 and -2.1 ps, hold is met, the hot bins fell to 97 and
102 at 90% and 10 and 5 at 95%, and the router's first pass left 84,339 and 81,938
violations, a third fewer than top-back-end-6. The markers of -12 still gather over
the array, where the admission scheduler meets the entries (about 2,500 in the worst
10 um squares), and 15,603 of 54,270 lie in the spine::

    foot, markers per 10.0 um square, north row first, x from 0
       80    126   217   223   651   630   761  1011   631   181   194    38
       70    114   399  1024  1233  2584  1682   929   653   183   116    37
       60     77  1119  2022  1473  2429  1101   929   386    82    91    65
       50     78   221   368   262   852   876  1619   916    95    85    54

The flow now places the array at a quarter fill. Run -13 was made in a copy of the
checkout with the routed tile's views by absolute path, from files that differ from
the commit that lands this record only in the comments above the entry settings. Run
-12 differs from it in the fill (0.35). At global route -13 leaves 1,344 port registers
outside the clocks check's 30 ps window (ingress registers down to -42.1 ps at SS),
against 22 in top-back-end-6, because the registers' mean moved about 15 ps later
while the beat registers keep their fixed offset.

The full detailed route (``flow/top/route.tcl``, 8 threads) was started on -13's
global route. Its first pass left 81,938 violations and its second 35,242, where the
second pass of top-back-end-6's trial route had left 80,591. Passes 1 to 7 left
81,938, 35,242, 33,911, 19,026, 16,394, 14,566 and 13,371 violations, about 25 minutes
a pass on 8 threads. The route was still running when this record was written, and its
database is not part of any result here. The scan shift check passes all 76 chains on
-13's global-route netlist (``scripts/scan_shift.py`` by hand, with the chain report of
the scan stage), the first check of the chain-end fix beyond the tree stage.

Not done: the ECO, the final stage and flat timing on the new RTL.
