// Schedule table of tower tests with their states and pass-over counts.
module schedule
  import tam_pkg::*;
#(
  parameter int READ_BITS = 39,    // busy flag and read word
  parameter int START_BITS = 35
) (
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
  input  logic [SLOTS-1:0][SCHED_ENTRIES-1:0] read_select,  // one-hot or zero
  output logic [SLOTS-1:0][READ_BITS-1:0]   read_word,
  input  logic [SCHED_ENTRIES-1:0]          start_select,   // one-hot or zero
  output logic [START_BITS-1:0]             start_word,
  output logic [SCHED_ENTRIES-1:0]          busy,           // pending or running
  output logic [SCHED_ENTRIES-1:0]          pending,
  output logic [SCHED_ENTRIES-1:0]          blocking,
  output logic [SCHED_ENTRIES-1:0][2:0]     tower,
  output logic [SCHED_ENTRIES-1:0][TOWERS-1:0] tower_hot,
  output logic [SCHED_ENTRIES-1:0][7:0]     weight,
  output logic [SCHED_ENTRIES-1:0][2:0]     share
);

  // READ CHAINS
  // The entries form eight chains of three, and the chains' ends are ORed, so that the
  // answers need no wide multiplexer. The first entry of a chain ignores its inputs. The
  // selects come late from the head multiplexer, so the chains are kept short.
  localparam int CHAINS = 8;
  localparam int CHAIN_LENGTH = SCHED_ENTRIES / CHAINS;

  logic [SCHED_ENTRIES:0][SLOTS-1:0][READ_BITS-1:0] read_link;
  logic [SCHED_ENTRIES:0][START_BITS-1:0]           start_link;
  logic [SCHED_ENTRIES-1:0][SLOTS-1:0]              entry_read_select;

  for (genvar e = 0; e < SCHED_ENTRIES; e++) begin : g_entry
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign entry_read_select[e][s] = read_select[s][e];
    end

    schedule_entry #(
      .READ_BITS   (READ_BITS),
      .START_BITS  (START_BITS),
      .CHAIN_START (e % CHAIN_LENGTH == 0)
    ) u_entry (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_enable[e]),
      .write_slot   (write_slot[e]),
      .write_data   (write_data),
      .start        (start[e]),
      .mark_failed  (mark_failed[e]),
      .test_end     (test_end),
      .tower_failed (tower_failed),
      .passed_over  (passed_over[e]),
      .read_select  (entry_read_select[e]),
      .read_in      (read_link[e]),
      .read_out     (read_link[e+1]),
      .start_select (start_select[e]),
      .start_in     (start_link[e]),
      .start_out    (start_link[e+1]),
      .busy         (busy[e]),
      .pending      (pending[e]),
      .blocking     (blocking[e]),
      .tower        (tower[e]),
      .tower_hot    (tower_hot[e]),
      .weight       (weight[e]),
      .share        (share[e])
    );
  end

  assign read_link[0] = '0;
  assign start_link[0] = '0;

  always_comb begin
    read_word = '0;
    start_word = '0;
    for (int c = 1; c <= CHAINS; c++) begin
      read_word = read_word | read_link[c * CHAIN_LENGTH];
      start_word = start_word | start_link[c * CHAIN_LENGTH];
    end
  end

endmodule
