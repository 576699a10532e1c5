Runs
====

One row per run that reached a stage. WNS and TNS are setup at the slow corner (SS)
with 5% derates and 30 ps uncertainty, hold at the fast corner (FF). Overflow is the
global router's, DRC the detailed router's marker count. Area is the standard-cell
area. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - count-1
     - tam_tile
     - c298ab1
     - synthesis at depths 8, 16, 24
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,060 / 4,099 / 5,138
     - tile_count.rst
   * - tile-place-1
     - tam_tile
     - 7b5543d
     - placement
     - +47.6
     - 0
     - \-
     - \-
     - \-
     - 3,445
     - tile_place_1.rst
   * - top-place-1
     - tam_top
     - 079d058
     - placement (stand-in tile view)
     - -1,459
     - -2,028,091
     - \-
     - \-
     - \-
     - 8,292
     - top_place_1.rst
   * - top-place-2
     - tam_top
     - f1c1a48
     - placement
     - -2.1
     - -2.1
     - \-
     - \-
     - \-
     - 8,799
     - top_place_2.rst
   * - tile-signoff-1
     - tam_tile
     - before f1c1a48
     - routed, GDS, sign-off (FAIL)
     - +18.2
     - 0
     - -2.3
     - 0
     - 0
     - 3,957
     - tile_signoff_1.rst
   * - top-place-3
     - tam_top
     - 30af811
     - placement
     - +2.5
     - 0
     - \-
     - \-
     - \-
     - 8,795
     - top_place_3.rst
   * - tile-signoff-2
     - tam_tile
     - 30af811
     - routed, ECO, GDS, views, sign-off (PASS)
     - +51.1
     - 0
     - +10.7
     - 0
     - 0
     - 3,990
     - tile_signoff_2.rst
   * - top-back-end-1
     - tam_top
     - 557a320
     - clock tree, global route (detailed route not reached)
     - -33.9 (tree), -98.1 (global route)
     - -1,095 (tree)
     - -61.5 (tree), -26.2 (global route), FF
     - 0
     - \-
     - \-
     - top_back_end_1.rst
   * - top-back-end-2
     - tam_top
     - 3f8b256
     - clock tree, global route (detailed route stopped)
     - -37.3 (tree), -242.8 (global route)
     - -846 (tree)
     - -64.7 (tree), -31.0 (global route), FF
     - 0
     - 142,524 after one pass
     - \-
     - top_back_end_2.rst
   * - top-cts-exp-1
     - tam_top
     - 3f8b256 with trial changes
     - clock tree only (two trials)
     - -27.5 and -23.4
     - -1,113 and -256
     - -63.7 and -72.9, FF
     - \-
     - \-
     - \-
     - top_cts_exp_1.rst
   * - top-back-end-3
     - tam_top
     - f774f9c, 9968fec
     - trial route (two passes), fill, GDS, views, sign-off (FAIL)
     - -91.3 (global route), -114.1 (final)
     - -37,060 (final, sign-off)
     - -18.5 (global route), -50.5 (final), FF
     - 0
     - 107,060
     - 9,967
     - top_back_end_3.rst
   * - tile-signoff-3
     - tam_tile
     - 34a2cf4
     - routed, ECO, GDS, views, sign-off (FAIL: electrical, record)
     - +8.5
     - 0
     - +0.1
     - 0
     - 0
     - 3,776
     - tile_signoff_3.rst
   * - tile-signoff-4
     - tam_tile
     - 43c9f83
     - routed, ECO, GDS, views, sign-off (PASS, recorded)
     - +7.3
     - 0
     - +1.2
     - 0
     - 0
     - 3,749
     - tile_signoff_4.rst
   * - hub-timing-2
     - tam_top
     - 933b3bf
     - placement (four RTL versions)
     - +1.8
     - 0
     - \-
     - \-
     - \-
     - \-
     - hub_timing_2.rst
   * - top-back-end-4
     - tam_top
     - a95b398 with the flow of this record
     - global route, one detailed-router pass
     - -15.9
     - -128
     - -1.6
     - 0
     - 114,830
     - \-
     - top_back_end_4.rst
   * - top-cts-exp-2
     - tam_top
     - 16e611e with trial changes
     - clock tree only
     - -42.5
     - -633
     - -66.6, FF
     - \-
     - \-
     - \-
     - top_cts_exp_2.rst
   * - tile-signoff-5
     - tam_tile
     - b6ae708
     - routed, ECO, views, sign-off (SIGNOFF PASS, 27 passed)
     - +7.3
     - 0
     - +1.2
     - 0
     - 0
     - 3,749
     - top_back_end_5.rst
   * - tile-signoff-6
     - tam_tile
     - 4929bf4
     - sign-off again on tile-signoff-5's build (signoff 1.6d, SIGNOFF PASS, 28 passed)
     - +7.3
     - 0
     - +1.2
     - 0
     - 0
     - 3,749
     - top_back_end_19.rst
   * - top-foot-1 A
     - tam_top
     - 933b3bf with 7e6fb60's foot, one ingress offset
     - global route, one detailed-router pass
     - -21.0
     - -283
     - -10.6
     - 0
     - 137,055
     - \-
     - top_foot_1.rst
   * - top-foot-1 B
     - tam_top
     - the same, density 0.35, M2 and M3 at 0.25
     - global route (stopped, GRT-0183)
     - -116.3 before repair
     - -15,025
     - -49.4
     - 0
     - \-
     - \-
     - top_foot_1.rst
   * - top-back-end-5
     - tam_top
     - 7e6fb60
     - global route (stopped, GRT-0183)
     - -77.4 before repair
     - -15,487
     - -145.7
     - 0
     - \-
     - \-
     - top_back_end_5.rst
   * - top-back-end-6
     - tam_top
     - ab73d46
     - global route
     - -6.8
     - -26
     - +0.09
     - 0
     - \-
     - 9,305 placed
     - top_back_end_6.rst
   * - top-back-end-7
     - tam_top
     - f2fe016 (chains of six, before commit)
     - global route
     - -65.4
     - -953
     - -19.7
     - 0
     - \-
     - 9,437 placed
     - top_back_end_7.rst
   * - top-back-end-8
     - tam_top
     - f2fe016 (state recoded, before commit)
     - one router pass
     - -39.5
     - -550
     - -2.8
     - 0
     - 128,141
     - 9,475 placed
     - top_back_end_7.rst
   * - top-back-end-9
     - tam_top
     - f2fe016, array a third up
     - global route, stopped on overflow
     - -20.9 (tree)
     - -212
     - -37.1 (tree)
     - \-
     - \-
     - 9,398 placed
     - top_back_end_7.rst
   * - top-back-end-10
     - tam_top
     - f2fe016
     - tree, stopped
     - -22.8
     - -223
     - -30.4
     - \-
     - \-
     - \-
     - top_back_end_7.rst
   * - top-back-end-11
     - tam_top
     - f2fe016, fill 0.5
     - global route, stopped in repair
     - -141.2 (before repair)
     - -21,363
     - -62.4
     - \-
     - \-
     - 9,409 placed
     - top_back_end_7.rst
   * - top-back-end-12
     - tam_top
     - 4299a6a, fill 0.35
     - one router pass
     - -4.3
     - -28
     - +1.9
     - 0
     - 84,339
     - 9,449 placed
     - top_back_end_7.rst
   * - top-back-end-13
     - tam_top
     - 4299a6a
     - detailed route, stopped in pass 8 unfinished
     - -2.1
     - -4
     - +1.0
     - 0
     - 13,371 (pass 7)
     - 9,479 placed
     - top_back_end_7.rst
   * - top-back-end-14
     - tam_top
     - 5cf83ac, a copy
     - global route, two router passes (stopped in pass 2)
     - -17.1
     - -38.8
     - +0.6
     - 0
     - 66,602 (pass 1)
     - \-
     - top_back_end_14.rst
   * - top-back-end-15
     - tam_top
     - 5cf83ac, a copy
     - global route, two router passes
     - -12.4
     - -55.7
     - -2.1
     - 0
     - 17,674 (pass 2)
     - \-
     - top_back_end_14.rst
   * - top-back-end-16
     - tam_top
     - 5cf83ac, a copy
     - global route, two router passes
     - -28.1
     - -223.2
     - -1.0
     - 0
     - 50,085 (pass 2)
     - \-
     - top_back_end_14.rst
   * - top-back-end-17
     - tam_top
     - 806016e
     - detailed route, stopped in pass 15
     - -15.0
     - -57.5
     - +1.8
     - 0
     - 877 (pass 14)
     - \-
     - top_back_end_14.rst, top_back_end_19.rst
   * - top-back-end-18
     - tam_top
     - 806016e, a copy
     - global route
     - -30.1
     - -953.6
     - -150.9
     - 0
     - \-
     - 9,534 placed
     - top_back_end_14.rst
   * - top-back-end-19
     - tam_top
     - c0ca719, a copy
     - global route; trial route of three passes
     - -19.6
     - -806.9
     - -56.8
     - 0
     - 11,438 (pass 3)
     - \-
     - top_back_end_19.rst
   * - top-back-end-20
     - tam_top
     - c0ca719, a copy (flow of 66bdb4a)
     - full route, 1 violation after passes 43 to 50 and still running
     - -29.2
     - -407.2
     - -40.7
     - 0
     - 1 (pass 50)
     - \-
     - top_back_end_21.rst
   * - top-back-end-21
     - tam_top
     - adb6325, a copy
     - global route from -20's tree
     - -22.9
     - -427.8
     - -48.2
     - 0
     - \-
     - \-
     - top_back_end_21.rst
   * - top-back-end-22
     - tam_top
     - 63f9389, a copy
     - global route from -20's tree
     - -77.6
     - -3,513.4
     - -8.9
     - 0
     - \-
     - \-
     - top_back_end_21.rst
   * - top-back-end-23
     - tam_top
     - a29c3be, a copy
     - global route from -20's tree
     - -46.4
     - -1,083.2
     - -11.8
     - 0
     - \-
     - \-
     - top_back_end_21.rst
   * - top-back-end-24
     - tam_top
     - a29c3be, a copy, repeater spacing 105 um
     - tree and global route
     - -19.2
     - -105.2
     - -6.1
     - 0
     - \-
     - \-
     - top_back_end_21.rst
   * - top-back-end-25
     - tam_top
     - 271f5e6, a copy; final on the route without ECO
     - detailed route (3 markers), final, GDS, views, sign-off (SIGNOFF FAIL on stale pending rows, open: routing, slack, electrical, record), IR maps
     - -54.1
     - -972.0
     - -5.3
     - 0
     - 3
     - 10,082
     - top_back_end_25.rst
   * - top-back-end-26
     - tam_top
     - b9b09b6 (e31; e30 at 8348b91 and c4cb7db); on top-back-end-25's route
     - ECO (0 markers, 748 hold buffers), threshold swaps, final, GDS, views, sign-off (SIGNOFF FAIL, 25 passed; routing on a stale pending row, since removed; open slack, electrical, record), flat timing, scan shift, IR maps
     - -8.9
     - -8.9
     - +3.6
     - 0
     - 0
     - 10,137
     - top_back_end_26.rst
   * - top-back-end-27
     - tam_top
     - 8b0a44d (e34); on top-back-end-26's ECO database (e31)
     - threshold swaps with SLVT, design-rule stage (13 repeaters, 0 markers), threshold again, final, GDS, views, sign-off (SIGNOFF PASS, 28 passed, figures recorded), flat timing (fails hold, -2.9), scan shift, IR maps
     - +6.2
     - 0
     - +4.3
     - 0
     - 0
     - 10,138
     - top_back_end_27.rst
   * - top-release-1
     - tam_top
     - 8b0a44d (top-back-end-27's database, attempt e34)
     - signoff run --release: SIGNOFF PASS, 30 passed
     - +6.2
     - 0
     - +4.3
     - \-
     - 0
     - 10,138
     - top_back_end_27.rst
   * - top-back-end-28
     - tam_top
     - c56552c (h1, e35), 0ab4326 (e36), 6ae3dbc (e37)
     - h1: tree and global route with the input nets kept from the hold repair (worse, taken back); e35, e36: ECO with the 10 ps port margin, unshared chains and sized buffers, stopped unrouted (e36 at 435 violations); e37 routing
     - -15.2 (h1, global route)
     - -286.3
     - -12.9
     - 0
     - \-
     - \-
     - top_back_end_28.rst
   * - release-1.0 (stopped)
     - both
     - 9153eaf from an empty build folder
     - tile rebuilt byte for byte, SIGNOFF PASS tam_tile (27 passed); top detailed route (0 violations); stopped in the ECO, build folder lost with the machine
     - -12.2 (top, global route)
     - -353.4
     - -3.1
     - 0
     - 0
     - \-
     - top_back_end_28.rst
   * - top-back-end-29 (release 1.1, stopped)
     - both
     - bc824e0 from an empty build folder, moved to 1ccb997 before the top started (tile inputs unchanged)
     - tile: SIGNOFF PASS tam_tile (27 passed); top: global route (no overflow), detailed route stopped by the session's end after 20 passes (124 violations); build folder lost with the machine
     - +19.5 (tile, sign-off); -44.3 (top, global route)
     - -1,617.3 (top, global route)
     - +2.4 (tile, sign-off); -2.5 (top, global route)
     - 0
     - 0 (tile)
     - 3,741.4 (tile); 9,523.0 (top, placed)
     - top_back_end_29.rst
   * - top-back-end-30 (release 1.2)
     - both
     - c38ae68 from an empty build folder, moved to f47175a before the top started (tile inputs unchanged but a comment of its tree stage) and to 4c1fb00 for the top's second global route
     - tile: SIGNOFF PASS tam_tile (27 passed); top: global route (no overflow), detailed route stopped by the session's end after 10 passes (1,332 violations); global-route trials of the layer adjustment (the flow's kept)
     - +14.0 (tile, sign-off); -17.6 (top, global route)
     - 0 (tile); -126.1 (top, global route)
     - +2.4 (tile, sign-off); -3.4 (top, global route)
     - 0
     - 0 (tile)
     - 3,740.1 (tile); 9,522.5 (top, placed)
     - top_back_end_30.rst
   * - top-back-end-31 (release 1.3)
     - tam_top
     - d6ef477 on release 1.2's tile (stamps kept)
     - top at 36% placement density: global route (no overflow), detailed route (0 violations after 15 passes, 5,202 s); ECO stopped with DRT-0222 (mended), then held 950 markers (-39.4 ps extracted); ECO's whole-block reroute on the kept guides stalled at 952 violations from its 15th pass and was stopped by the session's end; carried on in top-back-end-32
     - -5.9 (top, global route)
     - -27.0 (top, global route)
     - -2.6 (top, global route)
     - 0
     - 0 (top, detailed route)
     - 9,546.6 (top, placed)
     - top_back_end_31.rst
   * - top-back-end-32 (release 1.3)
     - tam_top
     - b5a08ee and 2031811 on top-back-end-31's route and release 1.2's tile
     - ECO routing the whole block on one global route of every net (0 violations after 16 passes, 5,605 s), threshold, design-rule (0 after 6 passes), final with four clock leaves swapped to SLVT for the port window, GDS, views; sign-off PASS (first attempt failed port skew, 53.4 ps, and levels); flat timing -6.9 ps setup on 23 ingress endpoints
     - +5.01 (top, sign-off)
     - 0.00 (top, sign-off)
     - +3.63 (top, sign-off)
     - 0
     - 0 (top, ECO)
     - 10,228.8 (top, sign-off)
     - top_back_end_32.rst
   * - tile-release-1
     - tam_tile
     - 271f5e6 (tile unchanged since tile-signoff-4)
     - signoff run --release: SIGNOFF PASS
     - +7.3
     - 0
     - +1.2
     - \-
     - 0
     - 3,748.7
     - top_back_end_25.rst

