// Waits, outcome and issue of the head beat onto trunk stage 0.
module stream_issue
  import tam_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   head_valid,
  input  logic [511:0]           head_data,
  input  logic [31:0]            head_user,
  input  logic [SLOTS-1:0][TOWERS-1:0] head_tower_hot,
  input  logic [SLOTS-1:0]       head_stream,
  input  logic [SLOTS-1:0]       head_data_word,
  input  logic [SLOTS-1:0]       head_last_word,
  input  logic [SLOTS-1:0]       head_tile_config,
  input  logic [SLOTS-1:0]       head_tile_read,
  input  logic [SLOTS-1:0]       head_spine_write,
  input  logic [SLOTS-1:0]       head_spine_read,
  input  logic [SLOTS-1:0]       head_spine_abort,
  input  logic [TOWERS-1:0]      running,
  input  logic [TOWERS-1:0]      busy,             // running or draining
  input  logic [TOWERS-1:0]      pace_hold,
  input  logic [TOWERS-1:0]      start_tower,
  input  logic [TOWERS-1:0]      read_release,
  input  logic [SLOTS:1]         readback_room,    // bit k: at least k free places
  output logic [2:0]             issue_terms,      // head valid, no tower waits, the reads fit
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
  logic [SLOTS-1:0]             addresses_tower;
  logic [SLOTS-1:0]             reserved;
  logic [SLOTS-1:0]             second;
  logic [SLOTS-1:0]             tower_running;
  logic [SLOTS-1:0]             tower_busy;
  logic [SLOTS-1:0]             starting;
  logic [SLOTS-1:0]             stream_to_tower;
  logic [SLOTS-1:0]             config_free;      // a tile configuration word that only a start can stop
  logic                         issue;
  logic [TOWERS-1:0]            stream_towers;
  logic [TOWERS-1:0]            read_towers;
  logic [TOWERS-1:0]            tower_wait;
  logic [TOWERS-1:0]            word_claim;       // addressed by a slot that is not a second slot
  logic [TOWERS-1:0]            data_claim;
  logic [TOWERS-1:0]            last_claim;
  logic [TOWERS-1:0]            read_claim;
  logic [SLOTS-1:0]             send;
  logic [SLOTS:1]               spine_reads;      // bit k: at least k spine reads
  logic [TOWERS-1:0]            read_outstanding;
  logic [TOWERS-1:0]            tile_read_sent;

  // SECOND SLOTS
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      descriptor[s] = head_user[8*s +: 8];
      tower[s] = descriptor[s][4:2];
      tower_hot[s] = head_tower_hot[s];
      addresses_tower[s] = head_stream[s] | head_tile_config[s];
      reserved[s] = descriptor[s][1:0] != KIND_IDLE && !head_stream[s] && !head_tile_config[s]
                    && !head_spine_write[s] && !head_spine_read[s] && !head_spine_abort[s];
    end

    for (int s = 0; s < SLOTS; s++) begin
      second[s] = 1'b0;
      for (int earlier = 0; earlier < s; earlier++) begin
        if (addresses_tower[earlier] && tower[earlier] == tower[s]) begin
          second[s] = addresses_tower[s];
        end
      end
    end
  end

  // WAITS
  // The towers that the beat's stream words and tile reads address are collected from the
  // head first, and the registered wait flags enter last.
  always_comb begin
    stream_towers = '0;
    read_towers = '0;
    for (int s = 0; s < SLOTS; s++) begin
      stream_towers = stream_towers | (tower_hot[s] & {TOWERS{head_stream[s]}});
      read_towers = read_towers | (tower_hot[s] & {TOWERS{head_tile_read[s]}});
    end
    tower_wait = (stream_towers & pace_hold) | (read_towers & read_outstanding);

    spine_reads[1] = head_spine_read != '0;
    spine_reads[2] = (head_spine_read[0] & head_spine_read[1]) | (head_spine_read[0] & head_spine_read[2])
                     | (head_spine_read[0] & head_spine_read[3]) | (head_spine_read[1] & head_spine_read[2])
                     | (head_spine_read[1] & head_spine_read[3]) | (head_spine_read[2] & head_spine_read[3]);
    spine_reads[3] = (head_spine_read[0] & head_spine_read[1] & head_spine_read[2])
                     | (head_spine_read[0] & head_spine_read[1] & head_spine_read[3])
                     | (head_spine_read[0] & head_spine_read[2] & head_spine_read[3])
                     | (head_spine_read[1] & head_spine_read[2] & head_spine_read[3]);
    spine_reads[4] = head_spine_read == '1;
  end

  // Every unit forms issue from these terms itself, so that each drives only its own load.
  assign issue_terms = {head_valid, tower_wait == '0, (spine_reads & ~readback_room) == '0};
  assign issue = &issue_terms;

  // OUTCOME
  // Nothing here is qualified by issue, which settles last. The users apply it at their
  // registers, and the error codes are qualified one clock later. The tower flags are
  // collected from the head alone, and the running state enters last.
  always_comb begin
    word_claim = '0;
    data_claim = '0;
    last_claim = '0;
    for (int s = 0; s < SLOTS; s++) begin
      tower_running[s] = running[tower[s]];
      tower_busy[s] = busy[tower[s]];
      starting[s] = (tower_hot[s] & start_tower) != '0;
      stream_to_tower[s] = head_stream[s] && !second[s] && tower_running[s];

      word_claim = word_claim | (tower_hot[s] & {TOWERS{head_stream[s] && !second[s]}});
      data_claim = data_claim | (tower_hot[s] & {TOWERS{head_data_word[s] && !second[s]}});
      last_claim = last_claim | (tower_hot[s] & {TOWERS{head_last_word[s] && !second[s]}});

      if (reserved[s]) begin
        slot_code[s] = ERR_RESERVED;
      end else if (second[s]) begin
        slot_code[s] = ERR_SECOND_SLOT;
      end else if (head_stream[s] && !tower_running[s]) begin
        slot_code[s] = ERR_IDLE_TOWER;
      end else if (head_tile_config[s] && (tower_busy[s] || starting[s])) begin
        slot_code[s] = ERR_CONFIG_BUSY;
      end else begin
        slot_code[s] = 4'd0;
      end
      slot_tower[s] = reserved[s] ? 3'd0 : tower[s];
      slot_error[s] = reserved[s] || second[s] || (head_stream[s] && !tower_running[s])
                      || (head_tile_config[s] && tower_busy[s]) || (head_tile_config[s] && starting[s]);
    end
    word_to = word_claim & running;
    data_to = data_claim & running;
    last_to = last_claim & running;
  end

  // TILE READS
  // As for the tower flags, the start decision and issue enter last.
  always_comb begin
    read_claim = '0;
    for (int s = 0; s < SLOTS; s++) begin
      config_free[s] = head_tile_config[s] && !second[s] && !tower_busy[s];
      send[s] = issue && (stream_to_tower[s] || (config_free[s] && (tower_hot[s] & start_tower) == '0));
      read_claim = read_claim | (tower_hot[s] & {TOWERS{head_tile_read[s] && !second[s]}});
    end
    tile_read_sent = read_claim & ~busy & ~start_tower & {TOWERS{issue}};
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
