# inishmore-tam

inishmore-tam is the stack test access controller of a chiplet base die. It takes scan
stimulus from the base die's 512-bit test port, spreads it over eight towers of four
stacked dies, and returns one 64-bit MISR signature per die on a 64-bit egress. It is
built in ASAP7 for 1.0 GHz as two levels: `tam_tile`, one tower's tile, hardened once
and placed eight times, and `tam_top`, the block, which holds the spine (hub,
admission scheduler, 24-entry schedule, trunk, stations and return chain) and the
eight tile instances. There are no macros.

![Routed tam_tile](doc/images/tam_tile_final.png)

The routed and signed-off tile (run tile-signoff-2), fill left out: flops in blue,
logic in orange, buffers in green, clock gates in red, the lane-band fences of the
deskew lines hatched next to the east edge, where every pin sits. The placed block is
in [doc/images/tam_top_place.png](doc/images/tam_top_place.png) (run top-place-2), and
the first routed block, with the router's violations still in it, in
[doc/images/tam_top_final.png](doc/images/tam_top_final.png) (run top-back-end-3): the
eight tiles in a column on the west, the spine on the east, and the hub's foot at the
south.

## Targets and results

The tile is signed off: `SIGNOFF PASS tam_tile` in run tile-signoff-4, at 57.5% routed
utilisation with 1,293 hold buffers (4,397 in tile-signoff-2), its figures recorded in
runs/signoff.csv. Rebuilt from an empty build folder, it gave the same figures and
`SIGNOFF PASS` again (run tile-signoff-5). The block is not signed off. The top has been
taken through a trial route, fill, GDS, views and a full sign-off run, which fails (run
top-back-end-3): its detailed route does not converge in the hub's foot, and it misses
setup, hold and slew. The schedule's read ports now run as chains through its entries, and the
current flow takes the top through global routing with setup at -2.1 ps and hold met
(run top-back-end-13). The foot's hot spot is much smaller, but the detailed route has
not yet been seen to converge. With M2 and M3 derated for global routing, two router
passes leave 17,674 violations where they left 35,242 (run top-back-end-15), and setup at
global route is -15.0 ps (run top-back-end-17). The full route of -17 came down to 877
violations after 14 passes and was stopped: half of them were Rect Only on M4 and M5, on
the clock nets' double-width wires, a width that the kit's width table does not allow.
The clock rule now keeps the signal width on M4 to M7, and the full route of that flow
(run top-back-end-20) has no Rect Only marker and came down to 102 violations after 19
passes and to one after 43; it was still in its 51st pass of at most 64, with that one
marker left, when this was written. At global
route the ingress inputs miss either hold or setup by 9 to 48 ps, depending on how their
hold is mended, since each input pays about 0.1 x the clock's insertion delay on both
sides (runs top-back-end-21 to -23,
[runs/top_back_end_21.rst](runs/top_back_end_21.rst)).
Each figure
names the run that gave it; runs are listed in [runs/index.rst](runs/index.rst).

| target | required | measured | run |
|---|---|---|---|
| clk_core, slow corner (SS), setup | 1.0 GHz | tile +7.3 ps routed (sign-off, tile-signoff-4 and -5; +51.1 ps in tile-signoff-2 at 62.2%); top +1.8 ps placed and -2.1 ps at global route after repair with the chained read ports (top-back-end-13; -6.8 ps in top-back-end-6), -15.9 ps at global route (top-back-end-4; -91.3 ps in top-back-end-3), -114.1 ps on the trial route of top-back-end-3 (sign-off and flat timing) | tile-signoff-4, top-back-end-3, top-back-end-13 |
| hold, fast corner (FF) | >= 0 | tile +1.2 ps (sign-off, tile-signoff-4); top +1.0 ps at global route (top-back-end-13; +0.09 ps in top-back-end-6), -1.6 ps at global route (top-back-end-4; -18.5 ps in top-back-end-3), -50.5 ps on the trial route (sign-off), -54.4 ps flat, on `elv_dn` into tile 2 | tile-signoff-4, top-back-end-3, top-back-end-4 |
| direct throughput, four towers | 4.0 shift cycles a clock | 4.000 | bench workload |
| broadcast throughput, eight towers | 8.0 shift cycles a clock | 8.000 | bench broadcast |
| tile cells | about 26,000 (estimate) | 22,319 at synthesis, 28,349 routed with buffers and taps | count-1, tile-signoff-2 |
| top cells | about 16,000 (estimate) | 51,132 at synthesis, 59,811 placed, 75,094 routed with buffers and taps; the size check passes | top-place-3, top-back-end-3 |
| DESKEW_DEPTH | 8 to 24, nearest the estimate in the outline | 8 | count-1 |
| tile utilisation | 58% | 57.5% routed (scripts/check_targets.py --final); 62.2% in tile-signoff-2 | tile-signoff-4 |
| tile aspect, long edge east | about 1.5:1 | 1.40:1 (68.74 x 96.12 um, 6,607 um2 against the outline goal of 7,000) | tile-signoff-4 |
| top outline | at most 105,000 um2 | 110.916 x 945.540 um, 104,876 um2, foot of 143.37 um | top-back-end-5 |
| channel between tiles | at most 12 um | 3.88 um | tile-place-1 |
| SLVT share | at most 35% of cells | tile 0.4% (0.2% of area), top 0% | tile-signoff-2, top-back-end-3 |
| scan chains | about 1,000 flops or fewer | tile 8 x 656, spine 12 x 852 at most; the shift check passes on the final netlists of both levels (76 chains at the top) | tile-place-1, top-place-2, top-back-end-3 |
| static IR drop | tile 0.6%, top 1.8% at peak (3% at 1.25 x peak, flat) | tile 0.18% at peak (sign-off); top's ir check passes; flat at 1.25 x peak with all eight tiles and the top's own power 2.02% (VSS) for the block, 0.92% at most in a tile | tile-signoff-2, top-back-end-3 |
| mutants caught (bench) | 85% of 30, 70% of 20 in control | top 30 of 30 and 18 of 20, tile 30 of 30 and 20 of 20 | mutbench-4 |
| line and branch coverage | 90% | top 99.7% and 99.5%, tile 99.0% and 99.0% | mutbench-4 |
| tile power, direct workload | (for the grid) | 11.4 mW | tile-signoff-2 |

