# inishmore-tam

inishmore-tam is the stack test access controller of a chiplet base die. It takes scan
stimulus from the base die's 512-bit test port, spreads it over eight towers of four
stacked dies, and returns one 64-bit MISR signature per die on a 64-bit egress. It is
built in ASAP7 for 1.0 GHz as two levels: `tam_tile`, one tower's tile, hardened once
and placed eight times, and `tam_top`, the block, which holds the spine (hub,
admission scheduler, 24-entry schedule, trunk, stations and return chain) and the
eight tile instances. There are no macros.

![Routed tam_tile](doc/images/tam_tile_final.png)

The routed and signed-off tile of the current RTL (run top-back-end-30, release 1.2), fill left out: flops in blue,
logic in orange, buffers in green, clock gates in red, the lane-band fences of the
deskew lines hatched next to the east edge, where every pin sits. The routed and signed-off
block of the current RTL is in [doc/images/tam_top_final.png](doc/images/tam_top_final.png)
(run top-back-end-32, release 1.3): the eight tiles in a column on the west, the spine on the
east, and the hub's foot at the south. Its placement is in
[doc/images/tam_top_place.png](doc/images/tam_top_place.png) (run top-back-end-31).

## Targets and results

Both levels of the current RTL pass the sign-off command, and `make signoff` passes. Commit bc824e0 mended four RTL
defects found at the ports (admission, the tile's header count, error bits 8 and 9, and pacing
of a discarded second slot), so both levels were laid out again. Release 1.2 (run
top-back-end-30, [runs/top_back_end_30.rst](runs/top_back_end_30.rst)) gave `SIGNOFF PASS
tam_tile` (setup +14.0 ps, hold +2.4 ps, 3,740.1 um2, 11.225 mW). Release 1.3 laid out the
top again on that tile: placed at 36% density with the schedule's array spanning the control
part, its detailed route ended clean after 15 passes (run top-back-end-31,
[runs/top_back_end_31.rst](runs/top_back_end_31.rst)). Its ECO (1,121 hold and port-margin
buffers) then routed the whole block on one new global route of every net, clean after 16
passes, and the final stage moved four clock leaves to SLVT to keep the port registers within
the 50 ps window. Its top gave `SIGNOFF PASS tam_top: 29 passed` (setup +5.01 ps, hold
+3.63 ps, 10,228.8 um2, 125.84 mW, IR drop 0.83%; run top-back-end-32,
[runs/top_back_end_32.rst](runs/top_back_end_32.rst)), whose figures are recorded in
runs/signoff.csv. That record run used the bump sources of the earlier die, 0.576 um lower
than the routed grid's, which were then regenerated. `make signoff` at commit 6a55b2c passed
both sign-offs against that record (`SIGNOFF PASS tam_top: 30 passed`, `SIGNOFF PASS tam_tile:
28 passed`) and every own check but the targets check, whose tile-pitch bound was half a grid
step from the lowest tile, itself snapped; commit b6c8031 corrects that bound, and `make
signoff` at b6c8031 passed whole: every step, with `SIGNOFF PASS tam_top: 30 passed` and `SIGNOFF PASS tam_tile: 28 passed`. Flat timing of both levels misses setup by 6.9 ps on 23 ingress
endpoints, whose port budgets it counts from a tile register, and passes hold (+2.4 ps at
FF). What stands open is listed in `signoff/pending` and below. Each figure names the run
that gave it; runs are listed in [runs/index.rst](runs/index.rst).

