Hub timing, second round
========================

The top of run top-back-end-3 missed setup by -114.1 ps at SS once routed, worst in the
admission scheduler and the ingress head registers, after placing at only +2.5 ps with
ideal clocks. The first round of restructuring (commit a95b398) placed at -22.0 ps on the
foot of 110.16 um, on one endpoint (``u_schedule`` tower field to the admission choice),
with 701 endpoints under the +50 ps that we aim for at placement. This round works
through those path classes. Every change keeps the cycle behaviour at every port, and the
specification, model and cases did not change for it.

Changes
-------

* The schedule keeps each entry's tower as eight one-hot flops in place of a 3-bit
  field, and rebuilds the number for read-back and records. The tower field's 8:1
  decode and choice on every entry had cost about 300 ps ahead of the eligibility logic.
* Eligibility per entry is one AND-OR over the towers, and each entry's share fit is
  decoded from its share field and gated by the eight fits, so the late fits enter last.
  The 23-gate OR chain of ``higher_chosen`` is a log-depth tree.
* Each ingress slot's class, one-hot tower, stream towers and tile reads by tower are
  decoded at the pins and written with the beat (288 flops over the two entries), so the
  issue decision starts from flops. It had started about 540 ps into the cycle behind the
  slot decoder, and fed about 700 endpoints.
* Each beat entry keeps a one-hot schedule-entry address formed before the head pointer's
  multiplexer, and the written flags mask the read words.
* The power sum read at 0x24 is a register loaded from the next state, the power room is a
  carry-select from flops, the share fits compare budget minus share minus total in
  carry-save form, and ``split_adder`` is built from 3-bit carry-select blocks. A
  registered power room whose next state took the next start's weight was tried first and
  placed at -110.3 ps (``chosen`` to ``power_room``).

Results
-------

Placement of the top at SS, ideal clocks, the tile views of tile-signoff-3, the foot of
110.16 um. Endpoints under +50 ps were counted on each placed database.

==============  =====================  ===================  =============  ============
database        RTL                    WNS / TNS (ps)       under +50 ps   placed cells
==============  =====================  ===================  =============  ============
rtl_top0        first round            -22.0 / -22.0        701            62,684
rtl_top1        tower one-hot, power   -110.3 / -525.9      614            62,506
rtl_top2        power sums reworked    -29.7 / -111.3       789            62,309
rtl_top3        split adder rebuilt    +1.8 / 0             688            62,391
==============  =====================  ===================  =============  ============

What stays under +50 ps on rtl_top3:

=====================================================  ========  =========
path class                                             worst     endpoints
=====================================================  ========  =========
head_first to answer_data (head select and read mux)   +1.8      100
head_first to share_quad                               +4.9      7
schedule field writes (head select to 24 entries)      +5.9      465
start_weight and chosen to power_sum                   +6.1      3
readback_reserved to state_q                           +14.0     18
ing_tdata inputs                                       +14.9     26
watchdog_limit to share_quad                           +16.4     3
sync_rst_n to the stations 6 and 7 reset registers     +15.4     2
drain_count to scan_out[69] (chain order)              +22.8     1
=====================================================  ========  =========

The rtl check passes on rtl_top3's placed netlist (6 of 6, compared with scan_en = 0,
``signoff run --only rtl`` with the files pointed at that database), so no register of
this round shares its next state with another. It has not been run on a routed top.

Function
--------

The third design review (doc/design_review.rst, Third review) read both rounds against the
requirements and the plan. Its bench findings are now run: the admission run lowers
budgets below the running sums, reads the sums at every release, abort, expiry and start,
starts right after an abort and an expiry, and orders a never-fit mark against a budget
raise; the reset run reads every entry and register after a reset with tests running.
Each new case was seen to fail on a copy of the RTL carrying the fault its finding
describes. The model left the tower field of code 5 records uncompared, though the
specification gives it; it is now compared, and the RTL matches. A mutant of the refusal
record's tower (config_decoder.sv:133, bit 0 of the refused tower) survived until the
slots run sent refused aborts of odd-tower entries from every slot.

``signoff run signoff/tam_top.toml --only lock,design,bench,coverage,mutants`` on the
final RTL and cases (run mutbench-4): bench 12 of 12 runs, 99.7% of lines and 99.5% of
branches, 30 of 30 mutants and 18 of 20 control mutants caught (the survivors 100 and 107
are argued equivalent in doc/verification.rst). The tile's function checks, which run
through the top's bench, pass with 30 of 30 and 20 of 20 mutants, 99.0% of lines and
99.0% of branches.

Not done
--------

* The placed figures above come from the foot flow as it stood before commit 0d27a4b
  (an ingress band of 74 rows). With that commit's flow (a band of 58 rows, the datapath
  part at 0.40 fill) and the tile views of tile-signoff-4, the same RTL places at
  -47.8 ps, TNS -386 ps (``build/top_s10``), worst from the ingress buffer into the
  admission scheduler (12 endpoints) and the schedule (16). The band's height is set on an
  expectation about hold buffers that did not hold (run top-back-end-4), so it is the
  first thing to revisit.

* 688 endpoints remain under +50 ps at placement, so the +50 ps aim is missed. The
  stations' reset (+15 ps, 800 um of wire) needs a register stage that would move the
  reset timing in the specification, and was left.
* The second round adds wire to the foot's control part, which the review (T2) names as
  the congestion hot spot; it has not been through global route.
* T6 (how long the elevator outputs move after the reset pin falls) is a specification
  gap the bench cannot test, and a check that 0x24 equals the carry-save pair in every
  clock would need an assertion inside the design.