## What is closed and what is open

Closed:

- Specification ([doc/interface.rst](doc/interface.rst)), plan
  ([doc/plan.rst](doc/plan.rst)), design review
  ([doc/design_review.rst](doc/design_review.rst)) and verification plan
  ([doc/verification.rst](doc/verification.rst)).
- Full RTL of both levels, the reference model (`model/`) and the cases it writes
  (`tests/cases/`), and the top-level testbench (`tb/`). All twelve bench runs pass.
- RTL freeze at commit 2989d7d (doc/plan.rst, RTL freeze). An RTL change from here
  needs a reason from a report, a review finding or a failing test.
- The tile from RTL to GDS and views: scan, clock tree, routing, ECO, fill, GDS, LEF
  and Liberty at SS, TT and FF, and `SIGNOFF PASS tam_tile` with its figures in
  [runs/signoff.csv](runs/signoff.csv)
  ([runs/tile_signoff_4.rst](runs/tile_signoff_4.rst)). Setup (+7.3 ps) and hold
  (+1.2 ps) are thin; the binding setup path is the enable of the deskew strobe
  register's clock gate, which the tree clocked about 130 ps early in tile-signoff-3.
- The top through a trial route (two passes of the detailed router, violations kept),
  fill, GDS with the tiles' layout, LEF, Liberty at SS, TT and FF, and a full sign-off
  run: `SIGNOFF FAIL tam_top`, 21 checks passed, among them bench, coverage, mutants,
  gatesim, equiv, size, grid, power and ir
  ([runs/top_back_end_3.rst](runs/top_back_end_3.rst)). The trial route was run by
  hand from `flow/top/route_trial.tcl`, and its database was copied into
  `build/tam_top`; `make top-route` runs the full detailed route, which does not
  converge yet.
- Own checks, each seen to fail on a bad input: `scripts/check_targets.py`,
  `scripts/xstate.sh` (four-state run), `scripts/scan_shift.py`,
  `scripts/ir_maps.py` (flat IR maps at 1.25 x peak) and `scripts/flat_timing.tcl`
  (flat timing of both levels in sta, with the port-register clock report). On the
  trial-routed top: flat timing -114.1 ps setup and -54.4 ps hold, the scan shift
  check passes on all 76 chains, the target check passes except for the tile's
  utilisation, and the flat IR maps give 2.02% at 1.25 x peak.
- Every control mutant of the tile is caught (the drain run), and the three top
  survivors are argued equivalent in doc/verification.rst (Equivalent mutants).

Open (each with its figure in [signoff/pending](signoff/pending)):

