Plan
====

inishmore-tam is the stack test access controller of a chiplet base die. It takes scan
stimulus from the base die's 512-bit test port, spreads it over eight towers of four
stacked dies, and returns one MISR signature per die. It is built in ASAP7 for
1.0 GHz as two levels: ``tam_tile``, hardened once and placed eight times, and
``tam_top``, which holds the spine and the eight tile instances. There are no
macros. Every flop is a scan flop with a synchronous reset.

What is seen at the ports, the formats, the tables and the exact latencies are in the
Interface note. Verification is described in the Verification note, and the faults
that reviews found in this plan, with their fixes, in the Design review note.

Function
--------

One tile serves each tower. In build order:

* Stream unpacker. The input register at the pins takes one 128-bit word a clock
  and decodes its descriptor. In broadcast mode it holds the word for its four shift
  cycles.
* Broadcast decompressor. Four mappings of 64 lanes x 4 bits are held in flops. A
  header's slot copies the selected mapping into the current-mapping register, so the
  per-lane 16-to-1 channel multiplexers see a select from flops. Direct mode bypasses
  the multiplexers.
* Lane deskew. Each lane and direction has a delay line clocked every cycle with a
  tap multiplexer, 0 to DESKEW_DEPTH-1 clocks. Strobe and capture share one delay.
* Elevator port. Output registers for 64 up lanes, strobe and capture, and input
  registers for 64 down lanes.
* Response compactor. A mask line carries each shift cycle's mask bits to the fold
  at the programmed round-trip tap. The X-mask of a lane is the mask bit, the static
  mask bit, or a die outside the die set. Each die has a 64-bit MISR.
* Tile control. Test state, header count, table access, abort, result buffer and the
  result port.

The spine runs north along the tiles:

* Hub, at the south end. Ingress buffer of two beats, descriptor check, pacing,
  error register, configuration decoder, three record queues and the egress.
* Schedule. 24 entries in flops.
* Admission scheduler. It starts the lowest pending entry whose tower is idle and
  whose weight and share keep the running sums within the package and tester
  budgets. It also holds the watchdog and drain timers of every tower.
* Trunk and stations. The four slots and a control lane run north, registered every
  second station. Station t drives its tile's stream port from flops.
* Return chain. Each station merges its tile's records into a chain that runs south
  to the egress, with a skid buffer of two at each station.

Throughput
~~~~~~~~~~

A 512-bit beat holds four 128-bit words. In direct mode a word is one 64-lane shift
cycle, so four towers can shift every clock. In broadcast mode a word is four shift
cycles and each tower takes a word every four clocks, so all eight towers shift every
clock on two of the four slots. The bench measures 4.0 and 8.0 shift cycles a clock
inside the shift phases.

Clocking and reset
------------------

There is one clock, ``clk_core``, at 1.0 GHz in the functional mode ``func`` and at
100 MHz from the tester in the scan shift mode ``shift``, with ``scan_en`` high. There
is no clock-domain crossing.

A linear clock trunk along 800 um would put tower 7 about 400 ps after tower 0 and
break the elevator budgets. The top therefore drives a balanced tree rooted at the
middle of the spine, with equal wire to each station's tap and to the hub. Each
station's flops are balanced to its tile's insertion delay, taken from the tile's
timing model, so every tile, station and hub port register sits near one mean
arrival. Port budgets count from that mean arrival.

Clock gates stand behind the ``clock_gate`` wrapper and map to the kit's ICG cell.
They gate the tables, the deskew and mask lines of an idle tower and the MISRs. Their
test enable is ``scan_en`` and their functional enable includes the reset.

``rst_core_n`` is asynchronous at the block's pin. Two flops behind the
``reset_sync`` wrapper synchronise it in the hub. Each station registers the result
once and drives its tile's ``rst_core_n``, so the stations and tiles leave reset in
known clocks. The hub raises ``ing_tready`` only once all of them are out of reset.

Floorplan
---------

Block
~~~~~

The block is a tall strip. The eight tiles stand in one column on the west at a
100 um pitch, tower 0 at the south, all in R0. The pitch is twice the 50 um bump
pitch, so every tile sees the same bump pattern. The spine is a column east of the
tiles, with the hub as a foot under the column. Ingress, egress, clock, reset, scan
enable and the spine's scan pins sit on the south edge and feed the hub directly. Each
tower's 130 elevator pins sit on the east edge between the south and north edges of
its tile, bit 0 at the south, so an elevator net crosses only the spine. The tower's
16 scan pins sit among them, next to the tile's own scan pins. On the south edge, the
far tiles' scan nets would run 800 um of spine, which the first placement could not
buffer within a registered port's budget.

The spine's width is set by the trunk. Four slots of 136 bits plus a 38-bit control
lane make 582 wires north, and the return chain about 70 south. On M4 to M7 at
their pitches this needs about 20 um of tracks, so a spine of about 35 um leaves room
for the stations' cells and the power straps.

Tile
~~~~

The tile is about 1.5 to 1 with its long edge east. Its height is the 100 um pitch
less a channel of 2 to 12 um, and its width follows from 58% utilisation once
synthesis gives the area. Every pin is on the east edge in the spine's bit order,
bit 0 at the south: the lanes' stream, elevator and result bits are interleaved lane
by lane, so each lane's pins face its band. The logic is placed in lane bands, lane
0 at the south. Each band holds its stream bits, decompressor multiplexer, deskew
lines, elevator registers, mask bits and MISR bits.

Layers: tile signals on M1 to M6, top signals up to M7, and M8 and M9 for power
only.

Power grid
----------

* Bumps sit on a 50 um array with VDD and VSS in a checkerboard, so the pattern
  repeats every 100 um.
