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
* Schedule. 24 entries in flops. Each entry holds its own share of the four slots'
  read ports and of the admission scheduler's start port. The entries form eight
  chains of three, each entry ORs its word into the chain when its select is high, and
  the eight chain ends are ORed, so no port is a multiplexer over all 24 entries.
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
tiles, with the hub as a foot under the column. Each tower's 130 elevator pins sit on
the east edge between the south and north edges of its tile, bit 0 at the south, so an
elevator net crosses only the spine. The tower's 16 scan pins sit among them, next to
the tile's own scan pins. On the south edge, the far tiles' scan nets would run 800 um
of spine, which the first placement could not buffer within a registered port's
budget.

Ingress, egress, clock, reset, scan enable and the spine's scan pins are spread over
the whole south edge and feed the hub directly. The four ingress slots come first from
the west, each slot's 128 data bits followed by its 8 descriptor bits, so slot 0 bit 0
is the westmost pin and each descriptor sits next to the command field that is decoded
with it. Egress, clock, reset and scan follow at the east end, under the spine, where
the return chain arrives and the clock trunk rises.

The spine's width is set by the trunk. Four slots of 136 bits plus a 38-bit control
lane make 582 wires north, and the return chain about 70 south. On M4 to M7 at
their pitches this needs about 20 um of tracks, so a spine of about 35 um leaves room
for the stations' cells and the power straps.

Outline
~~~~~~~

The outline goal is a die of at most 105,000 um2. The die is the tile, the 5 um
channel to the spine's rows, the 35 um spine and a margin of 1.08 um at each edge wide,
and eight tile pitches, the hub's foot and the two margins tall::

    105,000 um2 = (tile + 5 + 35 + 2 x 1.08 um) x (800 um + foot + 2 x 1.08 um)

The first foot was sized for the widest tile that we expected (72.8 um), which gave a die
114.97 um wide, 913.3 um of height and 408 rows (110.16 um) of foot. The tile was signed
off at 68.742 um, so the floorplan now reads the tile's width from its LEF and the goal
from the block's limits, and gives the foot every whole row that keeps the die 110 um2
under the goal, for the rounding of the core to rows and sites. It stops if that foot is
under 110.16 um.

=============  ===========  ===================  =============
tile width     foot         die                  die area
=============  ===========  ===================  =============
68.742 um      531 rows,    110.916 x 945.540    104,876 um2
               143.37 um
72.80 um       408 rows,    114.97 x 912.33      104,890 um2
               110.16 um
=============  ===========  ===================  =============

Hub foot
~~~~~~~~

The first foot was 79.92 um tall and was placed at a density of 0.60. With the clock
tree, repair and about 2,600 hold buffers it was 69% full. Its global route used 83% of
M2 and 74% of M3 over the foot, and 95 to 98% around the configuration decoder, while
the spine column stayed at 42 to 48%. The trial route left 139,208 violations after
its first pass, and 40,700 of the 49,049 listed markers after the second lay in the
foot (run top-back-end-3).

The hub's 4,757 um2 of cells, scan flops counted, fill 30.5% of the foot of 143.37 um at
placement. The placement density is 0.45. The foot is fenced for global placement in
three parts:

* A band of 74 rows (19.98 um) along the south edge holds the ingress buffer's two beat
  entries and the slot decoders, each bit above its pin. It is 34% full at placement. A
  band of 58 rows was tried on the expectation that the early clock of the beat registers
  would remove the ingress inputs' hold buffers. They stayed, and the hub's second timing
  round then placed at -47.8 ps against +1.8 ps with 74 rows (run hub-timing-2).
* Above the band and under the tile column sit the schedule, the admission scheduler,
  the configuration decoder and the error register (the control part).
* Beside them and under the spine sit the trunk's stage 0, pacing, record queues and
  egress, where the trunk leaves and the return chain arrives (the datapath part).

The datapath part keeps the fill of 40% that it had when both upper parts were filled
alike, and the control part takes the rest of the width, so it is placed at 25% in the
foot of 143.37 um (37% in the foot of 110.16 um). The beat's
bits run east in the band and north through the datapath part, and no longer through the
control units. On global route without the split (the hub fenced in one piece above the
band) the foot's M2 use was 74% instead of 70%, and setup after repair -114.0 ps instead
of -89.9 ps.

The remaining hot spot is the control units themselves. On a global route of the placed
top (current RTL, no clock tree), the gcells of the foot at 90% or more of M2 and M3 lie
between 10 and 60 um from the west edge and 30 and 110 um up. Their cells belong to the
admission scheduler (348 um2), the schedule (326 um2), the configuration decoder (322 um2)
and the placer's repair buffers (203 um2). Of the M2 and M3 wire over them, each unit's own
nets carry 26%, and the schedule's entries to their two readers (directly and through the
repair buffers of their fanout) another 33%. The ingress beat and the trunk's stage 0
carry under 5%, so this is not a bus crossing. The control part carries 61% of M2 to M7
at 47% of cells after repair, the datapath part 45% at 43%.

No placement of these units removed the hot spot (global route of the placed top, bins of
2.28 um over the foot, M2 and M3 together):

========================================  ==========  ==========  ==========
placement                                 bins >=80%  bins >=90%  bins >=95%
========================================  ==========  ==========  ==========
both upper parts filled alike             792         388         134
control units stacked in three fences     755         316         81
datapath at 40%, band of 58 rows          854         397         107
the same, routability-driven placement    793         382         91
========================================  ==========  ==========  ==========

