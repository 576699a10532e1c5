// One schedule entry with its state, its fields and its share of the read ports.
module schedule_entry
  import tam_pkg::*;
#(
  parameter int READ_BITS = 39,
  parameter int START_BITS = 35,
  parameter bit CHAIN_START = 1'b0   // first entry of a chain, whose inputs are unused
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           write_enable,
  input  logic [SLOTS-1:0]               write_slot,     // one-hot
  input  logic [SLOTS-1:0][63:0]         write_data,
  input  logic                           start,
  input  logic                           mark_failed,
  input  logic [TOWERS-1:0]              test_end,       // the tower's test ends in this clock
  input  logic [TOWERS-1:0]              tower_failed,   // the test that ended in the last clock failed
  input  logic                           passed_over,
  // read ports, chained through the entries
  input  logic [SLOTS-1:0]               read_select,
  input  logic [SLOTS-1:0][READ_BITS-1:0] read_in,
  output logic [SLOTS-1:0][READ_BITS-1:0] read_out,
  input  logic                           start_select,
  input  logic [START_BITS-1:0]          start_in,
  output logic [START_BITS-1:0]          start_out,
  // eligibility
  output logic                           busy,           // pending or running
  output logic                           pending,
  output logic                           blocking,
  output logic [2:0]                     tower,
  output logic [TOWERS-1:0]              tower_hot,
  output logic [7:0]                     weight,
  output logic [2:0]                     share
);

  localparam logic [2:0] STATE_EMPTY = 3'd0;
  localparam logic [2:0] STATE_PENDING = 3'd1;
  localparam logic [2:0] STATE_RUNNING = 3'd2;
  localparam logic [2:0] STATE_DONE = 3'd3;
  localparam logic [2:0] STATE_FAILED = 3'd4;

  logic [63:0] entry_data;
  logic [2:0]  state;
  (* fsm_encoding = "none" *) logic [2:0] state_q;  // read back in this code, so never re-encoded
  logic [2:0]  state_next;
  logic [3:0]  pass_count;
  logic        ending;        // running, and its test ended in the last clock
  logic        running;
  logic        written;       // written since the last reset

  // WRITE PORT
  always_comb begin
    entry_data = 64'd0;
    for (int s = 0; s < SLOTS; s++) begin
      entry_data = entry_data | ({64{write_slot[s]}} & write_data[s]);
    end
  end

  // STATE
  // A test end reaches the entry state one clock late, through the ending flag. The entry
  // reads as done or failed in that clock already, so every user sees the state of S(i+1).
  // The test ends arrive late, so they meet the one-hot tower in an AND-OR last.
  (* keep *) logic [2:0] state_kept;  // next state without a write

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ending <= 1'b0;
    end else begin
      ending <= running && (test_end & tower_hot) != '0;
    end
  end

  always_comb begin
    if (ending) begin
      state = (tower_failed & tower_hot) != '0 ? STATE_FAILED : STATE_DONE;
    end else begin
      state = state_q;
    end
    pending = state_q == STATE_PENDING;
    running = state_q == STATE_RUNNING && !ending;
    busy = pending | running;
    blocking = pass_count[3];

    if (start) begin
      state_kept = STATE_RUNNING;
    end else if (mark_failed) begin
      state_kept = STATE_FAILED;
    end else begin
      state_kept = state;
    end
    if (write_enable) begin
      state_next = entry_data[60] ? STATE_PENDING : STATE_EMPTY;
    end else begin
      state_next = state_kept;
    end
  end

  // STATE AND PASS-OVER COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_EMPTY;
      pass_count <= 4'd0;
      written <= 1'b0;
    end else begin
      state_q <= state_next;
      if (write_enable) begin
        pass_count <= 4'd0;
      end else if (passed_over && !pass_count[3]) begin
        pass_count <= pass_count + 4'd1;
      end
      if (write_enable) begin
        written <= 1'b1;
      end
    end
  end

  // FIELDS
  // The fields are not reset. The written flag qualifies every read of them, so an entry
  // reads as zeros from a reset until its first write. The admission scheduler reads them
  // only while the entry is pending or running.
  logic              field_clk;
  logic [TOWERS-1:0] tower_hot_q;
  logic [3:0]        die_set_q;
  logic              mode_q;
  logic [7:0]        weight_q;
  logic [2:0]        share_q;
  logic [15:0]       pattern_count_q;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    tower_hot_q <= TOWERS'(1) << entry_data[58:56];
    die_set_q <= entry_data[55:52];
    mode_q <= entry_data[51];
    weight_q <= entry_data[47:40];
    share_q <= entry_data[38:36];
    pattern_count_q <= entry_data[15:0];
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      tower[b] = 1'b0;
      for (int t = 0; t < TOWERS; t++) begin
        if (t[b]) begin
          tower[b] = tower[b] | tower_hot_q[t];
        end
      end
    end
  end

  assign tower_hot = tower_hot_q;
  assign weight = weight_q;
  assign share = share_q;

  // READ PORTS
  // Each port's answer is an OR over the entries, formed along a chain of them, so that
  // the fields leave the entry only on the port's own bits.
  logic [READ_BITS-2:0]  read_word;
  logic [START_BITS-1:0] start_word;

  assign read_word = {state, tower, die_set_q, mode_q, weight_q, share_q, pattern_count_q}
                     & {(READ_BITS - 1){written}};
  assign start_word = {tower, die_set_q, mode_q, weight_q, share_q, pattern_count_q};

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      read_out[s] = {READ_BITS{read_select[s]}} & {busy, read_word};
      if (!CHAIN_START) begin
        read_out[s] = read_out[s] | read_in[s];
      end
    end
    start_out = {START_BITS{start_select}} & start_word;
    if (!CHAIN_START) begin
      start_out = start_out | start_in;
    end
  end

endmodule
