// Admission of schedule entries against the tower, power and share budgets.
module admission_scheduler
  import tam_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  // schedule
  input  logic [SCHED_ENTRIES-1:0]          entry_pending,
  input  logic [SCHED_ENTRIES-1:0]          entry_blocking,
  input  logic [SCHED_ENTRIES-1:0][2:0]     entry_tower,
  input  logic [SCHED_ENTRIES-1:0][TOWERS-1:0] entry_tower_hot,
  input  logic [SCHED_ENTRIES-1:0][7:0]     entry_weight,
  input  logic [SCHED_ENTRIES-1:0][2:0]     entry_share,
  output logic [SCHED_ENTRIES-1:0]          chosen,            // the lowest eligible entry
  input  logic [34:0]                       chosen_word,       // its tower, die set, mode, weight, share and pattern count
  output logic [SCHED_ENTRIES-1:0]          start_entry,
  output logic [SCHED_ENTRIES-1:0]          mark_failed,
  output logic [TOWERS-1:0]                 tower_failed,      // the test that ended in the last clock failed
  output logic [SCHED_ENTRIES-1:0]          passed_over,
  // budgets
  input  logic [11:0]                       power_budget,
  input  logic                              power_write,       // budget written in this clock
  input  logic [SLOTS-1:0]                  power_write_slot,  // the slot whose value it takes
  input  logic [SLOTS-1:0][11:0]            slot_power,
  input  logic [4:0]                        share_budget,
  output logic [11:0]                       power_sum,         // held weights and the start weight
  output logic [4:0]                        share_sum,
  // test ends
  input  logic [2:0]                        issue_terms,   // head pointer and each entry's issue flag
  input  logic [TOWERS-1:0]                 word_to,
  input  logic [TOWERS-1:0]                 last_to,
  input  logic [TOWERS-1:0]                 abort_wanted,      // an abort names the tower's entry
  input  logic [TOWERS-1:0]                 watchdog_due,
  input  logic [TOWERS-1:0]                 record_left,
  output logic [TOWERS-1:0]                 watchdog_expired,
  output logic [TOWERS-1:0]                 test_end,
  // tower status
  output logic [TOWERS-1:0]                 running,
  output logic [TOWERS-1:0]                 draining,
  output logic [TOWERS-1:0]                 tower_busy,        // running or draining
  output logic [TOWERS-1:0]                 tower_mode,
  output logic [TOWERS-1:0][4:0]            tower_entry,
  output logic [TOWERS-1:0]                 start_tower,
  // start and never-fit events
  output logic                              start_valid,
  output logic [4:0]                        start_index,
  output logic [2:0]                        start_tower_number,
  output logic [3:0]                        start_die_set,
  output logic                              start_mode,
  output logic                              failed_valid,
  output logic [4:0]                        failed_index,
  output logic [2:0]                        failed_tower,
  // control words
  output logic                              trunk_start_valid,
  output logic [28:0]                       trunk_start_word,  // pattern count, mode, die set, tower, entry
  output logic [TOWERS-1:0]                 trunk_abort,
  output logic [2*TOWERS-1:0]               trunk_abort_cause
);

  localparam int DRAIN_BITS = $clog2(DRAIN_CLOCKS + 1);
  localparam int GROUPS = SCHED_ENTRIES / 4;

  logic issue;

  assign issue = issue_terms[2] ? issue_terms[1] : issue_terms[0];

  // Bit e is the OR of bits 0 to e-1, from the ORs of the groups of four below e's group
  // and the bits below e in its own group.
  function automatic logic [SCHED_ENTRIES-1:0] lower_or_grouped(input logic [SCHED_ENTRIES-1:0] bits,
                                                                input logic [GROUPS-1:0] groups);
    logic [SCHED_ENTRIES-1:0] result;
    for (int e = 0; e < SCHED_ENTRIES; e++) begin
      result[e] = 1'b0;
      for (int g = 0; g < e / 4; g++) begin
        result[e] = result[e] | groups[g];
      end
      for (int i = e / 4 * 4; i < e; i++) begin
        result[e] = result[e] | bits[i];
      end
    end
    return result;
  endfunction

  // Bit e is the OR of bits 0 to e-1, built as a log-depth prefix network.
  function automatic logic [SCHED_ENTRIES-1:0] lower_or(input logic [SCHED_ENTRIES-1:0] bits);
    logic [SCHED_ENTRIES-1:0] result;
    result = bits << 1;
    for (int span = 1; span < SCHED_ENTRIES; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // Bit e is the OR of bits e+1 to the top, built as a log-depth network.
  function automatic logic [SCHED_ENTRIES-1:0] upper_or(input logic [SCHED_ENTRIES-1:0] bits);
    logic [SCHED_ENTRIES-1:0] result;
    result = bits >> 1;
    for (int span = 1; span < SCHED_ENTRIES; span = span * 2) begin
      result = result | (result >> span);
    end
    return result;
  endfunction

  function automatic int lowest_one(input int value);
    for (int i = 0; i < 4; i++) begin
      if (value[i]) begin
        return i;
      end
    end
    return 0;
  endfunction

  logic [TOWERS-1:0][7:0]            tower_weight;
  logic [TOWERS-1:0][2:0]            tower_share;     // zero unless running
  logic [TOWERS-1:0][DRAIN_BITS-1:0] drain_count;
  logic [TOWERS-1:0][1:0]            done_outstanding;
  logic [TOWERS-1:0][1:0]            done_left;
  logic [TOWERS-1:0]                 tower_idle;
  logic [TOWERS-1:0]                 tower_ended;      // the tower's test ended in the last clock
  logic [TOWERS-1:0]                 fail_on_issue;
  logic [TOWERS-1:0]                 abort_hit;
  logic [TOWERS-1:0]                 end_on_issue;     // test end if the beat issues
  logic [TOWERS-1:0]                 abort_command;
  logic [TOWERS-1:0]                 abort_now;
  logic [TOWERS-1:0]                 abort_deferred;
  logic [TOWERS/2-1:0][8:0]          release_pair;
  logic [TOWERS/2-1:0][8:0]          release_pair_next;
  logic [10:0]                       power_release;
  logic [10:0]                       power_release_next;
  logic [11:0]                       power_held;
  logic [11:0]                       power_held_next;
  logic [7:0]                        start_weight;
  logic [7:0]                        start_weight_next;
  logic [13:0]                       power_free;      // budget less the weights held
  logic [13:0]                       power_free_kept;
  logic [13:0]                       power_free_written;
  logic [11:0]                       budget_written;  // the slot's value, for a budget write
  logic [13:0]                       power_room;      // power free less the start weight
  (* keep *) logic [13:0]            kept_sum;        // carry-save terms of the running sums
  (* keep *) logic [13:0]            kept_carry;
  (* keep *) logic [13:0]            held_sum;
  (* keep *) logic [13:0]            held_carry;
  (* keep *) logic [13:0]            written_sum;
  (* keep *) logic [13:0]            written_carry;
  (* keep *) logic [4:0]             room_low;        // power room in three parts, carry-select
  (* keep *) logic [4:0]             room_middle;
  (* keep *) logic [4:0]             room_middle_carry;
  (* keep *) logic [5:0]             free_high_less;  // power_free[13:8] - 1
  logic                              room_carry_middle;
  logic                              room_carry_high;
  (* keep *) logic [7:0][7:0]        fit_sum;         // budget less k less the share total
  (* keep *) logic [7:0][7:0]        fit_carry;
  logic [7:0][7:0]                   fit_total;
  (* keep *) logic [5:0]             total_sum;
  (* keep *) logic [4:0]             total_carry;
  logic [1:0][15:0][4:0]             share_subset;    // share sums of the subsets of four towers
  logic [1:0][4:0]                   share_quad;
  (* keep *) logic [1:0][3:0][4:0]   quad_half;       // chosen by the test ends of the lower two towers
  (* keep *) logic [1:0][4:0]        quad_on_issue;
  (* keep *) logic [1:0][4:0]        quad_on_watchdog;
  logic [2:0]                        start_share_held;

  (* keep *) logic [SCHED_ENTRIES-1:0] eligible_next;
  logic                              chosen_any;
  logic [SCHED_ENTRIES-1:0]          chosen_next;
  logic [SCHED_ENTRIES-1:0]          never_fits;
  logic [SCHED_ENTRIES-1:0]          never_fits_next;
  logic [SCHED_ENTRIES-2:0]          pending_seen;    // the last entry is never passed over
  logic [SCHED_ENTRIES-1:0]          higher_chosen;

  logic [TOWERS-1:0][SCHED_ENTRIES-1:0] pending_of_tower;
  logic [TOWERS-1:0][SCHED_ENTRIES-1:0] lower_of_tower;
  (* keep *) logic [TOWERS-1:0][GROUPS-1:0] tower_group_pending;
  (* keep *) logic [GROUPS-1:0]      group_blocking;
  logic [SCHED_ENTRIES-1:0]          lower_blocking;
  logic [SCHED_ENTRIES-1:0]          lower_never_fits;
  logic [5:0]                        share_total;
  logic [7:0]                        share_fits;      // bit k: a share of k fits
  (* keep *) logic [SCHED_ENTRIES-1:0] base_fits;
  (* keep *) logic [SCHED_ENTRIES-1:0] share_fits_entry;
  (* keep *) logic [SCHED_ENTRIES-1:0][7:0] share_hot;   // each entry's share, one-hot
  (* keep *) logic [SCHED_ENTRIES-1:0] tower_free;          // idle tower, no lower pending entry for it
  logic [SCHED_ENTRIES-1:0][TOWERS-1:0] lower_by_entry;
  (* keep *) logic [SCHED_ENTRIES-1:0] power_fits;
  (* keep *) logic [SCHED_ENTRIES-1:0] weight_high_above;  // room[7:4] above the weight's upper nibble
  (* keep *) logic [SCHED_ENTRIES-1:0] weight_high_equal;
  (* keep *) logic [SCHED_ENTRIES-1:0] weight_low_fits;
  (* keep *) logic                     room_large;          // the room is 256 or more
  (* keep *) logic [SCHED_ENTRIES-1:0] group_has;           // an eligible entry below, in the entry's group
  (* keep *) logic [GROUPS-1:0]        group_eligible;
  (* keep *) logic [GROUPS-1:0]        group_below;         // a lower group holds an eligible entry

  logic [TOWERS-1:0]                 start_tower_hot;
  (* keep *) logic [GROUPS-1:0][TOWERS-1:0] group_tower;  // tower of the group's chosen entry
  logic [SCHED_ENTRIES-1:0][7:0]     entry_field;
  logic [SCHED_ENTRIES-1:0]          failed_terms;
  logic [7:0]                        failed_field;
  logic [7:0]                        start_weight_select;
  logic [2:0]                        start_share;
  logic [15:0]                       start_pattern_count;

  // TOWER STATUS
  always_comb begin
    for (int t = 0; t < TOWERS; t++) begin
      abort_hit[t] = abort_wanted[t] & running[t] & !last_to[t];
      fail_on_issue[t] = abort_hit[t] | (watchdog_due[t] & !word_to[t]);
      abort_command[t] = issue & abort_hit[t];
      watchdog_expired[t] = watchdog_due[t] & !(issue & word_to[t]);
      // An abort that meets the last word leaves it a done test, so the end itself needs
      // no last_to in the abort term.
      end_on_issue[t] = last_to[t] | (abort_wanted[t] & running[t]) | (watchdog_due[t] & !word_to[t]);
      test_end[t] = issue ? end_on_issue[t] : watchdog_due[t];
      abort_now[t] = abort_command[t] & !word_to[t];
      done_left[t] = done_outstanding[t] - 2'(record_left[t]);
    end
  end

  // RUNNING SUMS
  // The sums are kept in registers, so that the clock of a decision holds only a short
  // adder. A start joins them through start_weight and start_share_held for one clock, and
  // the registers after that. Each share register covers four towers and is chosen by their
  // test ends from the sixteen subset sums, which are ready early. A weight is released one
  // clock after drain_count reaches 2, so its pair is formed at 3. The power sum that 0x24
  // reads is registered from the next state, so the read starts from flops.
  always_comb begin
    for (int k = 0; k < TOWERS / 2; k++) begin
      release_pair_next[k] = (drain_count[2*k] == DRAIN_BITS'(3) ? 9'(tower_weight[2*k]) : 9'd0)
                             + (drain_count[2*k+1] == DRAIN_BITS'(3) ? 9'(tower_weight[2*k+1]) : 9'd0);
    end
    for (int q = 0; q < 2; q++) begin
      share_subset[q][0] = 5'd0;
      for (int m = 1; m < 16; m++) begin
        share_subset[q][m] = share_subset[q][m & (m - 1)] + 5'(tower_share[4*q+lowest_one(m)]);
      end
    end
    power_release_next = (11'(release_pair[0]) + 11'(release_pair[1])) + (11'(release_pair[2]) + 11'(release_pair[3]));
    power_held_next = power_held + 12'(start_weight) - 12'(power_release);
    start_weight_next = start_valid ? start_weight_select : 8'd0;

    // power free kept: free less the start weight plus the release
    kept_sum = power_free ^ 14'(power_release) ^ ~14'(start_weight);
    kept_carry = {((power_free[12:0] & 13'(power_release)) | (power_free[12:0] & ~13'(start_weight))
                   | (13'(power_release) & ~13'(start_weight))), 1'b1};
    // release less held and start weight, for a budget write
    held_sum = 14'(power_release) ^ ~14'(power_held) ^ ~14'(start_weight);
    held_carry = {((13'(power_release) & ~13'(power_held)) | (13'(power_release) & ~13'(start_weight))
                   | (~13'(power_held) & ~13'(start_weight))), 1'b1};

    // The test ends arrive late, so the share that stays is chosen in two steps of four.
    for (int q = 0; q < 2; q++) begin
      for (int u = 0; u < 4; u++) begin
        quad_half[q][u] = share_subset[q][{2'(u), ~end_on_issue[4*q +: 2]}];
      end
      quad_on_issue[q] = quad_half[q][~end_on_issue[4*q+2 +: 2]];
      quad_on_watchdog[q] = share_subset[q][~watchdog_due[4*q +: 4]];
    end

    total_sum = 6'(share_quad[0]) ^ 6'(share_quad[1]) ^ 6'(start_share_held);
    total_carry = 5'((6'(share_quad[0]) & 6'(share_quad[1])) | (6'(share_quad[0]) & 6'(start_share_held))
                      | (6'(share_quad[1]) & 6'(start_share_held)));
  end

  // Each sum of three is reduced to two in carry-save form above, with the +1 of each
  // complement in a carry's free low bit, so that only one carry runs through the width. A
  // budget write takes the slot's value before the adder, and issue chooses last. The adders
  // look ahead over blocks of three bits.
  always_comb begin
    budget_written = 12'd0;
    for (int s = 0; s < SLOTS; s++) begin
      budget_written = budget_written | ({12{power_write_slot[s]}} & slot_power[s]);
    end
    written_sum = 14'(budget_written) ^ held_sum ^ held_carry;
    written_carry = {held_sum[12] & held_carry[12],
                     (budget_written & held_sum[11:0]) | (budget_written & held_carry[11:0])
                     | (held_sum[11:0] & held_carry[11:0]),
                     1'b0};
  end

  split_adder #(
    .WIDTH (14),
    .BLOCK (3)
  ) u_free_kept (
    .a        (kept_sum),
    .b        (kept_carry),
    .carry_in (1'b0),
    .sum      (power_free_kept)
  );

  split_adder #(
    .WIDTH (14),
    .BLOCK (3)
  ) u_free_written (
    .a        (written_sum),
    .b        (written_carry),
    .carry_in (1'b1),
    .sum      (power_free_written)
  );

  // The power room feeds every entry's fit. It is formed in three parts from flops, the
  // upper two summed for both carries, because a plain adder here ripples through all
  // fourteen bits. The start weight has no bits above 7.
  always_comb begin
    room_low = 5'(power_free[3:0]) + {1'b0, ~start_weight[3:0]} + 5'd1;
    room_middle = 5'(power_free[7:4]) + {1'b0, ~start_weight[7:4]};
    room_middle_carry = 5'(power_free[7:4]) + {1'b0, ~start_weight[7:4]} + 5'd1;
    free_high_less = power_free[13:8] - 6'd1;
    room_carry_middle = room_low[4];
    room_carry_high = room_carry_middle ? room_middle_carry[4] : room_middle[4];
    power_room = {room_carry_high ? power_free[13:8] : free_high_less,
                  room_carry_middle ? room_middle_carry[3:0] : room_middle[3:0],
                  room_low[3:0]};
  end

  // A share of k fits when the budget less k less the total is not negative. The budget
  // terms come from the register alone, and the total enters in carry-save form, so that
  // only one short carry follows the share registers.
  always_comb begin
    share_total = total_sum + {total_carry, 1'b0};
    share_sum = share_total[4:0];
    for (int k = 0; k < 8; k++) begin
      fit_sum[k] = (8'(share_budget) - 8'(k)) ^ ~8'(total_sum) ^ ~8'({total_carry, 1'b0});
      fit_carry[k] = {((7'(share_budget) - 7'(k)) & ~7'(total_sum)) | ((7'(share_budget) - 7'(k)) & ~7'({total_carry, 1'b0}))
                      | (~7'(total_sum) & ~7'({total_carry, 1'b0})), 1'b1};
      fit_total[k] = fit_sum[k] + fit_carry[k] + 8'd1;
      share_fits[k] = !fit_total[k][7];
    end
  end

  // ELIGIBILITY FROM THE CURRENT STATE
  // The group ORs are kept as nets of their own. Without them synthesis builds the prefix
  // ORs as chains, which are too slow here.
  always_comb begin
    for (int t = 0; t < TOWERS; t++) begin
      for (int e = 0; e < SCHED_ENTRIES; e++) begin
        pending_of_tower[t][e] = entry_pending[e] && entry_tower_hot[e][t];
      end
      for (int g = 0; g < GROUPS; g++) begin
        tower_group_pending[t][g] = pending_of_tower[t][4*g +: 4] != '0;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_blocking[g] = (entry_pending[4*g +: 4] & entry_blocking[4*g +: 4]) != '0;
    end
  end

  // Each entry's power fit compares its weight with the shared room, nibble by nibble, so
  // that the compare is a few gates. The terms from the registers alone are kept apart, so
  // that the fits enter the eligibility last. The lowest eligible entry is found by groups
  // of four.
  assign room_large = power_room[12:8] != 5'd0;

  always_comb begin
    for (int t = 0; t < TOWERS; t++) begin
      lower_of_tower[t] = lower_or_grouped(pending_of_tower[t], tower_group_pending[t]);
    end
    lower_blocking = lower_or_grouped(entry_pending & entry_blocking, group_blocking);
    for (int e = 0; e < SCHED_ENTRIES; e++) begin
      weight_high_above[e] = power_room[7:4] > entry_weight[e][7:4];
      weight_high_equal[e] = power_room[7:4] == entry_weight[e][7:4];
      weight_low_fits[e] = power_room[3:0] >= entry_weight[e][3:0];
      power_fits[e] = !power_room[13]
                      && (room_large || weight_high_above[e] || (weight_high_equal[e] && weight_low_fits[e]));
      for (int t = 0; t < TOWERS; t++) begin
        lower_by_entry[e][t] = lower_of_tower[t][e];
      end
      tower_free[e] = (entry_tower_hot[e] & tower_idle & ~lower_by_entry[e]) != '0;
      base_fits[e] = entry_pending[e] && tower_free[e] && !lower_blocking[e];
      share_hot[e] = 8'd1 << entry_share[e];
      share_fits_entry[e] = (share_hot[e] & share_fits) != '0;
      // The entries marked failed and started in this clock are still pending in the state
      // that the next clock's decisions read: the marked one is left out of the next start,
      // though it still counts as a lower pending entry of its tower, and the started one
      // is left out of the next never-fit check.
      eligible_next[e] = base_fits[e] && share_fits_entry[e] && power_fits[e] && !mark_failed[e];
      never_fits_next[e] = entry_pending[e]
                           && (12'(entry_weight[e]) > power_budget || 5'(entry_share[e]) > share_budget)
                           && !mark_failed[e] && !start_entry[e];
    end

    for (int g = 0; g < GROUPS; g++) begin
      group_eligible[g] = eligible_next[4*g +: 4] != '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_below[g] = (group_eligible & ((GROUPS'(1) << g) - GROUPS'(1))) != '0;
    end
    for (int e = 0; e < SCHED_ENTRIES; e++) begin
      group_has[e] = (eligible_next[e/4*4 +: 4] & ((4'd1 << (e % 4)) - 4'd1)) != '0;
      chosen_next[e] = eligible_next[e] && !group_has[e] && !group_below[e/4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen <= '0;
      chosen_any <= 1'b0;
      never_fits <= '0;
      pending_seen <= '0;
    end else begin
      chosen <= chosen_next;
      chosen_any <= group_eligible != '0;
      never_fits <= never_fits_next;
      pending_seen <= entry_pending[SCHED_ENTRIES-2:0];
    end
  end

  // DECISION
  // The lowest eligible entry is chosen from the state of the last clock and registered, so
  // a start settles in a gate from flops. No start follows the clock of a start, whose
  // trunk_start_valid is still high.
  always_comb begin
    lower_never_fits = lower_or(never_fits);
    start_valid = chosen_any && !trunk_start_valid;
    start_tower = start_tower_hot & {TOWERS{start_valid}};
    start_entry = chosen & {SCHED_ENTRIES{!trunk_start_valid}};
    higher_chosen = upper_or(chosen);
    passed_over = {1'b0, pending_seen & higher_chosen[SCHED_ENTRIES-2:0]} & {SCHED_ENTRIES{start_valid}};
    failed_valid = never_fits != '0;
    mark_failed = never_fits & ~lower_never_fits;
  end

  // SELECTED ENTRY FIELDS
  // The fields are taken from the choice alone, and the start flags qualify them where
  // they are used. The schedule reads them for the choice.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_tower[g] = '0;
      for (int i = 0; i < 4; i++) begin
        group_tower[g] = group_tower[g] | ({TOWERS{chosen[4*g+i]}} & entry_tower_hot[4*g+i]);
      end
    end
    start_tower_hot = '0;
    for (int g = 0; g < GROUPS; g++) begin
      start_tower_hot = start_tower_hot | group_tower[g];
    end
    start_index = 5'd0;
    for (int e = 0; e < SCHED_ENTRIES; e++) begin
      start_index = start_index | ({5{chosen[e]}} & 5'(e));
    end
    {start_tower_number, start_die_set, start_mode, start_weight_select, start_share,
     start_pattern_count} = chosen_word;
  end

  // NEVER-FIT ENTRY FIELDS
  always_comb begin
    for (int e = 0; e < SCHED_ENTRIES; e++) begin
      entry_field[e] = {5'(e), entry_tower[e]};
    end
    for (int b = 0; b < 8; b++) begin
      for (int e = 0; e < SCHED_ENTRIES; e++) begin
        failed_terms[e] = mark_failed[e] & entry_field[e][b];
      end
      failed_field[b] = |failed_terms;
    end
    {failed_index, failed_tower} = failed_field;
  end

  // PER-TOWER TEST REGISTERS
  // A test end is registered in tower_ended, and the drain count and the done count follow
  // from it one clock later. The tower is draining through tower_ended in that clock, so the
  // end is seen in S(i+1) as before, and the done count is read only once the drain is over.
  // The schedule marks the entry in the same way. draining, tower_busy and tower_idle are
  // registered from the next state.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TOWERS; t++) begin
      if (!rst_n) begin
        running[t] <= 1'b0;
        drain_count[t] <= '0;
        tower_ended[t] <= 1'b0;
        tower_failed[t] <= 1'b0;
        draining[t] <= 1'b0;
        tower_busy[t] <= 1'b0;
        done_outstanding[t] <= 2'd0;
        tower_idle[t] <= 1'b1;
        tower_mode[t] <= 1'b0;
        tower_entry[t] <= 5'd0;
        tower_weight[t] <= 8'd0;
        tower_share[t] <= 3'd0;
      end else begin
        if (start_tower[t]) begin
          running[t] <= 1'b1;
          tower_mode[t] <= start_mode;
          tower_entry[t] <= start_index;
          tower_weight[t] <= start_weight_select;
          tower_share[t] <= start_share;
        end else if (test_end[t]) begin
          running[t] <= 1'b0;
          tower_share[t] <= 3'd0;
        end
        tower_ended[t] <= test_end[t];
        draining[t] <= test_end[t] || tower_ended[t] || drain_count[t] >= DRAIN_BITS'(2);
        tower_busy[t] <= start_tower[t] || running[t] || tower_ended[t] || drain_count[t] >= DRAIN_BITS'(2);
        tower_failed[t] <= issue ? fail_on_issue[t] : watchdog_due[t];
        if (tower_ended[t]) begin
          drain_count[t] <= DRAIN_BITS'(DRAIN_CLOCKS - 1);
        end else if (drain_count[t] != '0) begin
          drain_count[t] <= drain_count[t] - DRAIN_BITS'(1);
        end
        done_outstanding[t] <= done_left[t] + 2'(tower_ended[t]);
        tower_idle[t] <= !start_tower[t] && !running[t] && !tower_ended[t] && drain_count[t] <= DRAIN_BITS'(1)
                         && done_left[t] <= 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_held <= 12'd0;
      power_free <= 14'h0FFF;
      power_sum <= 12'd0;
      start_weight <= 8'd0;
      start_share_held <= 3'd0;
      power_release <= 11'd0;
      release_pair <= '0;
      share_quad <= '0;
    end else begin
      power_held <= power_held_next;
      power_free <= power_write ? power_free_written : power_free_kept;
      power_sum <= power_held_next + 12'(start_weight_next);
      start_weight <= start_weight_next;
      start_share_held <= start_valid ? start_share : 3'd0;
      power_release <= power_release_next;
      release_pair <= release_pair_next;
      for (int q = 0; q < 2; q++) begin
        share_quad[q] <= issue ? quad_on_issue[q] : quad_on_watchdog[q];
      end
    end
  end

  // CONTROL WORDS
  // An abort command that meets a stream word for its tower goes one clock later, because the
  // station can carry only one of them in a clock. The tower is draining by then, so its port is free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_start_valid <= 1'b0;
      trunk_abort <= '0;
      trunk_abort_cause <= '0;
      abort_deferred <= '0;
    end else begin
      trunk_start_valid <= start_valid;
      for (int t = 0; t < TOWERS; t++) begin
        trunk_abort[t] <= watchdog_expired[t] | abort_now[t] | abort_deferred[t];
        trunk_abort_cause[2*t] <= watchdog_expired[t];
        trunk_abort_cause[2*t+1] <= abort_now[t] | abort_deferred[t];
        abort_deferred[t] <= abort_command[t] & word_to[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      trunk_start_word <= {start_pattern_count, start_mode, start_die_set, start_tower_number, start_index};
    end
  end

endmodule
