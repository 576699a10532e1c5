Interface
=========

This note specifies what is seen at the ports of ``tam_top`` and ``tam_tile``, the
formats of every word and record, the tables, the exact latencies, and the outcome
wherever two requests meet on one address or resource. Verification works from this
note and the reference model in ``model/``. Clocks are counted in cycles of
``clk_core``. A signal "in clock c" is its value between rising edges c and c+1, and a
register written "at the end of clock c" shows the new value in clock c+1.

Parameters
----------

=================  ===============================  =====================================
name               value                            use
=================  ===============================  =====================================
``DESKEW_DEPTH``   see the plan (legal 8 to 24)     lane delays 0 to DESKEW_DEPTH-1
``RTAP_MAX``       2*DESKEW_DEPTH-1                 largest round-trip tap
``DRAIN_CLOCKS``   2*DESKEW_DEPTH+16                drain time after a test's last word
``SCHED_ENTRIES``  24                               schedule entries
=================  ===============================  =====================================

Block ports (``tam_top``)
-------------------------

=================  ====  =====  ===============================================================
port               dir   width  function
=================  ====  =====  ===============================================================
clk_core           in    1      the only clock; 1.0 GHz in ``func``, 100 MHz in ``shift``
rst_core_n         in    1      asynchronous, active low; synchronised in the hub
ing_tdata          in    512    four 128-bit slots, slot n in bits 128n+127:128n
ing_tuser          in    32     slot n's descriptor in bits 8n+7:8n
ing_tvalid         in    1      AXI4-Stream valid
ing_tready         out   1      AXI4-Stream ready, from a flop
egr_tdata          out   64     record words
egr_tvalid         out   1      AXI4-Stream valid
egr_tlast          out   1      high on the last word of each record
egr_tready         in    1      enables the egress output register
elv_up             out   512    tower t's up lanes in bits 64t+63:64t
elv_dn             in    512    tower t's down lanes in bits 64t+63:64t
elv_strobe         out   8      one per tower
elv_capture        out   8      one per tower
scan_en            in    1      scan shift enable and clock-gate test enable
scan_in            in    76     chains 8t to 8t+7 in tile t, chains 64 to 75 in the spine
scan_out           out   76     as scan_in
=================  ====  =====  ===============================================================

Every output is driven by a flop. No input reaches an output without a flop between.
The ingress carries no ``tlast``, because every word is framed by its own descriptor.
In the RTL the scan outputs are tied low and ``scan_in`` is unread. The flow stitches
the chains.

Tile ports (``tam_tile``)
-------------------------

=================  ====  =====  ===============================================================
port               dir   width  function
=================  ====  =====  ===============================================================
clk_core           in    1      clock
rst_core_n         in    1      synchronous reset from the station flop, active low
str_data           in    128    stream word
str_user           in    8      the word's descriptor
str_valid          in    1      word present
str_ready          out   1      low in reset and while the delay lines flush
res_data           out   64     record word
res_valid          out   1      record word present
res_last           out   1      last word of a record
res_ready          in    1      the station takes the word
elv_up             out   64     up lanes
elv_dn             in    64     down lanes
elv_strobe         out   1      shift strobe
elv_capture        out   1      capture
scan_en            in    1      scan shift enable
scan_in            in    8      eight chains
scan_out           out   8      eight chains
=================  ====  =====  ===============================================================

Every tile input is registered next to its pin, and every output comes from a flop.
A word is taken in every clock in which ``str_valid`` and ``str_ready`` are high. The
station never drives ``str_valid`` while ``str_ready`` is low. ``str_ready`` rises
DESKEW_DEPTH+1 clocks after the tile's reset ends, once the unreset delay lines have
been flushed. ``res_ready`` is registered at its pin too, so a result word stays on
``res_data`` until the clock after it was taken and the port moves at most one word
every two clocks.

Slot descriptor
---------------

Each slot, on the ingress and on a tile's ``str_`` port, has an 8-bit descriptor.

=========  =============================================================================
bits       meaning
=========  =============================================================================
1:0        kind: 0 idle, 1 pattern header, 2 pattern data, 3 configuration
4:2        tower (ignored by the tile)
5          header: capture. Data: last. Configuration: 0
7:6        header: mapping select. Data and configuration: 0
=========  =============================================================================

