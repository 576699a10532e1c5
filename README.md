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
the routed and signed-off block in [doc/images/tam_top_final.png](doc/images/tam_top_final.png)
(run top-back-end-27): the eight tiles in a column on the
west, the spine on the east, and the hub's foot at the south.

## Targets and results

The tile is signed off: `SIGNOFF PASS tam_tile` in run tile-signoff-4, at 57.5% routed
utilisation with 1,293 hold buffers (4,397 in tile-signoff-2), its figures recorded in
runs/signoff.csv. Rebuilt from an empty build folder, it gave the same figures and
`SIGNOFF PASS` again (run tile-signoff-5). The tile's release run passes too (`signoff run
--release`, run tile-release-1). The block is signed off: `SIGNOFF PASS tam_top` in run
top-back-end-27 ([runs/top_back_end_27.rst](runs/top_back_end_27.rst)), with its figures in
runs/signoff.csv, and its release run passes too (`signoff run --release`, run
top-release-1, on the same database). Its database is the route of top-back-end-25 after the ECO stage of
top-back-end-26 (748 hold buffers, 0 markers), a threshold stage that swaps RVT cells for their
LVT twins and, on a path still failing with no RVT cell left, LVT for SLVT (120 SLVT cells), a
design-rule stage that puts one repeater on each of the 13 nets still over the slew limit and
routes their 26 nets again (0 markers), and the threshold stage once more. Sign-off: setup
+6.2 ps at SS, hold +4.3 ps at FF, no slew, load or fanout violation, lvs and drc (on the deck's sampled
windows) pass, power 125.46 mW. Flat timing of both levels, our own check, still fails hold at FF: -2.9 ps
on 84 ingress endpoints, whose budgets it counts from a register 7.75 ps earlier than
sign-off does, and -1.6 ps on one tile output, where the tile's views carry no derate
(setup +2.4 ps). Flat IR at 1.25 x peak: 1.12% (VDD) and 1.09% (VSS) for the block, at most
0.90% in a tile, against 3%. Release 1.0, one `make signoff` from a clean checkout, is
running: it started from an empty build folder in a clean clone of 9153eaf, rebuilt the tile
byte for byte as signed off (`SIGNOFF PASS tam_tile: 27 passed`), and had reached the top's
detailed route when this was written ([runs/top_back_end_28.rst](runs/top_back_end_28.rst)).
The whole flow takes longer than a working session, so the run goes on from its route in the
next one; it has no verdict for the block yet.
Each figure
names the run that gave it; runs are listed in [runs/index.rst](runs/index.rst).

| target | required | measured | run |
|---|---|---|---|
| clk_core, slow corner (SS), setup | 1.0 GHz | tile +7.3 ps routed (sign-off, tile-signoff-4 and -5, tile-release-1); top +6.2 ps (sign-off), flat timing of both levels +2.4 ps (top-back-end-27); -54.1 ps on the route before the ECO, threshold and design-rule stages (top-back-end-25), +1.8 ps placed (top-back-end-13) | tile-signoff-4, top-back-end-27 |
| hold, fast corner (FF) | >= 0 | tile +1.2 ps (sign-off, tile-signoff-4); top +4.3 ps (sign-off, with 20 ps of hold uncertainty at the tiles' clock pins), flat timing -2.9 ps on 84 ingress endpoints, whose budgets it counts from an earlier register, and -1.6 ps on one tile output (top-back-end-27); -5.2 ps, flat -23.5 ps, on the route before the ECO (top-back-end-25) | tile-signoff-4, top-back-end-27 |
| direct throughput, four towers | 4.0 shift cycles a clock | 4.000 | bench workload |
| broadcast throughput, eight towers | 8.0 shift cycles a clock | 8.000 | bench broadcast |
| tile cells | about 26,000 (estimate) | 22,319 at synthesis, 28,349 routed with buffers and taps | count-1, tile-signoff-2 |
| top cells | about 16,000 (estimate) | 53,779 at synthesis, 75,773 placed in the signed-off top with buffers, taps and repeaters (75,012 routed before the ECO, top-back-end-25; 215,211 at both levels); the size check passes | top-back-end-27 |
| DESKEW_DEPTH | 8 to 24, nearest the estimate in the outline | 8 | count-1 |
| tile utilisation | 58% | 57.5% routed (scripts/check_targets.py --final); 62.2% in tile-signoff-2 | tile-signoff-4 |
| tile aspect, long edge east | about 1.5:1 | 1.40:1 (68.74 x 96.12 um, 6,607 um2 against the outline goal of 7,000) | tile-signoff-4 |
| top outline | at most 105,000 um2 | 110.916 x 945.540 um, 104,876 um2, foot of 143.37 um | top-back-end-5 |
| channel between tiles | at most 12 um | 3.88 um | tile-place-1 |
| SLVT share | at most 35% of cells | tile 0.4% (0.2% of area), top 120 of 75,773 placed cells (0.16%) | tile-signoff-2, top-back-end-27 |
| scan chains | about 1,000 flops or fewer | tile 8 x 656, spine 12 x 852 at most; the shift check passes on the final netlists of both levels (76 chains at the top) | tile-place-1, top-place-2, top-back-end-3 |
| static IR drop | tile 0.6%, top 1.8% at peak (3% at 1.25 x peak, flat) | tile 0.18% at peak (sign-off); top's ir check passes (0.89%); flat at 1.25 x peak with all eight tiles and the top's own power 1.12% (VDD) for the block, 0.90% at most in a tile (u_tile_2, VSS) | tile-signoff-2, top-back-end-25 |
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
- The top from RTL to GDS and views, signed off: a full detailed route (3 markers, run
  top-back-end-25), an ECO stage that routes 748 hold buffers clean (top-back-end-26), the
  threshold, design-rule and second threshold stages, fill, GDS with the tiles' layout,
  LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, and `SIGNOFF PASS tam_top` (28
  checks) with its figures in runs/signoff.csv (run top-back-end-27;
  [runs/top_back_end_27.rst](runs/top_back_end_27.rst)). The scan shift check passes all
  76 chains on that netlist.
- The cause of the 18 ps by which flat timing read hold across the tiles' edges worse
  than the top on the tile's views: the views carry no derates and assume a clock without
  slew, which 12 ps more hold uncertainty at the tiles' clock pins now covers, and the
  flat run counts the port budgets from a register 7.75 ps earlier
  ([runs/top_back_end_26.rst](runs/top_back_end_26.rst)).
- Own checks, each seen to fail on a bad input: `scripts/check_targets.py`,
  `scripts/xstate.sh` (four-state run), `scripts/scan_shift.py`,
  `scripts/ir_maps.py` (flat IR maps at 1.25 x peak) and `scripts/flat_timing.tcl`
  (flat timing of both levels in sta, with the port-register clock report). On the
  signed-off top of top-back-end-27: the scan shift check passes on all 76 chains and the
  flat IR maps give 1.12% at 1.25 x peak; flat timing fails (below).
- Every control mutant of the tile is caught (the drain run), and the three top
  survivors are argued equivalent in doc/verification.rst (Equivalent mutants).

Open (sign-off has no pending row left):

- Flat timing of both levels fails hold at FF: -2.9 ps on 84 ingress endpoints, since it
  counts their budgets from the mean of all registers, tiles included (a register 7.75 ps
  earlier than sign-off's), and -1.6 ps on one tile output (`u_tile_4/res_data[63]`, in
  both modes), where the tile's views carry no derate on their clock-to-output
  (top-back-end-27). The flow's ECO now keeps a 10 ps margin on such paths, moves the
  slot decoders' loads up their inputs' hold chains and sizes the margin's buffers to the
  setup room (RVT, LVT, SLVT), which buffered every such endpoint in attempt e36 of
  top-back-end-28. No attempt of that run has a routed ECO yet: e36's detailed route stopped
  once on a pin without access point and stood at 435 violations when it was stopped by hand,
  and e37 (new cells legalised with a free site on each side) was still routing. Until a
  routed ECO with the margin passes flat timing, this stays open.
- The ingress inputs pay about 0.1 x the clock's insertion delay on both sides of their
  window, since their port delays count from the reference register's early arrival
  without common-path credit ([runs/top_back_end_21.rst](runs/top_back_end_21.rst)).
  They pass at sign-off (top-back-end-27), while flat timing reads hold -2.9 ps on them.
  The ingress registers are clocked early by the tree's balance (SS -18, FF -11 ps aimed);
  routed, they sat 33.2 ps early to 0.2 ps late at SS and 10.5 ps early to 5.7 ps late at
  FF (top-back-end-27),
  since their branch hangs at the end of the hub's long wire. Clocking them earlier at FF
  alone needs a branch with more cell and less wire delay, which has not been tried. Keeping
  the input nets from the tree's hold repair made the global route worse (attempt h1 of
  top-back-end-28).
- Hub timing at placement is +1.5 ps at SS (runs top-back-end-5 and -6), against the
  +50 ps that we aim for before the tree.
- Release 1.0: `make signoff` from a clean checkout started in run top-back-end-28 and had
  not ended when this was written. The whole flow does not fit in one working session (the
  tile 92 minutes, the top's tree and global route 51 minutes, its route about three hours,
  ECO, design-rule stage and sign-offs about three more), so the run goes on in the same
  build folder: the stamps keep each finished stage whose inputs have not changed.
  `signoff run --release` passes at both levels on the current databases (tile-release-1,
  top-release-1), which do not come from a clean-checkout run.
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
  within one clock, against the specification, which no case tests; the threshold stage
  swaps every RVT cell of a failing path (and then every LVT cell for SLVT), not the fewest
  that would serve, and has no bound on leakage (power passes at 125.46 mW); the
  design-rule stage's repeater rule was judged on one database, with 13 nets; the router's
  wait for 30 GB of memory guards only its own start, and runs started beside it had the
  kernel kill it twice (attempt e33 of top-back-end-27); flat timing counts the port budgets from
  the mean of all registers, tiles included, where sign-off counts the top's alone.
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