| target | required | measured | run |
|---|---|---|---|
| clk_core, slow corner (SS), setup | 1.0 GHz | tile +14.0 ps routed (sign-off, top-back-end-30); top +5.01 ps (sign-off, top-back-end-32), flat timing of both levels -6.9 ps on 23 ingress endpoints, whose budgets it counts from a tile register (top-back-end-32); the signed-off top of the RTL before bc824e0 +6.2 ps (top-back-end-27) | top-back-end-30, top-back-end-32 |
| hold, fast corner (FF) | >= 0 | tile +2.4 ps (sign-off, top-back-end-30); top +3.63 ps (sign-off), flat timing of both levels +2.4 ps (top-back-end-32); the top of the RTL before bc824e0 +4.3 ps at sign-off and -2.9 ps flat (top-back-end-27) | top-back-end-30, top-back-end-32 |
| direct throughput, four towers | 4.0 shift cycles a clock | 4.000 | bench workload |
| broadcast throughput, eight towers | 8.0 shift cycles a clock | 8.000 | bench broadcast |
| tile cells | about 26,000 (estimate) | 22,236 at synthesis, 24,091 routed with buffers, without taps and fill | top-back-end-30 |
| top cells | about 16,000 (estimate) | 54,129 at synthesis (flow count; 54,287 in the sign-off's count) and 76,752 placed with buffers, taps and repeaters, 214,934 at both levels (sign-off, top-back-end-32); the size check passes | top-back-end-32 |
| DESKEW_DEPTH | 8 to 24, nearest the estimate in the outline | 8 | count-1 |
| tile utilisation | 58% | 57.4% routed (sign-off) | top-back-end-30 |
| tile aspect, long edge east | about 1.5:1 | 1.40:1 (68.69 x 96.12 um, 6,602 um2 against the outline goal of 7,000) | top-back-end-30 |
| top outline | at most 105,000 um2 | 110.862 x 946.080 um, 104,884 um2 (sign-off) | top-back-end-32 |
| channel between tiles | at most 12 um | 3.88 um | tile-place-1 |
| SLVT share | at most 35% of cells | tile 158 of 24,091 cells (0.66%); top 200 of 76,752 placed cells (0.26%) | top-back-end-30, top-back-end-32 |
| scan chains | about 1,000 flops or fewer | tile 8 x 656; on the routed top of the current RTL, 64 tile chains of 655 or 656 flops and 12 spine chains of 846 to 937; the shift check passes on the final netlists of both levels (76 chains, make signoff of top-back-end-32) | tile-place-1, top-back-end-32 |
| static IR drop | tile 0.6%, top 1.8% at peak (3% at 1.25 x peak, flat) | tile 0.20% at peak (sign-off, top-back-end-30); top 0.82% (VDD) at peak with the eight tiles' power (sign-off in make signoff, top-back-end-32); flat at 1.25 x peak with all eight tiles and the top's own power 1.108% (VDD) for the block, 0.877% at most in a tile (u_tile_2, VSS) (ir_maps in make signoff, top-back-end-32) | top-back-end-30, top-back-end-32 |
| mutants caught (bench) | 85% of 30, 70% of 20 in control | top 30 of 30 and 18 of 20, tile 30 of 30 and 20 of 20 | mutbench-6 |
| line and branch coverage | 90% | top 99.8% and 99.8%, tile 99.0% and 99.0% | mutbench-6 |
| tile power, direct workload | (for the grid) | 11.23 mW | top-back-end-30 |

## What is closed and what is open

Closed:

- Specification ([doc/interface.rst](doc/interface.rst)), plan
  ([doc/plan.rst](doc/plan.rst)), design review
  ([doc/design_review.rst](doc/design_review.rst)) and verification plan
  ([doc/verification.rst](doc/verification.rst)).
- Full RTL of both levels, the reference model (`model/`) and the cases it writes
  (`tests/cases/`), and the top-level testbench (`tb/`). All twelve bench runs pass at the
  top and nine at the tile (run mutbench-6).
- The RTL mends of commits bc824e0 and 12a98aa, each with a bench test that fails on the RTL
  before them and passes after (runs defect-tests-1 and mutbench-6): a code 6 is final and a started entry ends
  done (admission run, every schedule entry), the tile's header count does not wrap (errors
  run, 65,536 and 65,537 headers on tower 0, so the tile level runs it too), record losses
  set error bits 8 and 9 in their event's place and slot order (errors run), and a stream
  word discarded as a second slot does not wait for pacing (slots run).
- The layout flow from RTL to GDS and views at both levels, and `SIGNOFF PASS` at both on
  the current RTL: the tile in release 1.2 (run top-back-end-30) and the top in release 1.3
  (run top-back-end-32, [runs/top_back_end_32.rst](runs/top_back_end_32.rst)), each recorded
  in runs/signoff.csv. The RTL before bc824e0 had passed at both levels too (runs
  tile-signoff-4 and top-back-end-27).
- Own checks, each seen to fail on a bad input: `scripts/check_targets.py` (including the
  SLVT share of 35% of cells at each level), `scripts/xstate.sh` (four-state run),
  `scripts/scan_shift.py`, `scripts/ir_maps.py` (flat IR maps at 1.25 x peak),
  `scripts/flat_timing.tcl` (flat timing of both levels in sta) and `scripts/reset_loads.py`
  (the reset pin reaches only the synchroniser's two flops, which are not scan flops). The
  last stands in for the sign-off's crossings check in the shift mode, which that check does
  not search ('mode shift only shifts scan chains'): the shift entry of the reset crossing
  passes there unjudged, and the two modes share one netlist.
- The top's control mutants that survive are the two argued equivalent in
  doc/verification.rst (Equivalent mutants).

Open (each own check that fails has a row in `signoff/pending`):

- Flat timing of both levels misses setup at SS on the routed layout of the current RTL:
  -6.9 ps on 23 ingress endpoints into the slot decoders' field registers (run
  top-back-end-32). It counts their port budgets from a tile register (late arrival
  774.5 ps at SS), while sign-off counts them from a top register and passes at +5.01 ps.
  Hold passes flat (+2.4 ps at FF). `make signoff`'s flat_timing step passes when the four
  runs are complete and does not judge their slack; the miss is the `flat_timing` row of
  `signoff/pending`.