A nonzero bit that the table calls 0 makes the slot reserved. A reserved slot is
discarded and reported (error code 3).

Data words
----------

Direct mode. One data word is one shift cycle. Lane l takes stimulus bit 2l and mask
bit 2l+1 of ``str_data``.

Broadcast mode. One data word is four shift cycles k = 0 to 3. In shift cycle k,
channel j (0 to 15) has stimulus bit 32k+2j and mask bit 32k+2j+1. Lane l takes the
channel that the current mapping gives it, for its stimulus and for its mask alike.

A mask bit of 1 means that the response of that lane in that shift cycle is not
folded into its MISR.

Configuration words
-------------------

A configuration slot carries one command. Each command is a single word.

=========  =============================================================================
bits       field
=========  =============================================================================
127:124    op: 0 write, 1 read, 2 abort, 3 start (hub only), others reserved
123:120    target: 0 spine, 1 the tile of the descriptor's tower, others reserved
111:96     address
63:0       write data
=========  =============================================================================

All other bits are ignored. Abort takes the entry number as its address and the
spine as target. An abort whose address is not an entry (0x18 and up) is reserved
(code 3). A start word, or an abort aimed at a tile, coming in on the ingress
is reserved. Start and abort words are only made by the hub, for the tiles (see
control words). A reserved op or target, or an address outside the maps below, is
discarded and reported (error code 3).

Control words to a tile
~~~~~~~~~~~~~~~~~~~~~~~

The hub sends these on the tower's ``str_`` port with kind 3 and target 1.

=======  =======================================================================
op       fields in ``str_data``
=======  =======================================================================
3 start  4:0 entry, 7:5 tower, 11:8 die set, 12 mode (1 broadcast), 31:16 pattern count
2 abort  0 cause watchdog, 1 cause command
=======  =======================================================================

Spine address map
-----------------

=============  ====  ===========================================================
address        r/w   content
=============  ====  ===========================================================
0x00 to 0x17   r/w   schedule entry 0 to 23 (format below)
0x20           r/w   power budget, bits 11:0, reset 0xFFF
0x21           r/w   share budget, bits 4:0, reset 16
0x22           r/w   watchdog limit, bits 15:0, reset 0 (0 disables the watchdog)
0x23           r/w   error register: sticky bits 15:0, discarded-word count 47:32,
                     wrapping from 0xFFFF to 0. A write of 1 to a sticky bit
                     clears it; a write with bit 63 set clears the count.
0x24           r     running sums: power 11:0, share 20:16
0x25           r     cycle counter, bits 31:0
0x26           r     tower state: bit t running, bit 8+t draining
=============  ====  ===========================================================

A write to 0x24 to 0x26 is discarded and reported (code 3).

Schedule entry word:

=========  ====  ================================================================
bits       r/w   field
=========  ====  ================================================================
63:61      r     state: 0 empty, 1 pending, 2 running, 3 done, 4 failed
60         w     1 makes the entry pending, 0 makes it empty (reads as 0)
58:56      r/w   tower
55:52      r/w   die set, bit d for die d
51         r/w   mode: 0 direct, 1 broadcast
47:40      r/w   power weight
38:36      r/w   stream share, in quarter slots a clock (direct uses 4, broadcast 1)
15:0       r/w   pattern count
=========  ====  ================================================================

Bits that the entry word or a register does not name are ignored on a write and read
as 0, and the state field is ignored on a write.

An entry is written only while it is empty, done or failed. A write to a pending or
running entry is discarded and reported (error code 5). A reset makes every entry
empty with all fields 0.

Tile address map
----------------

Reads return exactly what was written, in the same layout.

=============  ================================================================
address        content
=============  ================================================================
0x00 to 0x0F   mapping m = address/4, lanes 16g to 16g+15 for g = address%4:
               lane 16g+i takes channel bits 4i+3:4i
0x10 to 0x17   up delay: lane 8n+i, n = address-0x10, bits 8i+4:8i
0x18 to 0x1F   down delay: lane 8n+i, n = address-0x18, bits 8i+4:8i
0x20 to 0x21   die of each lane: lane 32n+i, n = address-0x20, bits 2i+1:2i
0x22           static mask, bit l for lane l
0x23           strobe delay 4:0, round-trip tap 13:8
=============  ================================================================

