Verification
============

The block is verified by one self-checking top-level testbench (``tb/``) that drives
``tam_top`` at its ports, against cases written by the reference model
(``model/``). The model follows the Interface note clock by clock. It predicts the
elevator traffic of every tower, the MISR signatures, the start cycles and the error
records, and writes each case into ``tests/cases/NAME/``. The tile's own sign-off
configuration uses the same bench, with the tile of tower 0 as its instance.

Stack model
-----------

The bench stands in for the four stacked dies of every tower with one rule, which the
model follows too. Lane l of tower t returns the bit that left ``elv_up`` RT(t, l)
clocks earlier, inverted on odd lanes:
``elv_dn[64t+l](s) = elv_up[64t+l](s - RT(t,l)) ^ (l & 1)``. Lanes named as
unknown in the case return a random bit in every clock instead, so their responses
must be masked (static mask, mask bits, or a die outside the die set). Before any
value has left, the returned bit is the rule applied to 0.

Case files
----------

Every case is a folder of hex files for ``$readmemh``, one word a line.

``meta.hex``, 32-bit words in this order:

====  =========================================================================
word  content
====  =========================================================================
0     number of ingress beats
1     number of expected record words
2     number of elevator events
3     clocks to run after the last beat is taken, before the final checks
4     flags: bit 0 timing exact (timestamps and elevator events compared),
      bit 1 random ``egr_tready``, bit 2 egress held off, bit 3 has a reset
5     clock (from T0) at which ``egr_tready`` is held low, when bit 2 is set
6     number of clocks that it is held low
7     clock (from T0) at which ``rst_core_n`` is asserted, when bit 3 is set
8     number of clocks that ``rst_core_n`` is held low
9     index of the first beat sent after that reset (beats from this one count
      from the new T0)
10    expected error register (sticky bits 15:0) at the end
11    expected discarded-word count at the end
12    towers whose shift rate is measured (bit t)
13    0 for direct_shifts_per_clock, 1 for broadcast_shifts_per_clock, 2 for none
14    DESKEW_DEPTH of the design that the case was written for
====  =========================================================================

Clocks in the case files count from T0, and from the new T0 after a reset.

``ingress.hex``: one 576-bit word a beat, ``{not_before[31:0], tuser[31:0],
tdata[511:0]}``. The bench presents beat n with ``ing_tvalid`` from clock
``not_before`` (counted from T0, or from the new T0 after a reset) or as soon as
beat n-1 has been taken, whichever is later, and holds it until it is taken.

``records.hex``: one 144-bit word a record word, ``{source[7:0], last[7:0],
compare_mask[63:0], data[63:0]}``. Source 0 is the hub (start, error and spine
read-back records), source 0x10+t is tower t (done and tile read-back records).
The bench sorts the egress words by source, from the kind and tower in each record
header, and compares each source's words in order under the mask. ``last`` is 1 on
the word that must carry ``egr_tlast``.

``elevator.hex``: one 128-bit word an event, ``{clock[31:0], tower[7:0],
capture_strobe[7:0] (bit 1 capture, bit 0 strobe), pad[15:0], up[63:0]}``, sorted
by clock and then tower. An event lists a tower in a clock in which its
``elv_up``, ``elv_strobe`` or ``elv_capture`` is not zero. With timing exact, every
other tower and clock must be all zero. Without it, each tower's events are compared
in order and their clocks are not.

``stack.hex``: 8 x 64 words of 8 bits, word 64t+l being RT(t, l) in bits 5:0 and
bit 7 set for an unknown lane.

Runs
----

=====================  ============================================================
plusargs               what the run does
=====================  ============================================================
+test=workload         sustained direct workload: random patterns, four towers at
                       full rate, all lanes and dies active, deskew at full depth.
                       Prints ``FIGURE direct_shifts_per_clock``. Gives the activity
                       for power
+test=broadcast        eight broadcast towers with a mapping change on every
                       pattern. Prints ``FIGURE broadcast_shifts_per_clock``
+test=reset            reset in mid-traffic, with a beat taken in the first clock
                       after it ends, and every entry, budget and sum read back
                       from that clock before any write
+test=errors           words for an idle tower, two slots for one tower, configuration
                       to a running tower, an entry that can never fit, a short
                       pattern count, a stream that stops mid-test (watchdog), an
                       abort in slot 0, a watchdog limit written below a running
                       tower's quiet count, four expiries each in the issue
                       clock of a beat with two discarded headers, error and
                       start records lost while the egress is held, each read
                       back from 0x23 in the next clock, and 65,536 and 65,537
                       headers under pattern counts of 0xFFFF and 0