- Routing of the top. The trial route of top-back-end-3 keeps 107,060 violations, most
  in the hub's foot. With the 110.16 um foot and the new clock tree (run
  top-back-end-4), one router pass still leaves 114,830 violations, 41,686 of the listed
  markers in the foot's control part, where the schedule's read ports take M2 and M3
  above 90%. The foot now takes every row that the outline goal leaves (143.37 um), but
  the placer keeps the control units at its target density, and spreading them did not
  lower the hot bins (run top-foot-1): one pass left 137,055 violations. The schedule's
  read ports are now chains through its entries (doc/plan.rst, Schedule entries;
  design review T2 and the fourth review), proved equal to the former hub by
  `scripts/hub_equiv.sh`. The top's wire fell by 14%. With the entries fenced as an
  array at a quarter fill the foot's hot bins fell from 918, 376 and 87 to 434, 102
  and 5, and one router pass left 81,938 violations against 123,689, still gathered
  over the array (runs top-back-end-7 to -13,
  [runs/top_back_end_7.rst](runs/top_back_end_7.rst),
  [doc/images/tam_top_foot_grt_array.png](doc/images/tam_top_foot_grt_array.png)).
  The full detailed route of top-back-end-13 left 13,371 violations after seven passes
  and was stopped unfinished in the eighth. Derating M2 and M3 to 0.45 and 0.30 for the
  global route lifted wire to M4 and M5, and the first two passes then left 58,431 and
  17,674 violations (81,938 and 35,242 before) at 10 to 13 ps of setup at global route.
  Padding every cell by a site left more (run top-back-end-16). The markers that remain
  gather where each column's read chains end, beside the admission scheduler
  ([runs/top_back_end_14.rst](runs/top_back_end_14.rst)). The full route of the
  committed flow (run top-back-end-17) left 56,537, 17,859, 16,527 and 6,579 violations
  after four passes (19,026 after four in top-back-end-13), and 877 after 14, when it
  was stopped: 444 of those were Rect Only markers on M4 and M5, falling by about 6% a
  pass. Each lies on a double-width clock wire (the flow's rule ``clock_double``) at a
  stacked via; the kit's width table allows no double width on M4 to M7. With the
  signal width on M4 and M5 (run top-back-end-19) three trial passes left 41,772,
  12,761 and 11,438 violations against 56,537, 17,859 and 16,527, with no Rect Only marker on M4 or M5, but after repair at global route
  setup was -19.6 ps and hold -56.8 ps at FF; with the signal width on M4 to M7 (run
  top-back-end-20) -29.2 ps and -40.7 ps. The committed flow now has the signal width on
  M4 to M7. The full route of -20 left 40,881, 12,767, 3,780 (pass 4), 880 (pass 10),
  232 (pass 15), 102 (pass 19), 3 (pass 33) and 1 (passes 43 to 50) violations, none
  Rect Only, and was still running when this was written ([runs/top_back_end_21.rst](runs/top_back_end_21.rst)). The tiles sit
  2 to 42 ps early at FF at its global route, inside the clocks check's 50 ps; the hold
  misses there are all ingress inputs. Those inputs count from the register nearest the
  mean at its early arrival and are caught at the late one, without common-path credit,
  which costs about 55 ps at FF and 84 ps at SS on each side. Hold mending at the top now
  buffers up the path where the endpoint has no setup room, one buffer a path a round,
  six rounds: global route of -23 reads setup -46.4 ps (ingress) and hold -11.8 ps at FF
  on 16 ingress endpoints, against -22.9 and -48.2 ps with two rounds (run -21). With
  the clock repeaters 105 um apart instead of 150 (run -24, not committed) global route
  read setup -19.2 ps and hold -6.1 ps, because the balance put the ingress registers
  earlier, not because the tree got shorter; that is to be judged again. A tree with less
  insertion delay has not been tried. Fencing the admission scheduler
  and configuration decoder below the array lengthened the wire by 9% and broke timing
  at global route (run top-back-end-18), so it is not used.
- Global routing stopped in hold repair with GRT-0183 (heap underflow on a clock net
  that carries the double rule, run top-back-end-5). The clock leaves now lose the rule
  once routed, and the tree builder's wire buffers on a 320 um leaf are taken out before
  long leaves are cut; run top-back-end-6 then reached global route with setup -6.8 ps
  at SS on 16 endpoints, hold met, no overflow, and 39 slew violations. Two router
  passes on it left 123,689 and then 80,591 violations, 38,659 of the 46,398 listed
  markers in the foot. The full detailed route, the ECO and the final stage have not
  run on it.
- The scan shift check on top-back-end-6's global-route netlist (run by hand) found 5
  spine flops cut out of chains 67, 74 and 75, because the reorder by clock net left
  the port on a chain's old last flop where repair buffers stood between them. The tree
  stage now moves those buffers to the new last flop. On a rerun of the stage the check
  passes all 76 chains on the tree stage's netlist and on the global-route netlist of
  run top-back-end-13; it has not run on a detailed-routed netlist.
- Timing of the top on the trial route: setup -114.1 ps at SS on 1,063 endpoints,
  hold -50.5 ps at FF on `elv_dn` into tile 2; 3,140 pins over the slew limit. At
  global route of top-back-end-4 the tiles sit within -9.4 to +10.8 ps of the mean.
  The beat registers, up to 48 ps early at SS there, now get their offset per corner;
  at global route of top-back-end-6, 17 of them are 30.1 to 30.9 ps early at SS and five
  of station 0's south skid registers 34 to 36.6 ps late, outside the flow's 30 ps aim.
- The rtl check failed on the trial route through 22 registers that synthesis merged or
  renamed. The hub restructure removed the duplicate register, and the check passes on
  the placed netlist of run hub-timing-2, not yet on a routed top. The crossings check
  failed on the reset's listed scheme, which is now corrected (4 of 4 in
  `--only crossings`).
