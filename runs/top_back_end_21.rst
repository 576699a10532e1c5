The full route on the single-width clock rule, and the ingress inputs' hold
==========================================================================

Runs top-back-end-20 to -23. Every figure below comes from the run named with it; the
logs and databases stay in the build folders of those runs and are not committed.

The full route of top-back-end-20
---------------------------------

Run top-back-end-20 is the committed flow at 66bdb4a up to its global route (the clock rule
at the signal width on M4 to M7, twice the spacing). Its global-route database was routed by
``flow/top/route.tcl`` on 8 threads, started again from the first pass, which it repeated
exactly (40,881 and 12,767 violations after passes 1 and 2, as in the session before).
Every pass shared the machine with the global routes below (4 threads each).

=====  ==========  ====================
pass   violations  top-back-end-17
=====  ==========  ====================
1      40,881      56,537
2      12,767      17,859
3      11,912      16,527
4      3,780       6,579
5      2,310       4,266
6      1,635       3,216
7      1,291       2,403
8      1,153       2,221
9      958         1,897
10     880         1,686
11     610         1,320
12     499         1,089
13     331         938
14     266         877
15     232         \-
16     175         \-
17     121         \-
18     121         \-
19     102         \-
=====  ==========  ====================

No marker of any pass is Rect Only. After pass 15 the 232 were end-of-line keep-out 120,
shorts 40, metal spacing 34, end of line 31 and cut spacing 7, on M2 to M6.

Later passes left 80 (pass 20), 40 (21), 19 (23 to 26), 13 (28, 29), 6 (30 to 32), 3
(33 to 42) and 1 violation (43 to 50). The route was still running, in its 51st pass of
at most 64, when this was written; the last marker had lasted eight passes. From pass
15 on the router had the machine to itself but for the runs below.

Port delays: the register they count from
------------------------------------------

At global route of top-back-end-20 the ingress inputs read -40.7 ps of hold at FF on 77
endpoints after repair. The worst path (``ing_tdata[251]`` into
``entry_data[251]``) counts its input delay from ``u_hub.u_egress.egr_tdata[0]``, clocked at
525.7 ps, and captures at 595.0 ps. The port delays count from the register nearest the mean
clock arrival, which the sign-off tool's SDC helper picks when the SDC is read
(``at_mean_arrival``, midway between the early and late arrival at each corner). The global
route stage read its modes before any parasitics, so it picked on zero wire.

Commit adb6325 reads the modes again once the stage's parasitics are set (global route,
the ECO's two extractions, and final). A probe on top-back-end-21's database, with
``write_sdc`` after the second read, showed one input delay on the port with the new
reference pin (OpenSTA replaced the first, and did not add a second).

Run top-back-end-21 (adb6325, global route from top-back-end-20's tree) picked
``u_hub.u_schedule.g_entry[16].u_entry.weight[4]`` on its global routes (the probe picked
``g_entry[15].weight[1]`` on placement estimates of the same database). Hold did not get
better: -48.2 ps at FF on
133 ingress endpoints after repair (setup -22.9 ps, ingress -14.6 ps).

Cause. An input's delay starts at the reference register's early clock arrival (derate
0.95) and is caught at the ingress register's late arrival (derate 1.05), and an input delay
with a reference pin gets no common-path credit. So the path starts about 0.1 x the
insertion delay short: about 55 ps at FF (mean 554 ps) and 84 ps at SS (mean 837 ps), on
hold and on setup alike. The ingress registers' early clock (-11 ps at FF) cannot cover it
within the clocks check's 50 ps, so the inputs need hold buffers, and the inputs whose decode
also has a long setup path (``entry_class``, ``entry_read_hot``, ``entry_tower_hot``,
``entry_stream_towers``) have a narrow window between the two.

Hold mending
------------

``repair_timing -hold`` stops on these inputs (RSZ-0064; 15 hold buffers in -21), and the
top's ``mend_hold`` then put one buffer a round at each endpoint with 60 ps of setup room,
for two rounds. In -21 that left 120 endpoints with no room.

==============================  ===========  ==========  ===============  ==========
run (commit)                    mending      setup SS    ingress setup    hold FF
==============================  ===========  ==========  ===============  ==========
top-back-end-21 (adb6325)       2 rounds,    -22.9       -14.6 on 42      -48.2 on 133
                                room 60
top-back-end-22 (63f9389)       6 rounds,    -77.6       -77.6 on 116     -8.9 on 10
                                room 40, up
                                the path
top-back-end-23 (a29c3be)       6 rounds,    -46.4       -46.4 on 73      -11.8 on 16
                                room 60, up
                                the path,
                                one a path
==============================  ===========  ==========  ===============  ==========

Setup and hold in ps at global route after repair, worst and endpoints; the internal
paths read -9.1 ps on 25 endpoints in -22 and -23. All three have no overflow and 1,318,023
to 1,319,245 um of wire (1,315,038 in -20).

* "Up the path": an endpoint without room gets its buffer at the input pin on its hold
  path whose worst setup path has the most room. A probe on -21's database (estimates, new
  nets without wire) took hold from -48.2 to -14.2 ps with 415 buffers.
* In -22 buffers stacked: the worst setup path (``ing_tuser[2]`` into
  ``entry_read_hot[34]``) carried four mending buffers and one repair buffer, each 28 to
  41 ps at SS with its wire, since several endpoints put buffers on one path in a round.
* In -23 a path takes one buffer a round. Its worst setup path has one mending buffer of
  65 ps at SS, on the slot decoder's output, whose slew the room estimate (taken before the
  buffer has a wire) does not see. 770 buffers over six rounds.

Neither setting holds both sides. The committed flow keeps -23's (a29c3be). What limits it
is the 0.1 x insertion delay that both sides of every ingress input pay; the insertion
delay follows from the longest tile branch, which the hub's registers are balanced to. A
shorter tree (faster repeaters on the trunk and branches) shrinks both sides at once and is
the next step; it has not been tried.

Repeater spacing on single-width wire
-------------------------------------

Run top-back-end-24 is a29c3be with one setting changed, ``clock_repeater_spacing`` from
150 to 105 um (tree from top-back-end-20's placement, then global route). The reasoning was
that at the signal width the wire's resistance doubles and the best spacing falls by the
square root of two. The tree's own measure does not bear that out: a loop stage read 45.8 ps
at SS for 105 um (0.44 ps a micron) against 60.3 ps for 150 um in -20 (0.40 ps a micron).

At global route after repair it read setup -19.2 ps at SS (TNS -105.2; ingress -13.9 ps on
17 endpoints, internal -19.2 ps on 5) and hold -6.1 ps at FF (27 endpoints from tile stream
and result pins, in func and shift, and -2.9 ps on 3 ingress endpoints). The registers' mean
was 830.4 / 540.5 ps (836.6 / 554.3 in -21), tiles -37.6 to +10.8 ps and the ingress
registers -36.9 to -7.3 ps at SS and -14.1 to -1.2 ps at FF, so hold mending needed 433
buffers (770 in -23), with 75 endpoints without room. No overflow, 1,313,511 um of wire.

That is the best global route on the single-width rule so far, but its gain comes from
where the balance put the ingress registers, not from a shorter tree, so the cause is not
shown and the setting is not committed. It is the first thing to judge again next.