+test=egress           egress held off and random ``egr_tready`` while tests end,
                       with reads of spine and tile tables, and six tile reads
                       queued on one tower behind its held done record
+test=budgets          budgets at their edges and rewritten while tests run, and a
                       budget write and read in one beat held by broadcast pacing
+test=latency          maximum and mixed lane delays, with exact latency assertions
                       for every shift cycle
+test=deskew           every lane of every tower through each up and down delay
                       setting, tables used from reset before any header, read-back
                       of every tile table, all 24 entries, unspaced broadcast words
                       held by pacing
+test=drain            round-trip tap 0 under down delays of DESKEW_DEPTH-1 on
                       every tower, with stack echoes that outlast each first
                       test's drain, so that the first folds of each second test
                       read what the down lines held since that drain
+test=limits           watchdog expiries on every tower at limits from 1 to 255, a
                       long pause with the watchdog off, shares of 5 to 7 started
                       with the share sum exactly at the budget (up to 31) and
                       refused above it (code 6), and the running sums read in
                       each of the four clocks after a start
+test=slots            every schedule entry written and read from each of the
                       four slots behind writes that the read must not see,
                       pending writes, reads and aborts of running entries from
                       each slot, aborts of idle entries of odd towers from
                       every slot (code 5 with the entry's tower), and
                       broadcast words of every tower held by pacing in slot 3
                       behind direct words in slots 0 to 2, entries written
                       from two or four slots of one beat, and discarded words
                       for a paced broadcast tower that must not wait
+test=admission        budgets written below the running power and share sums,
                       with entries that fit only a wrapped room, reads of the
                       running sums and tower state around every kind of
                       release, starts in the clock after an abort or an expiry,
                       entries held behind a lower pending entry of their tower,
                       entries marked never-fit in the clock before a budget
                       raise, which must not start, and an entry started in the
                       clock before a budget cut, which must not be marked
=====================  ============================================================

In the limits run, towers 0 to 2 hold their weights on stopped streams while the entry of
tower 3 starts, and one read of the running sums issues in each of the four clocks after the
start, so the first clock whose sum includes the new weight is read. In the slots run, the
slots ahead of slot 3 carry only direct words or idle slots while a broadcast tower is paced,
so each held beat waits for slot 3 alone. The model compares the tower field of code 5
records, which carry the entry's stored tower; it had left that field uncompared before.

The slots run ends with five beats that each write one schedule entry from more than one
slot (slots 0 and 3, 1 and 2, 2 and 3, 0 and 1, and all four). The Interface note (Ingress)
has the slots of a beat take effect in slot order, so the entry must hold the last slot's
word. The earlier slots carry the complement of that word in every field and the opposite
pending bit, and slot 1 of the four-slot beat carries a random word. The entry is read in
the next beat, and four of the five start in the clock after the read and run a short test
with the kept fields. The last word of the beat on slots 2 and 3 leaves its entry empty, so
that entry must not start. A decoder that ORs the words, or keeps the first one, returns
another word at the first read-back. With either fault in the configuration decoder the
other runs still pass. The beats are placed in the slots run rather than in a run of their
own, because the sign-off bench check takes at most twelve runs.

After those beats the slots run gives a broadcast tower a data word, and the next beat
carries a tile configuration word for the same tower (code 4) and then a stream word for it
(code 2). This is done with a data word in slots 1 and 2 and with a header in slots 0 and 3.
Neither word reaches the tower, so the beat must issue in the clock after the data word
instead of waiting for the tower's pacing. Last, a direct tower and a broadcast tower each
take five beats, each in the clock after one of their data words, with a reserved data word or
reserved tile configuration word ahead of or behind a stream word for that tower, or with two
reserved slots alone. The stream word must reach the tower, each reserved slot must be reported
as code 3 rather than 2, and on the broadcast tower only a beat with a stream word waits for
pacing. The run closes with four aborts of running tests, each in a beat that also carries a
last-flagged data word for the test's tower. Behind a header, a broadcast data word or a tile
configuration word for that tower, the last word is a second slot (code 2) and the abort must
end the test, with its abort word one clock behind a word that reaches the tower. With the last
word in the tower's first slot, the abort must be refused (code 5) and the test must end as done.

The admission run ends with the cases in which a start and a never-fit mark meet, where a
code 6 must be final:

* Entry 5 (weight 100) starts in the clock before a power budget of 50 takes effect. The
  never-fit check of the next clock must leave it out, so it runs to done, and a write of it
  while it runs is refused (code 5). In a second round entry 6 (weight 200) is pending beside
  it and must be the entry marked in that clock.
* Entry 7 (weight 100) is marked under a budget of 50 in the clock before a raise to 0xFFF
  takes effect, and must not start. Entry 9 of the same tower, written in the same beat,
  starts one clock later than it would without the marked entry, because the marked entry
  still counts as a lower pending entry of its tower in that choice.

The run then repeats both cases for every schedule entry from 0 to 23, with the next entry
pending beside each start and marked once under a budget of 50 held for two clocks, so that
a stuck start or mark term of any one entry fails the run.

In the errors run the egress is held from the clock after the last word of a test on
tower 0, so that its five-word done record stops part way out and no hub record can pass
it. The hub queues then hold exactly the four error records and eight start records that
the Interface note (Records) gives, and the model keeps them itself. Thirty beats of four
data words for idle towers fill the error queue. A read of 0x23 then issues in the clock
after each of these losses:

* a code 1 record (bit 8 set);
* a watchdog record in a clock whose beat clears bit 8, which the loss sets again after
  the slots;
* a start record in a clock whose beat clears bit 9, with seven held tests and the expired
  test's start filling the start queue.

A code 1 record lost in slot 0 of a beat that clears bit 8 in slot 1 must leave bit 8
clear, which the read after it checks. The four read-backs fill their own queue, so that
none waits. The model refuses a case with a hub record in the 40 clocks before the hold or
the 200 clocks after it, or with a tower that ends two tests while the egress is held.

The errors run ends with two direct tests on tower 0 with headers alone before the last
data word: 65,536 headers under a pattern count of 0xFFFF, which must match, and 65,537
under a pattern count of 0, which must not. The done records carry the low 16 bits of the
count (0 and 1). The tests use tower 0 so that the tile's sign-off runs them through its
own instance, and they are placed in the errors run because the top's bench takes at most
twelve runs. They take 131,075 beats, so the bench holds up to 262,144.

The shift rate is measured inside the shift phases: for each measured tower, the
shift cycles on ``elv_strobe`` divided by the clocks from the first to the last
strobe of each pattern, summed over the patterns; the figure is the sum over the
measured towers.

Besides the case checks, the bench asserts at the ports:

* every shift cycle leaves on each lane exactly 2 + k + U(l) clocks after its word
  reached the tile, where the word reaches tile t in clock a + 3 + floor(t/2) for a
  beat taken in clock a without a wait (run latency, whose stream never waits);
* no capture at a die before the last shift of its pattern has reached every lane of
  that die;
* ``egr_tdata`` and ``egr_tlast`` hold while ``egr_tvalid`` is high and
  ``egr_tready`` low, and every record ends with ``egr_tlast``;
* ``ing_tready`` is low during reset, and a beat is taken in the first clock after
  it (T0).

Held down lines
---------------

The down lines are clocked only while a test runs or drains. With a round-trip tap below a
lane's down delay, a fold can take a sample from before the test's start word, and it then
reads what the line held when it last stopped. The interface note does not fix the clock at
which a drain ends, so the model predicts such a fold only where the answer does not depend
on it:

* A sample from 3 or more clocks before the start word reached the tile is held, and one
  from 2 or more clocks after it is fresh. In between, the two values must agree.
* A held sample is the lane's response from DESKEW_DEPTH+2 clocks before the previous
  test's closing fold to DRAIN_CLOCKS after it (for the tile's first test, the
  DESKEW_DEPTH+16 clocks before T0), and that response must not change in this window.