Stacked fences (configuration decoder at the band, schedule above it, admission scheduler
on top) moved the hot spot onto the two boundaries, where the entries meet their readers.
Moving the units into the spine column beside tile 0 does not help either: the units and
station 0 would fill 67% of it, the trunk already uses about half of its vertical tracks,
and the 900 or so entry wires would cross into the foot there. Padding the configuration
decoder's cells had no effect, since global placement takes no padding of single
instances. The rest needs less wire in the schedule's read and write ports, or more area
for them than the outline leaves.

Global route and one pass of the detailed router, from the same netlist and the same
clock tree and route scripts (``build/fp_b`` and ``build/fp_c``):

===========================  ======================  ===============
item                         first foot              new foot
===========================  ======================  ===============
M2, M3 use in the foot       83%, 74%                71%, 68%
M4, M5 use in the foot       60%, 44%                40%, 43%
M6, M7 use in the foot       41%, 41%                28%, 39%
foot gcells at 80% on M2     70%                     44%
violations after one pass    139,208                 78,459
markers listed, one pass     \-                      47,259
markers in the foot          40,700 (two passes)     33,179
markers in the spine         6,060 (two passes)      13,547
===========================  ======================  ===============

Most of the new foot's markers lie in the control part, between 20 and 50 um from the
west edge and 40 and 100 um up, where global routing used 93 to 96% of M2 and M3. The
band and the datapath part have a few hundred markers in each 10 um square. The spine is
placed as before, and its figure is after one pass against two.

The foot of 143.37 um gave the control part a third more area, but the hot spot kept its
size, because the placer keeps the control units at the target density and leaves the
added rows empty (run top-foot-1). Spreading them over the whole control part (density
0.35) moved little, since their wires grew with the spread, and it cost 66 ps of placed
setup on the schedule's entries into the admission scheduler. Bins of 2.28 um over the
foot, M2 and M3 together, at global route after the clock tree and before repair:

==========================================  ==========  ==========  ==========
foot and placement                          bins >=80%  bins >=90%  bins >=95%
==========================================  ==========  ==========  ==========
143.37 um, density 0.45                     957         411         134
143.37 um, density 0.35                     948         367         83
==========================================  ==========  ==========  ==========

The first pass of the detailed router on the foot of 143.37 um left 137,055 violations,
against 114,830 on the foot of 110.16 um (run top-back-end-4). The area that the outline
leaves does not route these units. Their wire has to come down in the RTL: the schedule's
24 entries each fed four read-back multiplexers and the admission scheduler, about 4,500
AND terms fed by the 50 output wires of each entry.

Schedule entries
~~~~~~~~~~~~~~~~

The schedule now answers its five read ports (the four slots' reads and the start
fields of the admission scheduler's choice) through the entries themselves. Each
``schedule_entry`` ANDs its 38-bit read word and busy flag with each slot's select and
ORs the result into the word that it passes to the next entry. Three entries make a
chain, and the eight chain ends meet in one OR. The start port does the same with the
35 start fields and the admission scheduler's registered choice, which is one-hot. The
function is unchanged, since each port's select is one-hot or zero. The configuration
decoder keeps only the register words, and takes the busy flag and tower of a refused
write from the same answer. Each entry still gives its own busy flag to the write
enable, and its pending and blocking flags, tower, weight and share to the admission
scheduler's eligibility.

A slot's select comes from the head multiplexer, whose select (the head pointer) drives
the whole head beat, so it arrives late. With chains of six the read answer was the
worst path of the placed top (+1.8 ps at SS, run top-back-end-7), so the chains were
cut to three.

The entries are placed as an array of four columns and six rows, a third of the way
up the control part. Each column holds two chains, which run from its ends towards its
middle, so a chain link joins neighbours and the eight chain ends meet in the middle
rows. Each entry has its own fence for global placement. The synthesis keeps the
hierarchy until every module is mapped, so each entry's gates carry its instance name,
and the fences find them by it. The fences admit other cells, so the admission
scheduler and the configuration decoder are placed among and around the entries.

The chains took 14% of the top's wire away and halved the foot's hot bins, but at
half fill (places of 17.6 x 6.75 um) the array held about 8,400 cells in 2,850 um2, and
the router's first pass left 128,141 violations, most of them in the array (run
top-back-end-8). The array's cells now fill a quarter of it. Its places are 18.8 x
12.4 um, as wide as a quarter of the control part allows, and the array covers
75 x 75 um. The array does not stand on the ingress band, because the band's wires
north then cross it (run top-back-end-11). Global route after repair, bins of 2.28 um
over the foot, M2 and M3 together:

==========================================  ==========  ==========  ==========
schedule and placement                      bins >=80%  bins >=90%  bins >=95%
==========================================  ==========  ==========  ==========
read multiplexers (top-back-end-6)          918         376         87
chains, array at half fill (-8)             477         226         46
chains, array at a quarter (-13)            434         102         5
==========================================  ==========  ==========  ==========

Scan enable
~~~~~~~~~~~

The scan enable reaches every scan flop, clock gate and tile, about 10,300 pins. It is
held by case analysis in both modes, so repair leaves it alone, and the place stage
builds its tree on the legal placement:

* Leaf buffers (BUFx12f) drive at most 32 pins within 40 um of width plus height.
* Above the leaves, a buffer drives at most four buffers within 40 um, or two where
  they lie further apart.
* The foot has one tree and the spine one for each tile pitch. Their roots hang on a
  chain of BUFx12f every 50 um from the pin up the spine.

The tree has about 620 buffers. Its worst slew at SS is 61 ps at placement, 110 ps at
global route and 115 ps once routed and extracted (one pass of the router), against
the limit of 150 ps. The worst leaf drives a tile's scan_en pin (8.4 fF) beside its 31
flops. The first tree, a fixed grid of leaves, reached 332 ps on the routed top.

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
