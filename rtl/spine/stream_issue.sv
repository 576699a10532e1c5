// Waits, outcome and issue of the head beat onto trunk stage 0.
module stream_issue
  import tam_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [2:0]             issue_terms,      // head pointer and each entry's issue flag
  input  logic [511:0]           head_data,
  input  logic [31:0]            head_user,
  input  logic [SLOTS-1:0][TOWERS-1:0] head_tower_hot,
  input  logic [SLOTS-1:0]       head_stream,
  input  logic [SLOTS-1:0]       head_tile_config,
  input  logic [SLOTS-1:0]       head_spine_write,
  input  logic [SLOTS-1:0]       head_spine_read,
  input  logic [SLOTS-1:0]       head_spine_abort,
  input  logic [SLOTS-1:0]       head_second,
  input  logic [TOWERS-1:0]      head_word_claim,
  input  logic [TOWERS-1:0]      head_data_claim,
  input  logic [TOWERS-1:0]      head_last_claim,
  input  logic [TOWERS-1:0]      head_read_claim,
  input  logic [TOWERS-1:0]      running,
  input  logic [TOWERS-1:0]      busy,             // running or draining
  input  logic [TOWERS-1:0]      start_tower,
  input  logic [TOWERS-1:0]      read_release,
  output logic [TOWERS-1:0]      read_outstanding,
  output logic [TOWERS-1:0]      word_to,
  output logic [TOWERS-1:0]      data_to,
  output logic [TOWERS-1:0]      last_to,
  output logic [SLOTS-1:0][3:0]  slot_code,        // outcome if the beat issues
  output logic [SLOTS-1:0]       slot_error,       // slot_code is not zero
  output logic [SLOTS-1:0][2:0]  slot_tower,
  output logic [511:0]           trunk_data,
  output logic [31:0]            trunk_user
);

  logic [SLOTS-1:0][7:0]        descriptor;
  logic [SLOTS-1:0][2:0]        tower;
  logic [SLOTS-1:0][TOWERS-1:0] tower_hot;
  logic [SLOTS-1:0]             reserved;
  logic [SLOTS-1:0]             tower_running;
  logic [SLOTS-1:0]             tower_busy;
  logic [SLOTS-1:0]             starting;
  logic [SLOTS-1:0]             stream_to_tower;
  logic [SLOTS-1:0]             config_free;      // a tile configuration word that only a start can stop
  logic                         issue;
  logic [SLOTS-1:0]             send;
  logic [TOWERS-1:0]            tile_read_sent;

  assign issue = issue_terms[2] ? issue_terms[1] : issue_terms[0];

  // OUTCOME
  // Nothing here is qualified by issue, which settles last. The users apply it at their
  // registers, and the error codes are qualified one clock later. The tower claims come
  // from the head alone, and the running state enters last.
  always_comb begin
    word_to = head_word_claim & running;
    data_to = head_data_claim & running;
    last_to = head_last_claim & running;

    for (int s = 0; s < SLOTS; s++) begin
      descriptor[s] = head_user[8*s +: 8];
      tower[s] = descriptor[s][4:2];
      tower_hot[s] = head_tower_hot[s];
      reserved[s] = descriptor[s][1:0] != KIND_IDLE && !head_stream[s] && !head_tile_config[s]
                    && !head_spine_write[s] && !head_spine_read[s] && !head_spine_abort[s];
      tower_running[s] = (tower_hot[s] & running) != '0;
      tower_busy[s] = (tower_hot[s] & busy) != '0;
      starting[s] = (tower_hot[s] & start_tower) != '0;
      stream_to_tower[s] = head_stream[s] && !head_second[s] && tower_running[s];

      if (reserved[s]) begin
        slot_code[s] = ERR_RESERVED;
      end else if (head_second[s]) begin
        slot_code[s] = ERR_SECOND_SLOT;
      end else if (head_stream[s] && !tower_running[s]) begin
        slot_code[s] = ERR_IDLE_TOWER;
      end else if (head_tile_config[s] && (tower_busy[s] || starting[s])) begin
        slot_code[s] = ERR_CONFIG_BUSY;
      end else begin
        slot_code[s] = 4'd0;
      end
      slot_tower[s] = reserved[s] ? 3'd0 : tower[s];
      slot_error[s] = reserved[s] || head_second[s] || (head_stream[s] && !tower_running[s])
                      || (head_tile_config[s] && tower_busy[s]) || (head_tile_config[s] && starting[s]);
    end
  end

  // TILE READS
  // As for the tower flags, the start decision and issue enter last.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      config_free[s] = head_tile_config[s] && !head_second[s] && !tower_busy[s];
      send[s] = issue && (stream_to_tower[s] || (config_free[s] && !starting[s]));
    end
    tile_read_sent = head_read_claim & ~busy & ~start_tower & {TOWERS{issue}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_outstanding <= '0;
    end else begin
      read_outstanding <= (read_outstanding & ~read_release) | tile_read_sent;
    end
  end

  // TRUNK STAGE 0
  // Only the slot kinds are cleared when nothing is sent. The word and the rest of the
  // descriptor hold their last value, which no station uses while the kind is idle.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         slot_clk;
    logic [1:0]   slot_kind;
    logic [5:0]   slot_flags;
    logic [127:0] slot_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_kind <= KIND_IDLE;
      end else begin
        slot_kind <= send[s] ? descriptor[s][1:0] : KIND_IDLE;
      end
    end

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (send[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_flags <= descriptor[s][7:2];
      slot_word <= head_data[128*s +: 128];
    end

    assign trunk_user[8*s +: 8] = {slot_flags, slot_kind};
    assign trunk_data[128*s +: 128] = slot_word;
  end

endmodule