The model refuses a case that breaks either rule on a folded lane. The other runs keep the
tap at or above every down delay, so none of their folds is held.

In the drain run every lane returns 56 to 63 clocks late, and each tower's first test ends
with a long all-ones pattern, so that the echo holds one value across the whole drain. Each
second test starts after the echoes have died out. Its first DESKEW_DEPTH-6 data words fold
held samples, and the next four are masked.

Review coverage
---------------

Two rows of the Design review gain stimulus from the mutant survivors of the top's
sign-off:

* R8: the queued tile reads on tower 3 in the egress run. Each read waits until the
  read-back before it has reached the hub. A read released early by the done record
  ahead of it reaches the tile while the earlier answer is still there, and a read-back
  is lost or carries the wrong data.
* S3: the watchdog limit rewritten in the errors run below a tower's quiet count, so
  that the test expires in the clock that the Interface note (Abort and watchdog)
  gives. An expiry of tower 0 shares its clock with two code 1 records, so its record
  is the third one queued in that clock. This is done four times, so that the record
  lands once in each place of the error queue.

The budgets run also checks that a spine read returns the value at the start of its
issue clock when its beat waits, because the write in the same beat must not act
before the beat issues.

Five rows of the third review are run in the admission run, and T10 in the reset run:

* T3. Four held weights of 250 run under a power budget rewritten to 600 and then to 999,
  and seven of 255 under a budget of 0. The pending weights (100, 255 and 0) fit only if the
  room wrapped. The share budget is lowered in the same way from a share sum of 16 to 4 and
  to 10, and from 31 to 0, with pending shares of 0 to 7 at and around the new budget. The
  held tests are aborted 20 clocks apart, and each pending entry must wait until the drained
  weights or released shares bring it within the budget.