* Tile grid: M1 rails, M5 and M6 straps, power pins on M6. M5 straps stop short of
  the east edge, and M6 straps leave tracks between them for the pins.
* Top grid: M7 straps over the tiles that drop onto their M6 pins, and wide
  interleaved VDD and VSS meshes on M8 and M9 with via arrays. Each bump feeds the M9
  straps of its net under a 16 um pad, and those points are the sign-off sources.
* Peak workload: random patterns in direct mode at full rate, all lanes and dies
  active, deskew at full depth, from the bench's workload run. The tile of tower 0 is
  fully active in that run, and its power is counted for every one of the eight
  instances at the top, because the grid must carry all eight tiles at peak at once
  whatever the tables say.
* The IR limit is 3% per rail at 1.25 times peak, which is 2.4% at the measured
  peak. It is shared out as 0.6% for the tile (pins to cells) and 1.8% for the top
  (bumps to tile pins and spine cells), since the drops of the two levels add.

Scan
----

Flops are synthesised as DFFHQNx1 and swapped for the scan flop SDFHx1 by the
project's own script, then stitched by location. Each tile has eight chains of about
650 flops. The spine has twelve of its own, because the first synthesis of the top
gave about 9,800 flops, which eight chains would split into chains of about 1,230.
Twelve keep every chain at about 1,000 flops or fewer, so a load takes about 10 us at
100 MHz. Chains do not cross levels.

Sizes and margins
-----------------

Tile flops per lane. A lane holds its up line and output register (DESKEW_DEPTH),
its down input register, line and response register (DESKEW_DEPTH + 1), its share of
the mask line (2 x DESKEW_DEPTH) and mask registers (2), four MISR bits, and its
tables (16 mapping bits, two 5-bit delays, 2 die bits, a static mask bit), about
4 x DESKEW_DEPTH + 36 flops. At a depth of 16 that is 100 flops a lane and 6,400 in
the lanes.

Tile outline. The tile is 96.12 um tall (356 rows), which leaves a channel of
3.88 um in the 100 um pitch. Its width is set for 58% of the expected final cell area,
the synthesised area plus the scan swap plus 12% for the clock tree, repair, hold
buffers and taps (11.8% measured at global route in run tile-signoff-3). That gives
3,810 um2 of cells in a core of 68.74 by 95.58 um and a die of 68.74 by 96.12 um
(6,607 um2, 1.40 to 1). The height is fixed by the pitch, so the aspect cannot come
nearer to 1.5 to 1 at 58%.

The die-area goal of the tile, 7,000 um2, is 58% of the 3,990 um2 of cells of the
first routed tile (run tile-signoff-2), which is 6,880 um2 of core, plus the two empty
rows of the die's margin. That tile carried 4,397 hold buffers, most of them for a
10 ps margin that its shift paths did not need (record tile_signoff_3 in runs/), so
the tile now sits below the goal.
The first synthesis counted the tile at three depths (record tile_count in runs/):

=====  ======  =====  ========  ===================
depth  cells   flops  um2       tile width, aspect
=====  ======  =====  ========  ===================
8      22,319  5,243  3,060     68 um, 1.42 to 1
16     30,080  7,339  4,099     90 um, 1.06 to 1
24     37,686  9,435  5,138     about 112 um
=====  ======  =====  ========  ===================

Only depth 8 keeps about 1.5 to 1 at 58%, so DESKEW_DEPTH is 8. The tile's cell
estimate moves from 26,000 to about 22,300 at synthesis (14% less), and the block's
from about 224,000 instances to about 239,000 (eight tiles of 22,500 placed and a top
of 60,000 placed), because the top came out far above its estimate.

Top size. The top was estimated at 16,000 to 20,000 cells. Its first synthesis gave
about 48,000 and the restructured hub about 51,100 (record top_place_2 in runs/). The
hub alone is about 26,000 cells: two 544-bit beat registers and their decode, the
512-bit trunk stage, 24 schedule entries with four read ports, the record queues and
the reset gating of the tables. The trunk stages and stations add about 5,000 flops.
No logic was added to reach a size, and none was cut. The top's cell limit is twice
its estimate as corrected at first synthesis, 100,000 cells. The sign-off's size check
counts the top's cells without buffers and ties, 46,919 on the routed top (run
top-back-end-3).

Elevator budget. The block's elevator ports have 400 ps outside. The tile's
elevator registers sit at its pins and may use at most 250 ps inside the tile, which
leaves about 350 ps for the crossing of the spine and the clock skew between the
tile and the mean arrival.

Drain time. From the hub's issue of a test's last word to the last fold in its tile
takes at most 2 + floor(t/2) clocks to the tile, 1 clock to the pipeline, 3 shift
cycles and 3 + RTAP_MAX clocks to the fold, which is below 2 x DESKEW_DEPTH + 8
clocks. DRAIN_CLOCKS is 2 x DESKEW_DEPTH + 16 to leave margin for the record's move.

Elevator hold budget. The down lanes cross the channel from the block's own pins to
the tile. Inside the tile their capture flops are clocked up to 40 ps after the mean
arrival, so with no delay outside the hold buffers at the pin ate the setup slack of
the same paths (15 ps left at global route in the first routed run). The tile's
budget therefore assumes at least 30 ps between the block's pin and the tile's, and
the top provides it. Its hold repair reads the tile's hold arcs, and flat timing
checks the result.

RTL freeze
----------

The RTL is frozen at commit 2989d7d, the hub's last timing round. From here an RTL
change needs a reason from a report, a review finding or a failing test, and is
recorded with it. Line and branch coverage is part of CI from the freeze (99.7% and
99.5% at the top, 99.0% and 99.0% in the tile, ``signoff --only coverage``).