Function runs
-------------

* mutbench-7: ``signoff run --only lock,design,bench,mutants`` at the top and ``--only bench``
  at the tile, on the model's abort and code 3 changes (62c5a41). Top: 15 of 15 bench items,
  30 of 30 mutants (one proved equivalent) and 18 of 20 control mutants, the two known
  equivalent survivors; tile: 12 of 12 bench items. A design that counts every slot's last
  word for an abort, or that never delays the abort word behind a word to its tower, fails
  the slots run (each tried in a scratch copy of the RTL, outside the repository).
* defect-tests-1: ``signoff run --only bench`` at both levels with the cases of 490f017 on
  the RTL before the mends (81d8835). Top: the admission run fails at clock 3917 (entry 0
  starts in the clock after its code 6), the errors run at clock 1185 (0x23 read 0x002 where
  0x102 is due, a lost record's bit 8 a clock late), and the slots run at clock 2742 (a beat
  issued three clocks late behind pacing); the errors run's done records also read the
  header-count mismatch wrong at clocks 66,939 and 132,513. Tile: the errors run fails at
  clock 1185 with the same lines. On the mended RTL every run passes at both levels. Each
  scenario was also run alone, outside the repository, and failed alone on the old RTL.
* mutbench-6: ``signoff run --only lock,design,bench,coverage,mutants`` on the RTL mends
  and their tests. Top at 1ccb997: 15 of 15 bench items, 30 of 30 mutants and 18 of 20
  control mutants (the two known equivalent survivors), 99.8% of lines and of branches. Tile
  at 490f017 (its RTL and runs as at 1ccb997): 12 of 12 bench items, every mutant caught,
  99.0% of lines and of branches. On the way, the top's draw left the never-fit check's new
  start term on entry 8 alive (survivor 27) until the admission run took its cases to every
  entry.