Bits outside the fields read as 0. A delay of DESKEW_DEPTH or more acts as
DESKEW_DEPTH-1, and a round-trip tap above RTAP_MAX acts as RTAP_MAX. Reset clears
every table, so mapping 0 sends channel 0 to every lane until it is written.

Records
-------

Everything returns on the egress as records of 64-bit words, ``egr_tlast`` on the
last word. The first word is the record header.

=========  =============================================================================
bits       header field, every record
=========  =============================================================================
63:60      kind: 1 start, 2 done, 3 error, 4 read-back
59:57      tower (0 where none)
56:52      entry (31 where none)
=========  =============================================================================

======================  ========  ===============================================================
record                  words     rest of the header, then the words that follow
======================  ========  ===============================================================
start                   1         51:48 die set, 47 mode, 31:0 timestamp of the admission clock
done                    5         51:48 die set, 47 mode, 46 aborted by command,
                                  45 watchdog, 44 header count mismatch,
                                  43:28 headers received, low 16 bits of a count
                                  that stops at 0x1FFFF; then the MISRs of dies
                                  0, 1, 2, 3
error                   1         51:48 code, 47:46 slot (0 where none), 31:0 timestamp
read-back               2         51 target (0 spine, 1 tile), 15:0 address; then the data
======================  ========  ===============================================================

Error codes and sticky bits (bit n of the error register for code n):

====  ===========================================================================
code  cause
====  ===========================================================================
1     header or data word for a tower with no running test
2     a second (or later) slot for one tower in one beat
3     reserved kind, op, target, address or descriptor bit
4     configuration word for a tile whose tower is running, draining or starting
5     schedule write to a pending or running entry, or abort of an entry not running
6     entry that can never fit its budgets, marked failed
7     watchdog expiry, the entry marked failed
8     error record lost because the error queue was full (sticky bit only)
9     start record lost because the start queue was full (sticky bit only)
====  ===========================================================================

An error record carries the slot's tower for codes 1, 2 and 4, tower 0 for code 3,
and entry 31 for codes 1 to 4. For codes 5 to 7 it carries the entry and its tower.
A slot that meets several causes is reported once, by the first of: reserved (3),
second slot (2), no running test (1), busy tower (4). A discarded slot never waits
for pacing.

Each discarded word adds one to the discarded-word count (codes 1 to 4). Codes 1 to 7
each make one error record, in the clock of the event, several in slot order when a
beat has several. The hub keeps three record queues: errors (four records), starts
(eight) and spine read-backs (four). After the queues, the egress holds up to three
more record words (a buffer of two and its output register). An error that finds its
queue full sets bit 8 and makes no record. A start always happens, and a start record
that finds its queue full is lost and sets bit 9.

The tile writes 0 into the tower field of its headers, and its station puts in the
tower number. A tile read-back has entry 31. A spine read-back has tower 0 and
entry 31.

Records from one tower keep their order, and so do the hub's own records (start,
error, spine read-back). Hub records made in one clock are queued in this order:
the slots' error records and spine read-backs in slot order, the start record, the
never-fit record, then the watchdog records in tower order. A spine read returns the
value at the start of its issue clock, before any write in the same beat. Records from different sources may interleave in any order,
but never word by word: a record is sent whole.

Timestamps count clocks from T0, the first clock after reset in which ``ing_tready``
is high, which reads as 0. The cycle counter at 0x25 is the same counter.

Ingress
-------

A beat is taken in every clock in which ``ing_tvalid`` and ``ing_tready`` are high.
The hub holds taken beats in an ingress buffer of two. ``ing_tready`` is high in clock
c exactly when the buffer held at most one beat at the start of clock c, after T0. It
is low during reset and until every station and tile has left reset.

The beat at the head of the buffer is examined in every clock, starting in the clock
after it was taken. It issues in the first clock in which none of its slots must
wait. A slot waits for:

* pacing: a header or data word for a running tower, until that tower's pacing allows
  it;
* room: a read, until its answer has room (a spine read needs a free place in the
  hub's read-back queue, a tile read needs that tower to have no read outstanding;
  a tile read is outstanding until its record reaches the hub). A read with a
  reserved target, address or descriptor bit needs no room. Any other read waits for
  room even if it is then discarded (codes 2 and 4).

When the beat issues, every slot takes effect in that clock (the issue clock i), in
slot order:

* A header or data word for a running tower goes to that tower. Its tile sees it on
  ``str_`` in clock i + 2 + floor(t/2).
* A header or data word for a tower that is not running is discarded (code 1). A
  tower whose start is decided in clock i is not yet running in clock i.
* A second slot for a tower already addressed by an earlier slot of the beat is
  discarded (code 2), whatever its kind. Idle slots, reserved slots and spine
  configuration words address no tower.
* A configuration word for the spine acts in clock i (write or abort) or answers
  into the record queue (read). Writes of one entry in one beat are each judged on
  S(i), and the last one stands.
* A configuration word for a tile goes to that tower like a stream word, if the
  tower is neither running nor draining and its start is not decided in clock i.
  Otherwise it is discarded (code 4).

Pacing. In direct mode a tower takes one word a clock. In broadcast mode a header or
data word issues no earlier than four clocks after that tower's previous data word.
A test's first word waits for nothing.

Without waits, a beat taken in clock a issues in clock a+1, and its words reach the
tile ports in clock a + 3 + floor(t/2).

Admission
---------

The schedule's state at the start of clock c is S(c). A start in clock c is decided
from S(c-1), and no start is decided in the clock after a start. In clock c the
scheduler starts the lowest entry e that in S(c-1):

* is pending;
* has an idle tower (below) and no lower pending entry for the same tower;
* keeps the running power sum plus its weight within the power budget, and the
  running share sum plus its share within the share budget;
* has no lower pending entry that is blocking.

Starting e in clock c makes it running and its tower running, adds its weight and
share to the sums, sends the start control word on the tower's ``str_`` port (seen
by the tile in clock c + 2 + floor(t/2)), queues a start record with timestamp c,
and clears the tower's watchdog count, all in S(c+1). Each lower pending entry is
then passed over once. An entry passed over eight times is blocking until it starts.
A write of budgets therefore governs starts from the second clock after it. A write of
an entry clears its pass-over count.

In every clock the lowest pending entry whose weight exceeds the power budget, or
whose share exceeds the share budget, in S(c-1) is marked failed in clock c and
reported (code 6). An entry is marked and reported once. The entry marked in clock c
is left out in clock c+1, so the next entry that can never fit is marked then. The
never-fit check of clock c also leaves out the entry whose start was decided in clock
c-1. The entry marked in clock c-1 does not start in clock c, though it still counts
in that choice as a lower pending entry of its tower, and as a blocking one if it is
blocking. A code 6 is therefore final.

A tower's test ends in the issue clock i of its word with the last flag, or in the
clock of an abort. Its share is released and the entry becomes done (failed for an
abort) in S(i+1). The tower is draining from then until S(i+1+DRAIN_CLOCKS), when its
weight is released. A tower is idle when it is neither running nor draining and at
most one of its done records has not yet left its tile, counting the one just ended.
A done record counts as out of its tile in S(L+9), where L is the clock in which the
station takes its last word at the tile's ``res_`` port. While every record leaves its
tile before the same tower's next test ends, starts depend on the stream alone.

Abort and watchdog
~~~~~~~~~~~~~~~~~~

An abort command for a running entry ends its test in the issue clock. Its abort
word reaches the tile in that clock plus 2 + floor(t/2), or one clock later when the
same beat also carries a word for that tower (the word goes first). An abort that
finds the entry not running in S(i), or that meets the same test's last word in the
same clock, is discarded (code 5). A last word that is discarded as a second slot of
the beat (code 2) does not count here, and the abort ends the test.

For each running tower the hub counts clocks since its start or its last issued word.
With a limit L > 0, a test started in clock c, or fed its last word so far in clock c,
with no word issued in clocks c+1 to c+L expires in clock c+L: its test ends as for an abort, the entry is failed,
and the hub reports code 7. The abort word reaches the tile in that clock plus
2 + floor(t/2), with cause watchdog (and command, if an abort command met it in the
same clock, which then reports no code 5). A nonzero limit written below a running
tower's count expires its test in the clock after the write issues, unless a word for
that tower issues in that clock.

Tile
----

The tile follows its stream. It has one test state, loaded by the start control word,
and one in-order shift pipeline. A word taken in clock c enters the pipeline as
follows.

