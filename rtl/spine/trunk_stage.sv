// One register stage of the northbound stream trunk.
module trunk_stage
  import tam_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] in_data,
  input  logic [31:0]  in_user,
  input  logic         in_start_valid,
  input  logic [28:0]  in_start_word,
  input  logic [7:0]   in_abort,
  input  logic [15:0]  in_abort_cause,

  output logic [511:0] out_data,
  output logic [31:0]  out_user,
  output logic         out_start_valid,
  output logic [28:0]  out_start_word,
  output logic [7:0]   out_abort,
  output logic [15:0]  out_abort_cause
);

  logic [1:0] kind [SLOTS];   // reset part of each descriptor
  logic [5:0] flags [SLOTS];  // tower and flag bits, not reset

  // CONTROL
  // Only the slot kinds and the control-word requests are reset. The data
  // fields are qualified by them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_start_valid <= 1'b0;
      out_abort <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        kind[slot] <= KIND_IDLE;
      end
    end else begin
      out_start_valid <= in_start_valid;
      out_abort <= in_abort;
      for (int slot = 0; slot < SLOTS; slot++) begin
        kind[slot] <= in_user[8*slot +: 2];
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_start_word <= in_start_word;
    out_abort_cause <= in_abort_cause;
    for (int slot = 0; slot < SLOTS; slot++) begin
      flags[slot] <= in_user[8*slot+2 +: 6];
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      out_user[8*slot +: 8] = {flags[slot], kind[slot]};
    end
  end

endmodule
