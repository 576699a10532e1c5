// Broadcast pacing and watchdog count of every running tower.
module pacing
  import tam_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [TOWERS-1:0] running,
  input  logic [TOWERS-1:0] tower_mode,
  input  logic [TOWERS-1:0] start_tower,
  input  logic [TOWERS-1:0] test_end,
  input  logic [2:0]        issue_terms,   // head pointer and each entry's issue flag
  input  logic [TOWERS-1:0] word_to,
  input  logic [TOWERS-1:0] data_to,
  input  logic [15:0]       watchdog_limit,
  input  logic              limit_zero,
  input  logic              limit_one,
  output logic [TOWERS-1:0] pace_hold,       // a stream word for the tower must wait
  output logic [TOWERS-1:0] watchdog_due     // expires unless a word issues for it
);

  logic issue;

  assign issue = issue_terms[2] ? issue_terms[1] : issue_terms[0];

  logic [TOWERS-1:0][1:0]  pace_count;
  logic [TOWERS-1:0]       paced_word;
  logic [TOWERS-1:0]       fed;            // started or fed a word in the last clock
  logic [TOWERS-1:0][15:0] quiet_count;
  logic [TOWERS-1:0][15:0] quiet_clocks;   // clocks up to and including this one without a word
  logic [TOWERS-1:0][15:0] quiet_next;
  logic [TOWERS-1:0]       limit_reached;  // quiet_count is at least the limit

  // The comparisons are made by nibbles, which are kept as nets of their own, because
  // synthesis otherwise chains all sixteen bits.
  (* keep *) logic [TOWERS-1:0][3:0] nibble_above;
  (* keep *) logic [TOWERS-1:0][3:0] nibble_equal;

  // QUIET CLOCKS
  // A start or an issued word only sets the fed flag, and the count restarts from it in the
  // next clock. This keeps issue out of the sixteen-bit counters.
  always_comb begin
    for (int t = 0; t < TOWERS; t++) begin
      quiet_clocks[t] = fed[t] ? 16'd1 : quiet_count[t];
      if (running[t] && quiet_clocks[t] != 16'hFFFF) begin
        quiet_next[t] = quiet_clocks[t] + 16'd1;
      end else begin
        quiet_next[t] = quiet_clocks[t];
      end
      paced_word[t] = issue && data_to[t] && tower_mode[t];
    end
  end

  // The count is read only while the tower runs, and a start sets the fed flag, so the count
  // restarts from it and needs no reset.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TOWERS; t++) begin
      if (!rst_n) begin
        fed[t] <= 1'b0;
      end else begin
        fed[t] <= start_tower[t] || (issue && word_to[t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    quiet_count <= quiet_next;
  end

  // WATCHDOG
  // The count and the limit are both registers, so the expiry follows from flops in a few
  // gates, and a limit written in one clock governs the next.
  always_comb begin
    for (int t = 0; t < TOWERS; t++) begin
      for (int n = 0; n < 4; n++) begin
        nibble_above[t][n] = quiet_count[t][4*n +: 4] > watchdog_limit[4*n +: 4];
        nibble_equal[t][n] = quiet_count[t][4*n +: 4] == watchdog_limit[4*n +: 4];
      end
      limit_reached[t] = nibble_above[t][3] | (nibble_equal[t][3] & (nibble_above[t][2]
                         | (nibble_equal[t][2] & (nibble_above[t][1] | (nibble_equal[t][1]
                         & (nibble_above[t][0] | nibble_equal[t][0]))))));
      watchdog_due[t] = running[t] && !limit_zero && (fed[t] ? limit_one : limit_reached[t]);
    end
  end

  // BROADCAST PACING
  // pace_hold is the registered form of "running and the count not yet zero".
  always_ff @(posedge clk) begin
    for (int t = 0; t < TOWERS; t++) begin
      if (!rst_n) begin
        pace_count[t] <= 2'd0;
        pace_hold[t] <= 1'b0;
      end else begin
        if (start_tower[t]) begin
          pace_count[t] <= 2'd0;
        end else if (paced_word[t]) begin
          pace_count[t] <= 2'd3;
        end else if (pace_count[t] != 2'd0) begin
          pace_count[t] <= pace_count[t] - 2'd1;
        end
        pace_hold[t] <= !start_tower[t] && running[t] && !test_end[t] && (paced_word[t] || pace_count[t][1]);
      end
    end
  end

endmodule