- Hub timing at placement: +1.5 ps at SS on the foot of 143.37 um with the 74-row
  ingress band (runs top-back-end-5 and -6; +1.8 ps in hub-timing-2), against the
  +50 ps that we aim for before the tree.
- The flat IR maps are to be repeated on a clean route of the top and on the current
  outline. The bump sources in signoff/ were written again for it, and `make signoff`
  now fails when they differ from the routed grid's.
- Port registers at global route of top-back-end-17: 1,409 outside the flow's 30 ps aim
  (1,344 in top-back-end-13), the ingress registers down to -40.0 ps and the latest
  port registers at +38.0 ps at SS. The clocks check's own bound is 5% of the period,
  50 ps in ``func``, as the tile's sign-off run reports it (run tile-signoff-6), so all
  of them lie inside it at global route; the check has not run on a routed top. The
  balance sets the ingress groups 26 ps before the others at SS and cannot delay them
  further without passing the mean at FF. Taking the balance's mean from the clocks
  check's own procedure changed nothing (within 0.2 ps).
- The root clock net read 156 ps of slew at SS at global route of top-back-end-17. The
  top's ECO stage now gives an over-limit clock net a stronger driver; a probe of that
  step on -17's global route took the root buffer to BUFx16f and left no slew violation
  on estimates. The stage has not run on a routed top.
- The top's ECO stage routes again once if the detailed router stops with DRT-1231 (a pin
  without access point), taking the wires of the nets it names off first, as the sign-off
  tool's closing notes advise. That branch has not run.
- Weaknesses found and not fixed: hold mending judges a buffer's setup cost before the
  buffer has a wire, so a buffer on a slow net can cost more than the room it was given
  (65 ps at SS on the slot decoder's output in run top-back-end-23); the global-route stage
  still chooses the port delays' reference register without wires before the
  route and again after it, and the sign-off tool chooses its own on extracted wires; the entry array's chain length is set in both
  the RTL and the flow's settings; without the entries' fences global placement
  diverged (run top-foot-2); a VSS bump of the east column feeds one M9 strap
  where the others feed two; the chain-end fix is in the top's tree stage, while the
  common reorder still knows only a buffer that drives the port itself (the tile's
  chains pass the shift check); the top's stage scripts repeat a 30-line loading preamble;
  the slots run's generator assumes that the ingress buffer's two places fill
  alternately; the model may order watchdog records ahead of start and never-fit records
  within one clock, against the specification, which no case tests.
- The grid plan ([doc/grid.rst](doc/grid.rst)) and the integration notes
  ([doc/integration.rst](doc/integration.rst)) are written from the run records, and
  their drop, timing and power figures are from earlier outlines, as each says.

## Building and testing

The test command, which CI calls, is:

    .ci/run

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile flow through placement with its report checks, the supply check,
`scripts/check_targets.py` (floorplan and scan targets), the four-state and scan-shift
checks, the bad-input tests of the own checks, and `signoff run --early` on the placed
tile and the synthesised top. The routed stages take too long for CI and are run by
make. Other targets:

    make tile          # tile: synthesis, floorplan, grid, scan, placement
    make tile-gds      # tile: clock tree, routing, ECO, fill and GDS
    make tile-views    # tile LEF and Liberty at SS, TT and FF for the top
    make tile-picture  # picture of the routed tile
    make tile-count    # tile cells at DESKEW_DEPTH 8, 16 and 24
    make top-place     # top through placement, on the tile's views
    make top-gds       # top: clock tree, routing, fill and GDS
    make top-views     # top LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
    make top-picture   # picture of the routed top
    make flat-timing   # both levels flat in sta, SS and FF, func and shift
    make ir-maps       # flat IR maps at 1.25 x peak
    python3 model/make_cases.py   # regenerate the bench's cases

Tools the project needs: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every
result and is rebuilt by make from the committed files.
