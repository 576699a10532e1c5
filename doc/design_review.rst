Design review
=============

The plan was reviewed before any design work, and a second time later, by working
concrete cases through it. Each row below is a fault that a case showed, the fix now
in the specification, and the run or test that covers it. Rows R1 to R13 come from the
first review and S1 to S4 from the second. "Bench" means the top-level testbench run
of that name (see the Runs table in the Verification note).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - No word ended a test. After the last pattern nothing was captured or unloaded,
       no done record came, and the budgets and the tower stayed held for ever.
     - high
     - A closing header (capture, no pattern) and an unload run whose final word
       carries the last flag. The tile checks headers against the pattern count. A
       watchdog and an abort command end a stuck test as failed and release its
       budgets.
     - bench workload (complete tests against the model's signatures), bench errors
       (short pattern count, stream stopped mid-test, abort)
   * - R2
     - Capture and mapping change acted on arrival of the header. In direct mode the
       capture left up to 18 clocks before the last shift reached a deeply delayed
       lane, and in broadcast mode a header one clock after a data word changed the
       mapping for that word's last three shift cycles.
     - high
     - Headers, shifts and captures share one in-order shift pipeline. Strobe and
       capture share one programmable delay and each lane has its own. The hub paces
       every broadcast word, header included, four clocks after the previous data
       word.
     - bench broadcast (mapping change on every pattern), bench latency (maximum and
       mixed delays), the bench assertion that no capture precedes a shift of its
       pattern
   * - R3
     - A start was invisible and waited for the done record to come back through the
       egress. With ``egr_tready`` low the next test started late and its first words
       were discarded.
     - high
     - Share is released at the last word and weight a fixed drain time later, so
       starts follow from the stream. Start records go out on the egress. Early words
       are still discarded and counted, because holding them could deadlock.
     - bench egress (egress held off while tests end), bench errors (words before the
       start)
   * - R4
     - Signatures could not be told apart. Eight towers ending together interleaved
       their 64-bit words with nothing to say which tower or die each came from.
     - high
     - Records are framed by ``res_last`` and ``egr_tlast``. Each done record is a
       header word (entry, tower, die set, status) and four signatures, and a station
       holds its grant for a whole record.
     - bench broadcast (eight towers ending together, every record checked against
       the model)
   * - R5
     - Broadcast latency. Shift 3 of a word reached its lane at 7 clocks plus the
       deskew, against the 5 allowed.
     - medium
     - The input register holds the broadcast word, and decompression and the tap
       multiplexer share one clock, so shift k leaves at 2 + k plus the lane's delay.
     - bench latency (exact latency of every shift cycle in both modes), placed
       timing of the tile at the slow corner
   * - R6
     - Gated registers missed the synchronous reset, because their gates opened only
       on writes or activity. After a reset in mid-traffic the running sums were
       clear while the schedule states were not.
     - high
     - Every clock gate's enable includes the reset. Control, valid and table flops
       are reset, and data flops are qualified by reset valid bits.
     - bench reset (reset in mid-traffic, a beat in the first clock after it), the
       four-state simulation after reset
   * - R7
     - ``egr_tready`` registered before use sent a record twice or lost one under
       back-pressure.
     - high
     - ``egr_tready`` drives the egress output register's enable directly.
     - bench egress (random ``egr_tready``, the AXI hold check), port timing of
       ``egr_tready`` at sign-off
   * - R8
     - Configuration reads were lost when the egress was held off and the return
       path was full.
     - medium
     - A read waits in the hub until room for its answer is reserved: a place in the
       hub's read-back queue, or no read outstanding for that tower.
     - bench egress (reads under back-pressure)
   * - R9
     - At a deskew depth of 16 to 24 the tile (about 4,200 to 5,400 um2) did not fit
       a 58% tile of 1.5 to 1 whose height is at most about 98 um.
     - high
     - The deskew depth is set at first synthesis from counts at 8, 16 and 24, and
       pure data flops carry no reset. The cell estimate is corrected, never padded.
     - the first synthesis record in runs/, the floorplan check in CI
   * - R10
     - A linear clock trunk put tower 7's tap about 400 ps after tower 0's, broke the
       elevator budgets of the outer towers and left trunk hold at the fast corner
       near zero.
     - high
     - A balanced clock tree rooted at the middle of the spine, each station balanced
       to its tile's insertion delay, and at most 250 ps inside the tile on elevator
       paths.
     - flat timing across both levels at both corners in both modes, the project's
       skew report of port registers (first full pass)
   * - R11
     - The top's estimate counted only the trunk flops.
     - medium
     - The trunk is registered about every 200 um with reset on control flops only,
       and the estimate is set by the first synthesis.
     - the first synthesis record of the top in runs/
   * - R12
     - Eight spine chains of about 1,240 flops gave a 12.4 us load.
     - medium
     - The spine's chain count keeps every chain at about 1,000 flops or fewer.
     - the chain report of the scan stage, the scan shift simulation (first full
       pass)
   * - R13
     - A sparse M8 and M9 mesh would drop about 4.5% at the top, against its share of
       1.8%.
     - medium
     - Wide interleaved M8 and M9 straps with via arrays sized from a first drop run,
       fed at each bump under a 16 um pad.
     - sign-off ir at both levels, the flat IR maps (first full pass)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With a strobe delay of 4 and a lane delay of 1, zeroing lanes outside a strobe
       blanked the first three bits of every pattern and one bit of the next pattern
       at each header's gap. A model written from the same sentence agreed, and tests
       with equal delays passed.
     - high
     - Each lane's stimulus is zeroed at the input of its delay line by that shift
       cycle's own valid bit and die set. After reset the elevator outputs stay 0
       until the lines are flushed.
     - bench latency (mixed lane and strobe delays, every elevator event compared
       clock by clock with the model)
   * - S2
     - The direct workload can drive only four towers at full rate, so IR analysis
       with its activity loaded half the tiles and could pass a grid too weak for
       eight.
     - high
     - The tile's power comes from the tile of tower 0, which is fully active in the
       direct workload, and the top counts that power for every one of the eight
       instances.
     - sign-off power and ir of both levels; the flat IR script applies the same
       activity to every instance (first full pass)
   * - S3
     - The watchdog sat in the tile, which learns of a test only from its stream. A
       test whose first header was lost never armed it and held its budgets for ever,
       and an expiry could only be reported by a returning record, on which the
       scheduler must not release.
     - high
     - The watchdog is in the hub, armed at admission and restarted by every issued
       word. On expiry the hub ends the test once, releases its share, starts the
       drain, and sends the tile an abort word, after which the tile returns a done
       record marked watchdog.
     - bench errors (a stream that stops mid-test, a test whose header never comes)
   * - S4
     - The stream rule said a start depends on the stream alone while egress keeps up,
       but the scheduler called a tower idle only once its record had left the tile.
       A record held back by the egress moved the start later than test software
       predicted, and the next test's header and first data were discarded.
     - high
     - A tower is idle a fixed drain time after its last word, provided the record
       before the latest one has left the tile. Signatures wait in the MISRs while
       the result buffer is full.
     - bench egress (records held back while the next test starts on time), bench
       workload (back-to-back tests on one tower)

Third review
------------

This review reads the hub's two timing rounds (a registered admission choice, the
ingress decode at the pins, one-hot towers and entry addresses, carry-save sums and a
reset register per station) against the requirements and the plan. We read the
Interface, Plan and Verification notes and the run records, but not the RTL, the
testbench or the model, so several rows give a case that the bench does not yet run
rather than a failure we saw, and carry the severity of that failure.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The second round was judged at placement, where setup at SS is +1.8 ps and 688
       endpoints sit below the +50 ps that the flow aims for. Run top-place-3 placed
       the top at +2.5 ps, and that design reached -108.7 ps at global route and
       -114.1 ps routed and extracted (run top-back-end-3). A placed figure of this
       size has not yet closed a route on this top.
     - high
     - Take the restructured top through the clock tree, global route and repair
       before the round is accepted, and compare the endpoints in the
       ``admission_scheduler`` and the ingress beat entries with top-back-end-3. Where
       they lose as much as before, the next cut is chosen from the routed paths.
     - setup at SS in the top's sign-off and flat timing, and a run record with the
       figures before and after
   * - T2
     - The control part of the foot is the remaining hot spot (Plan, Hub foot), and a
       third of its M2 and M3 wire joins the schedule's entries to their two readers.
       The second round adds 120 flops to the ``schedule`` (8 tower flops in place of
       3 in each of 24 entries) and a one-hot entry address in each beat entry, up to
       24 wires a slot after the head multiplexer in place of 5. Unless every entry
       turns its tower back into 3 bits before the read multiplexer, five more wires
       an entry reach each reader, in the area where the trial route left most of its
       markers.
     - high
     - Use the one-hot tower only in the eligibility logic beside each entry, and read
       back and record the 3-bit tower through the multiplexer as before. Decode the
       entry address in the ``config_decoder`` next to the schedule, unless global
       route shows that the wider bus is cheaper. Measure the foot before and after
       the round with the bins at 80, 90 and 95% of M2 and M3, as in the Plan.
     - global route of the placed top (the Plan's bin table), the trial route's marker
       count in the foot
   * - T3
     - A budget lowered below the running sum must hold every start until the sum
       drains below it. With four weights of 250 running and the power budget
       rewritten to 600, the room 600 - 1,000 wraps to 3,696 in 12 bits, and a
       pending entry of weight 100 would start and take the sum to 1,100. The share
       test has the same hazard. Budget minus share minus total lies between -38 and
       31, so with a share budget of 4, a total of 16 and a share of 4 the result
       (-16) reads as 16 in 5 bits.
     - high
     - The power room keeps its borrow, and the fit compares in a width that holds
       -2,295 to 4,095 (13 bits with the sign). The share test is carried to 7 bits
       with its sign. The carry-select room, the carry-save share test and the
       rebuilt ``split_adder`` are each proved equal to plain arithmetic with a Yosys
       equivalence run on the unit. The share test is small enough to check
       exhaustively.
     - bench admission, with a power budget and a share budget each written below the
       running sum while a pending entry's weight or share fits the wrapped room, and
       held until the tests drain
   * - T4
     - The power sum now exists twice, as the carry-save pair and as the register read
       at 0x24 that is loaded from its next state. A path that updates one and not
       the other (a share release at the last word, a weight release at the end of a
       drain, an abort, a watchdog expiry, or a start in the clock of a release)
       leaves the read wrong for good while admission stays right, or the reverse.
       The Verification note lists reads of 0x24 only in the four clocks after a
       start.
     - medium
     - Read 0x24 in the clock of and the clock after each of those events, and in a
       clock where a start meets a release on another tower. The bench also asserts
       that the register equals the sum of the carry-save pair in every clock.
     - bench admission (reads at every release boundary). The assertion on the
       carry-save pair is not run, since it would reach inside the design
       (Verification note, Review coverage)
   * - T5
     - The scheduler marks never-fit entries from S(c-1) in clock c, and with the
       registered choice the start in clock c also uses S(c-1). Entry 0 of weight 200
       is written pending in clock w under a power budget of 100, and the next beat
       (clock w+1) raises the budget to 300. The Admission section then gives a code
       6 record in clock w+2 and a start in clock w+3, after the entry has turned
       failed in S(w+3). If any part of the start checks for a pending entry in
       S(w+3), the entry stays failed while the sums and the tower take the start,
       and the weight is never released.
     - medium
     - The choice made in clock c-1 leaves out the entry marked in that clock, so a
       code 6 is final. The Admission section states this, and the model follows.
     - bench admission (budget raised in the beat after an entry that cannot fit, and
       the sums read once the tower is idle)
   * - T6
     - The Reset section puts the whole block in reset from the first clock edge at
       which the pin is low, but a tile takes its reset from a station register, so
       its elevator outputs move for at least one clock after that edge. The first
       round changed the stations' reset, and the stage left out (T7) would add one
       more clock. An extra strobe after a reset shifts the stacked dies' wrapper chains
       once more.
     - medium
     - The Interface note (Reset) gives the clocks after that edge in which
       ``elv_up``, ``elv_strobe`` and ``elv_capture`` can still move, and the clock
       from which ``ing_tready`` and ``egr_tvalid`` are low.
     - not covered: the bench neither models nor checks the elevator ports in reset
       (Verification note, Review coverage)
   * - T7
     - The stations' reset (+15 ps placed over 800 um) was left out because a register
       stage would move T0. With the route loss of T1 this path is likely to fail once
       routed. By the Interface note's own figures the stage need not move T0. By our
       count the farthest tile's ``str_ready`` rises near r + DESKEW_DEPTH + 5, and no
       word can reach a tile before T0 + 3 = r + DESKEW_DEPTH + 17.
     - medium
     - Add the stage in the middle of the spine and keep T0 at r + DESKEW_DEPTH + 14.
       The hub counts T0 from its own synchroniser, not from the station copies. The
       Reset section records the new clocks (T6).
     - bench reset (T0 and a beat in its first clock), the four-state simulation,
       routed setup at SS on the reset net
   * - T8
     - The beat entries are clocked 20 ps before the mean so that the 544 ingress
       inputs need no hold buffers (Plan, Hub foot). The 288 decode flops read the
       same pins through logic. On the mean clock they bring back hold buffers in the
       band, which is 39% full at placement. On the early clock their input paths
       lose 20 ps of the 470 ps left after the 500 ps input delay and the uncertainty.
     - medium
     - Place the decode flops in the band beside their pins on the beat entries' early
       leaf, and report their input setup at SS and hold at FF in both modes
       separately from the beat entries.
     - hold at FF in the top's sign-off, the place stage's hold buffer count in the
       band, the floorplan check of the band's fill
   * - T9
     - Removing ``started_last`` is sound only if the trunk bit that replaced it is set
       by start words alone. Abort and watchdog words also travel north on the trunk
       to the tiles. If that bit also marks them, a start due in the clock after an
       abort or an expiry on another tower moves one clock later, and with it the
       start record and the first words that the tower accepts.
     - low
     - Confirm which words set the bit, and restore ``started_last`` if aborts set it
       too.
     - bench errors, extended with an entry made pending so that its start falls in
       the clock after an abort and, again, after a watchdog expiry
   * - T10
     - After a reset every entry must read empty with all fields 0, and 0x24 must read
       0. If the one-hot tower flops, the carry-save pair or the read register are
       treated as data flops, they keep what a scan load left. A tower field with
       bits 1 and 2 set is eligible when either tower is idle, while the start word
       and the records carry tower 3. The four-state simulation checks control
       outputs only, so it does not show a read-back left unknown.
     - low
     - Reset these flops with the tables, behind the same clock gates. The Plan's scan
       section states that the functional mode starts with a reset after a scan load.
     - the four-state simulation, extended with reads of every entry and of 0x24
       before any write
   * - T11
     - The spine address map marks 0x24 to 0x26 as read-only but gives no outcome for
       a write to them, and 0x24 is now a register. A write decoded into its load
       enable would change the sum that test software reads, while admission still
       uses the carry-save pair.
     - low
     - The Interface note (Spine address map) gives the outcome, and the model
       follows.
     - bench errors (one write to 0x24 from slot 0, then a read); no run writes 0x25
       or 0x26 or writes 0x24 from another slot

We found nothing wrong in the following items:

* Admission order and fairness. The Admission section already decides a start from
  S(c-1), and no start follows a start, so every choice sees the sums of the last
  start. An AND-OR over the towers, with an OR of the lower pending entries for each
  tower, picks the same lowest entry. Apart from T5 and T9 we found no case that moves
  a start.
* Latencies. No stage was added between a beat's flops and its issue, or between a
  start and its control word, so the issue in clock a+1 and the arrival at the tile in
  clock c + 2 + floor(t/2) stand. The latency and slots runs check both.
* Decodes written with the beat. The class, the towers, the tile reads and the entry
  address depend on the word alone, so a schedule change in the same clock cannot
  make them stale. The state that they meet (running, draining, a start decided, the
  entry's state, the room for a read) is still read in the issue clock. This holds
  only while no decode kept with a beat reads state.
* Scan chains. The latest chain report of the scan stage gives 10,372 spine flops with
  a longest chain of 883. The second round's flops, about 600 with every decode kept,
  leave every chain near 920 at most, so the 76 scan ports stand.
* Cells and area. About 51,500 cells against the ceiling of 100,000. The hub's fill of
  the foot rises from 38% to about 40% at placement, which the outline holds. Where
  the added cells land is T2.
* Power budget. A start still adds its weight as it starts, and the weight is released
  only after the drain, so the grid's sizing for all eight tiles at peak is not
  affected. The width of the fit test is T3.

Fourth review
-------------

This review reads the schedule's chained read ports (Plan, Schedule entries) against
the requirements and the plan, by a reader who had no part in the change. It read the
Interface and Plan notes only, not the RTL, the flow or the run records, so several
rows ask a question that the RTL answers. The last column gives that answer or the
run that measures the row.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The gain rests on each entry's AND-OR gates staying in its fence. If the top
       were flattened before mapping, the gates would lose their instance names, only
       the flops would be fenced, and a flat mapping could rebuild the chains as trees.
     - high
     - None needed. Synthesis keeps the hierarchy until every module is mapped, so
       each ``schedule_entry`` is mapped alone and its gates carry its name. The Plan
       now says so.
     - the synthesis statistics (one module for each entry, 226 AO21 cells each), the
       place stage's count of entry cells
   * - U2
     - The admission scheduler's eligibility still reads each entry's pending and
       blocking flags, tower, weight and share. An array that spreads the entries
       lengthens these wires, and spreading the entries at density 0.35 cost 66 ps
       of placed setup before.
     - high
     - Keep the array square and dense, so that the longest distance between two
       entries is short, and measure the path from the entry flops to the choice.
     - global route after repair, worst paths into ``chosen`` (run records
       top-back-end-7 and -8)
   * - U3
     - The array of 4 x 17.6 um fills nearly the whole width of the control part, so
       the admission scheduler and the configuration decoder can only sit north and
       south of it.
     - medium
     - The same as U2.
     - the placement picture and the bins of the foot
   * - U4
     - Write accept and abort accept might hang on the chain's answer, which would put
       the chain into the issue clock's control paths.
     - high
     - None needed. Each entry gives its own busy flag to the write enable, and an
       abort is matched against the towers' running entries in the admission
       scheduler, as before. Only the refused slot's busy flag and tower for its
       error record come from the answer.
     - bench errors
   * - U5
     - The read answer's path is longer than the Plan said. The slot's select comes
       from the head multiplexer, whose select drives the whole head beat.
     - medium
     - Chains of six were the worst path of the placed top (+1.8 ps at SS), so the
       chains were cut to three. The Plan gives the figure.
     - the placed timing report of runs top-back-end-7 and -8
   * - U6
     - The start port passes the chain before the power sum's adder.
     - medium
     - None needed at the measured slack. The choice is held one-hot in 24 flops, and
       the tower's state is set from a separate AND-OR of the one-hot towers.
     - the placed and routed timing reports
   * - U7
     - Two slots that write one entry in one beat are both accepted. With an AND-OR
       over the slots the entry would take the OR of both words.
     - high
     - None needed for this change. The configuration decoder gives the write to the
       last of them, as the Interface note (Ingress) states, and the change leaves the
       write side as it was. The slots run now writes entries from two and from four
       slots of a beat and reads them back. A decoder that ORs the words or keeps the
       first fails it (Verification, Runs).
     - \-
   * - U8
     - A single busy flag cannot serve both a write (refused when pending or running)
       and an abort (refused when not running).
     - medium
     - None needed. The flag serves only writes.
     - bench errors
   * - U9
     - A select that decodes only address bits 4:0 would pick entry 0 for 0x20.
     - medium
     - None needed. Bit 5 marks a register, and bits 4:3 of 3 select no entry, as
       before the change.
     - bench errors
   * - U10
     - A column carries the chain, the write bus, the eligibility wires and the
       selects, about 26 wires a micrometre.
     - medium
     - Measured at global route, not changed.
     - the bins and per-layer use of the foot
   * - U11
     - The change only reassociates the same AND terms, and the gain in wire is not
       measured.
     - medium
     - Measured.
     - the run records of top-back-end-7 and -8 (wire length, bins)
   * - U12
     - The fence width is not a whole number of sites, and the Plan does not say
       whether the fences hold after global placement.
     - low
     - The place stage rounds the width to sites, and every fence is removed after
       global placement, as for the foot's three parts.
     - \-
   * - U13
     - A broken link in one lane (slot 3's busy flag in entry 17) passes any bench
       that refuses writes only in slot 0.
     - low
     - The hub before and after the change is proved equivalent.
     - scripts/hub_equiv.sh
   * - U14
     - The weight and share released after a test might be read from the entry, a
       sixth port.
     - low
     - None needed. They are registered per tower at the start.
     - \-

We found nothing wrong in the following items:

* Several slots reading one entry in a beat. Each slot has its own lane in the chain.
* Reads in the clock of a write, start, end or abort of the entry. The chain reads
  the entry's registers, so the answer is S(i) as before.
* Start fields between the choice and their use. A chosen entry is pending, so a write
  to it is refused and the fields stay.
* Reset. An entry reads as zeros until written, and the four-state run is unchanged.
* Latency. Both ports stay combinational in the issue and start clocks.
* Scan. The chains are logic between existing scan flops.