- The top's ECO adds 1,121 buffers, of which 867 are hold buffers of `repair_timing` with a
  margin of 5 ps, and routes the whole block again (77 minutes): its route of the changed
  nets among the kept wires stalled at 950 markers in release 1.3. Hold at FF read -17.8 ps
  on the extracted route against -2.6 ps at global route, so the global-route stage's hold
  repair, on estimated wires, leaves most of the hold work to the ECO.
- The flow's clock report showed a port register 53.4 ps late at SS from the route on, and
  only the sign-off's clocks check stopped it; the final stage now swaps such leaves to a
  faster flavour. The tree stage aims at 30 ps either side of the mean, but no stage fails
  when a register ends outside it (1,737 of the 3,532 port registers that the flow counts,
  ingress registers among them, which are clocked early on purpose; `final_clock.txt` of
  run top-back-end-32).
- The ingress inputs pay about 0.1 x the clock's insertion delay on both sides of their
  window, since their port delays count from the reference register's early arrival
  without common-path credit ([runs/top_back_end_21.rst](runs/top_back_end_21.rst)).
  Clocking the ingress registers earlier at FF alone needs a branch with more cell and less
  wire delay, which has not been tried.
- Hub timing at placement is +1.5 ps at SS (runs top-back-end-5 and -6), against the
  +50 ps that we aim for before the tree.
- The whole flow takes longer than a working session (release 1.2: the tile about two hours
  beside other runs, the top to its detailed route about an hour and a quarter, the route two
  and a half hours in release 1.0 and over six in release 1.1, then the ECO, design-rule stage
  and sign-offs about four hours more; release 1.3's top route took 87 minutes, its ECO 93,
  its design-rule stage 34 and the top's sign-off 35), so a release run goes on from its
  stamps in the next
  session when its build folder is kept. A new machine starts it again, and a stage that a
  session's end stops, the route above all, starts again from its beginning.
- Weaknesses found and not fixed: the global-route stage's setup repair has no bound on its
  moves, since OpenROAD aborted at the bound (release 1.2), so its run time is bounded only by
  the repair's own stop; hold mending judges a buffer's setup cost before the
  buffer has a wire, so a buffer on a slow net can cost more than the room it was given
  (65 ps at SS on the slot decoder's output in run top-back-end-23); the global-route stage
  still chooses the port delays' reference register without wires before the route and
  again after it, and the sign-off tool chooses its own on extracted wires; the entry
  array's chain length is set in both the RTL and the flow's settings; without the entries'
  fences global placement diverged (run top-foot-2); a VSS bump of the east column feeds
  one M9 strap where the others feed two; the chain-end fix is in the top's tree stage,
  while the common reorder still knows only a buffer that drives the port itself; the top's
  stage scripts repeat a 30-line loading preamble; the slots run's generator assumes that
  the ingress buffer's two places fill alternately; the threshold stage swaps every RVT cell
  of a failing path (and then every LVT cell for SLVT), not the fewest that would serve, and
  has no bound on leakage; the design-rule stage's repeater rule was judged on one database,
  with 13 nets; the router's wait for 30 GB of memory guards only its own start; flat timing
  counts the port budgets from the mean of all registers, tiles included, where sign-off
  counts the top's alone.
- Weaknesses of the bench and model: the header count held at 0x1FFFF is not exercised
  (it needs over 131,000 headers); a lost never-fit record is not run (the watchdog record
  takes the same path); the bench masks the entry field of code 3 and 4 records; an
  abort that meets a watchdog expiry in a beat with a word for its tower has no stimulus;
  no run writes 0x25 or 0x26
  or writes 0x24 from a slot other than 0; the bench does not model or check the elevator
  ports in reset (Design review, T6); the errors run's hold of the egress leaves the bench's
  latency checks for tower 6 out of date after its lost records, and tower 6 gets no more
  words in that run.
- The grid plan ([doc/grid.rst](doc/grid.rst)) and the integration notes
  ([doc/integration.rst](doc/integration.rst)) are written from the run records, and
  their drop, timing and power figures are from earlier outlines, as each says.

## Building and testing

The test command, which CI calls, is:

    .ci/run

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile flow through placement with its report checks, the supply check,
`scripts/check_targets.py` (floorplan and scan targets), the four-state and scan-shift
checks, the reset pin's loads on the synthesised top, the bad-input tests of the own checks, and `signoff run --early` on the placed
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
    make signoff-record  # sign-off of both levels, writing their figures to runs/signoff.csv
    make signoff       # every level to GDS and views, sign-off against the record, own checks
    python3 model/make_cases.py   # regenerate the bench's cases

Tools the project needs: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, OpenSTA (`sta`), Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every
result and is rebuilt by make from the committed files.