* Data, direct mode: one shift cycle in pipeline clock p = c+1.
* Data, broadcast mode: shift cycles k = 0 to 3 in pipeline clocks p = c+1+k.
* Header: one slot without a shift in pipeline clock c+1. The selected mapping is
  copied into the current mapping at the end of that clock, and a capture flag makes a
  capture. A later write to that mapping does not change the current mapping.
* Abort: one slot without a shift in pipeline clock c+1. It cancels any shift cycles
  of an earlier broadcast word that have not yet entered the pipeline, and ends the
  test.
* Data with the last flag: its shift cycles, then the test ends.

Headers and data words between tests shift nothing and are not counted. They, and a
start, leave the current mapping as it is. Strobe delays above DESKEW_DEPTH-1 act as
DESKEW_DEPTH-1, like the lane delays.

Elevator timing. The stimulus of a shift cycle in pipeline clock p is on ``elv_up[l]``
in clock p + 1 + U(l), where U(l) is lane l's up delay. A lane is 0 in every clock in
which no shift cycle of a running test reaches it, and for lanes whose die is not in
the test's die set. ``elv_strobe`` is high in clock p + 1 + S for each shift cycle,
and ``elv_capture`` is high in clock p + 1 + S for each header with its capture flag,
where S is the strobe delay. From the tile's port, shift cycle k of a word taken in
clock c leaves in clock c + 2 + k + U(l), which is within 5 clocks plus the deskew.
After reset, ``elv_up``, ``elv_strobe`` and ``elv_capture`` are 0 until a test
shifts.

Response timing. The bit on ``elv_dn[l]`` in clock s is folded into its die's MISR at
the end of clock s + 2 + D(l), where D(l) is the lane's down delay, so it reaches the
MISR within 4 clocks plus the deskew. This holds for a round-trip tap R of at least
D(l), which every tap that meets the lane's own response satisfies. The down lines
are clocked only while a test runs or drains, so with R below D(l) the first folds of
a test can take samples left in the line by the test before. The shift cycle of pipeline clock p has its
mask applied at the fold at the end of clock p + 3 + R, where R is the round-trip tap.
For a stack whose lane l returns the bit RT(l) clocks after it left ``elv_up``, the
tap that meets each shift cycle's own response is R = U(l) + RT(l) + D(l), the same
for every lane.

Masking and MISRs. At each fold, lane l's response enters unless the shift cycle's
mask bit, the lane's static mask bit, or "the lane's die is not in the die set" is
1. A fold happens only for a shift cycle of a running test. The MISR of die d takes
the masked bits of the lanes assigned to d, each at its own bit position:
``misr = {misr[62:0], 1'b0} ^ (misr[63] ? 64'h1B : 0) ^ in``, the polynomial
x^64 + x^4 + x^3 + x + 1. The MISRs are 0 after reset and after their values move
to the result buffer.

Test end. The last word's final shift cycle, or the abort's slot, ends the test at
the fold of pipeline clock p + 3 + R. In the next clock the four signatures move to
the result buffer if it is free, else they wait in the MISRs until it is. The done
record's header count mismatch is set when the headers received differ from the
pattern count plus one (the closing header), judged on a count that does not wrap.

Result port. The done record and a read-back leave on ``res_``. When the port is
free, the tile begins the next record at once, a waiting read-back first, and sends it
whole, whether or not ``res_ready`` is high. A tile read is answered in the clock after
it enters the pipeline.

Reset
-----

There is one clock domain and one reset. ``rst_core_n`` clears the hub's reset
synchroniser at once, so the block is in reset from the first clock edge at which the
pin is low, and it leaves reset on the second clock edge after the pin rises. The
reset resets every control flop, valid bit and table, both levels. The schedule empties, budgets and limit return
to their reset values, records in flight are lost, and the tiles clear their tables
and MISRs. Data pipeline flops are not reset, because a reset valid bit qualifies
every use of them. When ``rst_core_n`` is first sampled high at the end of clock r, ``ing_tready`` is
first high in clock r + DESKEW_DEPTH + 14 (T0), once every station and tile has left
reset and the tiles' delay lines have been flushed, and a beat is taken in that first
clock.

If E is the first clock edge at which the pin is low, ``ing_tready`` and
``egr_tvalid`` are low from clock E. ``elv_up`` can still move in clocks E to E+2 and
is 0 from clock E+3, and ``elv_strobe`` and ``elv_capture`` can still move in clocks E
and E+1 and are 0 from clock E+2.
