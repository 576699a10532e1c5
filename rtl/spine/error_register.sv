// Sticky error bits and the discarded-word count.
module error_register
  import tam_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             issue_terms,    // head pointer and each entry's issue flag
  input  logic [SLOTS-1:0][3:0]  slot_code,      // outcomes if the beat issues
  input  logic [SLOTS-1:0]       slot_discard,   // the slot's word is discarded (codes 1 to 4)
  input  logic [SLOTS-1:0][15:0] clear_sticky,
  input  logic [SLOTS-1:0]       clear_count,
  input  logic [15:0]            late_set,       // codes raised outside the slots of a beat
  input  logic [TOWERS-1:0]      watchdog_expired,
  // Record losses are known one clock after their event, when the event's codes are
  // applied, and are applied with them: a slot record's loss in its slot's place, the loss
  // of a start, never-fit or watchdog record after the slots.
  input  logic [SLOTS-1:0]       slot_record_lost,
  input  logic [15:0]            late_record_lost,
  output logic [15:0]            sticky,
  output logic [15:0]            discard_count
);

  logic issue;

  assign issue = issue_terms[2] ? issue_terms[1] : issue_terms[0];

  // The events of a clock are registered with the issue flag and applied one clock later,
  // to keep the issue decision out of the count adder. The outputs include the pending
  // update, so a read sees exactly the state at the start of its clock.
  logic                   pending_issue;
  logic [SLOTS-1:0][3:0]  pending_code;
  logic [SLOTS-1:0][15:0] pending_clear;
  logic [SLOTS-1:0]       pending_count_clear;
  logic [15:0]            pending_set;
  logic [TOWERS-1:0]      pending_watchdog;
  logic [15:0]            sticky_q;
  logic [15:0]            count_q;
  logic [SLOTS-1:0]       pending_discard;
  logic [2:0]             discards_after_clear;
  logic                   count_cleared;
  logic [SLOTS-1:0]       error_seen;
  logic [SLOTS-1:0]       cleared_later;
  logic [SLOTS-1:0]       discard_counted;
  logic [15:0]            count_base;
  logic [4:0]             count_low;
  // Kept as its own net, so that synthesis cannot fold the late carry back into a ripple
  // through the upper bits.
  (* keep *) logic [11:0] count_high_plus_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_issue <= 1'b0;
      pending_set <= 16'd0;
      pending_watchdog <= '0;
    end else begin
      pending_issue <= issue;
      pending_set <= late_set;
      pending_watchdog <= watchdog_expired;
    end
  end

  always_ff @(posedge clk) begin
    pending_code <= slot_code;
    pending_clear <= clear_sticky;
    pending_count_clear <= clear_count;
    pending_discard <= slot_discard;
  end

  // Slots act in order, so a clear removes only the errors of earlier slots.
  always_comb begin
    sticky = sticky_q;
    for (int s = 0; s < SLOTS; s++) begin
      error_seen[s] = pending_issue && pending_code[s] != 4'd0;
      if (error_seen[s]) begin
        sticky[pending_code[s]] = 1'b1;
      end
      if (slot_record_lost[s]) begin
        sticky[ERR_ERROR_LOST] = 1'b1;
      end
      if (pending_issue) begin
        sticky = sticky & ~pending_clear[s];
      end
    end
    sticky = sticky | pending_set | late_record_lost;
    sticky[ERR_WATCHDOG] = sticky[ERR_WATCHDOG] | (pending_watchdog != '0);

    count_cleared = pending_issue && pending_count_clear != '0;
    for (int s = 0; s < SLOTS; s++) begin
      cleared_later[s] = (pending_count_clear >> (s + 1)) != '0;
      discard_counted[s] = pending_issue && pending_discard[s] && !cleared_later[s];
    end
    discards_after_clear = (3'(discard_counted[0]) + 3'(discard_counted[1]))
                           + (3'(discard_counted[2]) + 3'(discard_counted[3]));

    // carry select, so that the late discard count meets only the low bits
    count_base = count_cleared ? 16'd0 : count_q;
    count_low = 5'(count_base[3:0]) + 5'(discards_after_clear);
    count_high_plus_one = count_cleared ? 12'd1 : count_q[15:4] + 12'd1;
    discard_count = {count_low[4] ? count_high_plus_one : count_base[15:4], count_low[3:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_q <= 16'd0;
      count_q <= 16'd0;
    end else begin
      sticky_q <= sticky;
      count_q <= discard_count;
    end
  end

endmodule