* T4. 0x24 and 0x26 are read in the clock of and the clock after the share release of a
  last word and of an abort, and again DRAIN_CLOCKS later at the weight release. Towers 6
  and 7 hold weights of 255 and 37 through these rounds, so the sums carry. Where a start meets a
  release on another tower (a last word, an abort or the end of a drain), and after a
  watchdog expiry, the reads fall one and two clocks after the event, because the generator
  never puts two kinds of hub record in one clock. After an expiry 0x23 is read too, with its
  sticky bits cleared beforehand.
* T5. Entry 0 of weight 200 is written pending under a power budget of 100, and a later
  beat raises the budget to 300, once in the next beat and once in the beat after. By the
  Interface note (Admission), the entry is marked failed (code 6) two clocks after its
  write issues and does not start, so only the code 6 record is made. The sums and the
  entry are read once the tower is idle.
* T9. A start is due in the clock after an abort, and again after a watchdog expiry, on
  another tower, for the tower pairs 7 and 0, 0 and 7, and 3 and 4. The start record and
  the first shifts of the started tower are compared clock by clock.
* T10. Before the reset the run leaves the budgets, the watchdog limit and a pending entry
  written, with three towers running. From the new T0 it reads every entry and 0x20 to 0x26
  before any write.

The admission run also answers a mutant survivor that hid entry 15 from the pending entries
of tower 6. For towers 6, 1, 3 and 7 an entry of weight 0 must wait behind a lower pending
entry of its tower that waits for power, while an entry on tower 5 starts at once.

The bench does not run two of the rows. The Interface note (Reset) gives the clocks in
which the elevator outputs can still move after the reset pin is sampled low, but the bench
neither models nor checks those ports in reset, so T6 is not covered. The assertion of T4
that 0x24 equals the carry-save pair in every clock would reach inside the design, which
the bench must not do. The reads above check the pair's effect at the ports instead.

Equivalent mutants
------------------

Three mutants of the top's control draw change no port under any legal stimulus, so
no case can kill them. We keep them as known survivors:

* ``u_tile_1.control.lines_clean`` stuck at 1. The flag gates the up lines' stage taps
  and sets ``str_ready``. It is low only from a tile reset until the lines are
  flushed, and in that time every up delay is 0 (reset clears the tables), so the
  gated taps are never selected. No word can reach a tile before T0, and T0 is set by
  the tiles that still flush, so ``ing_tready`` rises as before.
* ``u_tile_4.compactor.marker_line`` stage 9 not reset. A marker left in stage 9
  leaves the 15-stage line during the DESKEW_DEPTH (8) line clocks after every reset,
  while the round-trip tap is still 0. Note that this holds only up to a depth of 10.
* ``u_tile_7.control`` read-back buffer flag cleared while its record is sent rather
  than at its last word. The flag is read only when a record begins. It is cleared
  early only during or after a read-back record, and a read that sets it after one
  begins its own record in the next clock. A second read cannot reach the tile while
  an answer is sent, because the hub holds it until that record reaches the hub.

With each of the three applied by hand, the port traces of all eight runs, and of a
reset sweep that cuts tests on towers 1 and 4 mid-stream, match the unchanged RTL
clock for clock.