* mutbench-final: ``signoff run --only lock,design,bench,mutants`` on commit a6d3650
  (the new error, egress and budget stimulus). Top 30 of 30 mutants and 17 of 20
  control mutants caught, tile 30 of 30 and 19 of 20. The survivors and the argument
  that three of them are equivalent are in doc/verification.rst (Equivalent mutants).
* signoff coverage on commit 30af811: top 99.7% of lines and 99.5% of branches, tile
  99.0% and 99.0%.
* mutbench-2: ``signoff run --only lock,design,bench,mutants`` with the new drain run
  (commit aa580c3). Tile 30 of 30 mutants and 20 of 20 control mutants caught, top 30
  of 30 and 17 of 20, the three top survivors being the equivalent ones in
  doc/verification.rst (Equivalent mutants). Before it, the tile's survivor (the line
  flush counter always counting) changed only which samples the down lines held
  between tests, which no run read.
* mutbench-3: ``signoff run --only lock,design,bench,coverage,mutants`` on the hub's
  timing restructure with the new limits and slots runs. Before the two runs the top
  caught 25 of 30 mutants (pacing.sv:81 '!limit_zero' stuck at 0, ingress_buffer.sv:189
  slot 3 of the second view stuck at 0, config_decoder.sv:99 entry group 11 stuck at 0,
  split_adder.sv:21 the upper carry inverted, admission_scheduler.sv:259 a share of 5
  never admitted). With them the top caught 30 of 30 and 17 of 20 control mutants, with
  99.7% of lines and 99.5% of branches; the tile 30 of 30 and 20 of 20, 99.0% and 99.0%.
  Control mutant 93 (lines_clean stuck at 1), argued equivalent in doc/verification.rst,
  was left undecided by its proof this time (stopped after about 6 s on a loaded machine)
  and counts as a survivor. The slots run's generator assumes that the ingress buffer's
  two places fill alternately, which the specification does not state.
* mutbench-5: ``signoff run --only lock,design,bench,coverage,mutants`` on the
  schedule's chained read ports (run top-back-end-7). Top 15 of 15 bench items, 30 of 30
  and 18 of 20 control mutants, 99.7% of lines and 99.5% of branches, the survivors
  being the tile's two equivalent mutants; tile 12 of 12 bench items, mutants passed.
  ``scripts/hub_equiv.sh`` proves the hub equal to commit cb6155d.
* mutbench-4: ``signoff run --only lock,design,bench,coverage,mutants`` on the hub's
  second timing round with the admission run, the extended reset and slots runs and the
  model comparing the tower of code 5 records (run hub-timing-2). Top 30 of 30 and 18 of
  20 control mutants, 99.7% of lines and 99.5% of branches. Survivors on the way: pacing
  and the refused tower (config_decoder.sv:133) before the new stimulus, and a
  tower-group pending bit (admission_scheduler.sv:341) before the admission run's
  same-tower waits.

