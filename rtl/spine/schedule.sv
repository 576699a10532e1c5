// Schedule table of tower tests with their states and pass-over counts.
module schedule
  import tam_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [SCHED_ENTRIES-1:0]          write_enable,
  input  logic [SCHED_ENTRIES-1:0][SLOTS-1:0] write_slot,    // one-hot
  input  logic [SLOTS-1:0][63:0]            write_data,
  input  logic [SCHED_ENTRIES-1:0]          start,
  input  logic [SCHED_ENTRIES-1:0]          mark_failed,
  input  logic [TOWERS-1:0]                 test_end,       // the tower's test ends in this clock
  input  logic [TOWERS-1:0]                 tower_failed,   // the test that ended in the last clock failed
  input  logic [SCHED_ENTRIES-1:0]          passed_over,
  output logic [SCHED_ENTRIES-1:0][2:0]     state,
  output logic [SCHED_ENTRIES-1:0]          pending,
  output logic [SCHED_ENTRIES-1:0]          running,
  output logic [SCHED_ENTRIES-1:0]          blocking,
  output logic [SCHED_ENTRIES-1:0]          written,        // written since the last reset
  output logic [SCHED_ENTRIES-1:0][2:0]     tower,
  output logic [SCHED_ENTRIES-1:0][TOWERS-1:0] tower_hot,
  output logic [SCHED_ENTRIES-1:0][3:0]     die_set,
  output logic [SCHED_ENTRIES-1:0]          mode,
  output logic [SCHED_ENTRIES-1:0][7:0]     weight,
  output logic [SCHED_ENTRIES-1:0][2:0]     share,
  output logic [SCHED_ENTRIES-1:0][15:0]    pattern_count
);

  localparam logic [2:0] STATE_EMPTY = 3'd0;
  localparam logic [2:0] STATE_PENDING = 3'd1;
  localparam logic [2:0] STATE_RUNNING = 3'd2;
  localparam logic [2:0] STATE_DONE = 3'd3;
  localparam logic [2:0] STATE_FAILED = 3'd4;

  logic [SCHED_ENTRIES-1:0][63:0] entry_data;
  logic [SCHED_ENTRIES-1:0][2:0]  state_q;
  logic [SCHED_ENTRIES-1:0][3:0]  pass_count;
  logic [SCHED_ENTRIES-1:0]       ending;        // running, and its test ended in the last clock
  logic [SCHED_ENTRIES-1:0][2:0]  state_next;

  // STATE
  // A test end reaches the entry state one clock late, through the ending flag. The entry
  // reads as done or failed in that clock already, so every user sees the state of S(i+1).
  // The test ends arrive late, so they meet each entry's one-hot tower in an AND-OR last.
  (* keep *) logic [SCHED_ENTRIES-1:0][2:0] state_kept;  // next state without a write

  always_ff @(posedge clk) begin
    for (int e = 0; e < SCHED_ENTRIES; e++) begin
      if (!rst_n) begin
        ending[e] <= 1'b0;
      end else begin
        ending[e] <= running[e] && (test_end & tower_hot[e]) != '0;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < SCHED_ENTRIES; e++) begin
      entry_data[e] = 64'd0;
      for (int s = 0; s < SLOTS; s++) begin
        entry_data[e] = entry_data[e] | ({64{write_slot[e][s]}} & write_data[s]);
      end
      if (ending[e]) begin
        state[e] = (tower_failed & tower_hot[e]) != '0 ? STATE_FAILED : STATE_DONE;
      end else begin
        state[e] = state_q[e];
      end
      pending[e] = state_q[e] == STATE_PENDING;
      running[e] = state_q[e] == STATE_RUNNING && !ending[e];
      blocking[e] = pass_count[e][3];

      if (start[e]) begin
        state_kept[e] = STATE_RUNNING;
      end else if (mark_failed[e]) begin
        state_kept[e] = STATE_FAILED;
      end else begin
        state_kept[e] = state[e];
      end
      if (write_enable[e]) begin
        state_next[e] = entry_data[e][60] ? STATE_PENDING : STATE_EMPTY;
      end else begin
        state_next[e] = state_kept[e];
      end
    end
  end

  // STATE AND PASS-OVER COUNT
  always_ff @(posedge clk) begin
    for (int e = 0; e < SCHED_ENTRIES; e++) begin
      if (!rst_n) begin
        state_q[e] <= STATE_EMPTY;
        pass_count[e] <= 4'd0;
      end else begin
        state_q[e] <= state_next[e];
        if (write_enable[e]) begin
          pass_count[e] <= 4'd0;
        end else if (passed_over[e] && !pass_count[e][3]) begin
          pass_count[e] <= pass_count[e] + 4'd1;
        end
      end
    end
  end

  // ENTRY FIELDS
  // The fields are not reset. Each entry has a written flag instead, which qualifies every
  // read of its fields, so an entry reads as zeros from a reset until its first write.
  // Every other user reads the fields only while the entry is pending or running.
  // The tower is held one-hot, because the admission scheduler and the test ends select by
  // it, and the number is encoded from it for the reads and the records.
  always_ff @(posedge clk) begin
    for (int e = 0; e < SCHED_ENTRIES; e++) begin
      if (!rst_n) begin
        written[e] <= 1'b0;
      end else if (write_enable[e]) begin
        written[e] <= 1'b1;
      end
    end
  end

  for (genvar e = 0; e < SCHED_ENTRIES; e++) begin : g_entry
    logic       field_clk;
    logic [TOWERS-1:0] tower_hot_q;
    logic [3:0] die_set_q;
    logic       mode_q;
    logic [7:0] weight_q;
    logic [2:0] share_q;
    logic [15:0] pattern_count_q;

    clock_gate u_field_gate (
      .clk         (clk),
      .enable      (write_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      tower_hot_q <= TOWERS'(1) << entry_data[e][58:56];
      die_set_q <= entry_data[e][55:52];
      mode_q <= entry_data[e][51];
      weight_q <= entry_data[e][47:40];
      share_q <= entry_data[e][38:36];
      pattern_count_q <= entry_data[e][15:0];
    end

    always_comb begin
      for (int b = 0; b < 3; b++) begin
        tower[e][b] = 1'b0;
        for (int t = 0; t < TOWERS; t++) begin
          if (t[b]) begin
            tower[e][b] = tower[e][b] | tower_hot_q[t];
          end
        end
      end
    end

    assign tower_hot[e] = tower_hot_q;
    assign die_set[e] = die_set_q;
    assign mode[e] = mode_q;
    assign weight[e] = weight_q;
    assign share[e] = share_q;
    assign pattern_count[e] = pattern_count_q;
  end

endmodule
