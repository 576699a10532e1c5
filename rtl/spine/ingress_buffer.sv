// Two-beat ingress buffer with a registered ready and a decoded head.
module ingress_buffer
  import tam_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               towers_ready,
  input  logic [511:0]       ing_tdata,
  input  logic [31:0]        ing_tuser,
  input  logic               ing_tvalid,
  output logic               ing_tready,
  // waits of the head
  input  logic [TOWERS-1:0]  pace_hold,
  input  logic [TOWERS-1:0]  read_outstanding,
  input  logic [SLOTS:1]     readback_room,     // bit k: at least k free places
  output logic [2:0]         issue_terms,       // head pointer and each entry's issue flag
  output logic               live,              // high from T0 on
  // the head beat
  output logic [511:0]       head_data,
  output logic [31:0]        head_user,
  output logic [SLOTS-1:0][TOWERS-1:0] head_tower_hot,
  output logic [SLOTS-1:0][2:0] head_entry_group,      // schedule entry address: bits 4:3, one-hot
  output logic [SLOTS-1:0][7:0] head_entry_low,        // and bits 2:0
  output logic [SLOTS-1:0][7:0] head_register_hot,     // spine register 0x20 + n, n one-hot
  output logic [SLOTS-1:0][SCHED_ENTRIES-1:0] head_entry_hot,  // schedule entry, one-hot
  output logic [SLOTS-1:0]   head_stream,
  output logic [SLOTS-1:0]   head_tile_config,
  output logic [SLOTS-1:0]   head_spine_write,
  output logic [SLOTS-1:0]   head_spine_read,
  output logic [SLOTS-1:0]   head_spine_abort,
  output logic [SLOTS-1:0]   head_second,           // a later slot for a tower that an earlier one addresses
  output logic [TOWERS-1:0]  head_word_claim,       // towers whose first slot is a header or data word
  output logic [TOWERS-1:0]  head_data_claim,
  output logic [TOWERS-1:0]  head_last_claim,
  output logic [TOWERS-1:0]  head_read_claim
);

  localparam int CLASSES = 8;   // slot classes from the slot decoder

  logic issue;

  assign issue = issue_terms[2] ? issue_terms[1] : issue_terms[0];

  // ENTRIES
  // The pins go straight into the two beat entries and into the arrival flag, with no logic
  // in front of them. The beat of a clock is written into the free entry whether or not it is
  // valid, and the arrival flag says one clock later whether it was taken.
  logic [511:0]      entry_data [2];
  logic [31:0]       entry_user [2];
  logic              arrived;         // ing_tvalid of the last clock
  logic              ready_seen;      // ing_tready of the last clock
  logic              fill_last;       // entry written in the last clock
  logic [1:0]        held;            // entries held, without a beat taken in the last clock
  logic              head_pointer;
  logic              head_first;      // the head is entry 0
  logic              taken;           // a beat was taken in the last clock
  logic [1:0]        present;
  logic              fill;
  logic [1:0]        held_next;
  logic              live_next;
  logic [1:0]        entry_clk;

  assign taken = arrived & ready_seen;
  assign present = held | ({1'b0, taken} << fill_last);
  assign fill = head_pointer ^ (present != 2'b00);
  assign held_next = present & ~({1'b0, issue} << head_pointer);
  assign live_next = live | towers_ready;

  always_ff @(posedge clk) begin
    arrived <= ing_tvalid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      fill_last <= 1'b0;
      held <= 2'b00;
      head_pointer <= 1'b0;
      head_first <= 1'b1;
      live <= 1'b0;
      ing_tready <= 1'b0;
    end else begin
      ready_seen <= ing_tready;
      fill_last <= fill;
      held <= held_next;
      head_pointer <= head_pointer ^ issue;
      head_first <= head_first ^ issue;
      live <= live_next;
      // A beat taken in this clock fills the buffer when another one stays, so ing_tvalid
      // meets this one gate on its way to the ready flop.
      ing_tready <= live_next && held_next != 2'b11 && !(held_next != 2'b00 && ing_tvalid && ing_tready);
    end
  end

  // PIN DECODE
  // Each slot's class and tower, and each slot's tile read by tower, are decoded from the
  // pins and written with the beat, so that the issue decision of the next clock starts from
  // flops. The descriptor pins sit next to their slot's command field.
  logic [SLOTS-1:0][CLASSES-1:0] pin_class;
  logic [SLOTS-1:0][TOWERS-1:0]  pin_tower_hot;
  logic [SLOTS-1:0][TOWERS-1:0]  pin_read_hot;

  for (genvar s = 0; s < SLOTS; s++) begin : g_pin_slot
    slot_decoder u_slot_decoder (
      .descriptor  (ing_tuser[8*s +: 8]),
      .command     (ing_tdata[128*s+96 +: 32]),
      .stream      (pin_class[s][0]),
      .data_word   (pin_class[s][1]),
      .last_word   (pin_class[s][2]),
      .tile_config (pin_class[s][3]),
      .tile_read   (pin_class[s][4]),
      .spine_write (pin_class[s][5]),
      .spine_read  (pin_class[s][6]),
      .spine_abort (pin_class[s][7])
    );

    assign pin_tower_hot[s] = TOWERS'(1) << ing_tuser[8*s+2 +: 3];
    assign pin_read_hot[s] = pin_tower_hot[s] & {TOWERS{pin_class[s][4]}};
  end

  logic [1:0][SLOTS-1:0][CLASSES-1:0] entry_class;
  logic [1:0][SLOTS-1:0][TOWERS-1:0]  entry_tower_hot;
  logic [1:0][SLOTS-1:0][TOWERS-1:0]  entry_read_hot;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic [511:0] data_q;
    logic [31:0]  user_q;
    logic [SLOTS-1:0][CLASSES-1:0] class_q;
    logic [SLOTS-1:0][TOWERS-1:0]  tower_hot_q;
    logic [SLOTS-1:0][TOWERS-1:0]  read_hot_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((ing_tready & (fill == 1'(k))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      data_q <= ing_tdata;
      user_q <= ing_tuser;
      class_q <= pin_class;
      tower_hot_q <= pin_tower_hot;
      read_hot_q <= pin_read_hot;
    end

    assign entry_data[k] = data_q;
    assign entry_user[k] = user_q;
    assign entry_class[k] = class_q;
    assign entry_tower_hot[k] = tower_hot_q;
    assign entry_read_hot[k] = read_hot_q;
  end

  // ENTRY VIEWS
  // Each entry's waits, tower claims and addresses are formed from its own flops before the
  // head pointer chooses between the entries, so that a beat taken in the last clock can
  // issue without the decode and the pointer's fanout adding up. The tower and the
  // addresses are also given as one-hot codes, because many users decode them.
  (* keep *) logic [1:0][SLOTS-1:0][SCHED_ENTRIES-1:0] entry_hot;
  logic [1:0][SLOTS-1:0][2:0]         entry_group;
  logic [1:0][SLOTS-1:0][7:0]         entry_low;
  logic [1:0][SLOTS-1:0][7:0]         entry_register_hot;
  logic [1:0][SLOTS-1:0]              entry_second;
  logic [1:0][3:0][TOWERS-1:0]        entry_claims;     // word, data, last, read
  logic [1:0]                         entry_issues;

  for (genvar k = 0; k < 2; k++) begin : g_view
    logic [SLOTS-1:0]             addresses_tower;
    logic [TOWERS-1:0]            claimed;
    logic [TOWERS-1:0]            read_towers;
    logic [SLOTS-1:0]             spine_read;
    logic [SLOTS:1]               spine_reads;       // bit k: at least k spine reads

    (* keep *) logic [SLOTS-1:0][TOWERS-1:0] claimed_before;  // towers addressed by earlier slots
    (* keep *) logic              waits;
    (* keep *) logic              reads_fit;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign entry_group[k][s] = entry_data[k][128*s+101] ? 3'd0 : 3'(4'd1 << entry_data[k][128*s+99 +: 2]);
      assign entry_low[k][s] = 8'd1 << entry_data[k][128*s+96 +: 3];
      assign entry_register_hot[k][s] = entry_data[k][128*s+101] ? 8'd1 << entry_data[k][128*s+96 +: 3] : 8'd0;
      assign addresses_tower[s] = entry_class[k][s][0] | entry_class[k][s][3];
      assign spine_read[s] = entry_class[k][s][6];
      for (genvar e = 0; e < SCHED_ENTRIES; e++) begin : g_hot
        assign entry_hot[k][s][e] = entry_group[k][s][e/8] & entry_low[k][s][e%8];
      end
    end

    // second slots and tower claims
    always_comb begin
      claimed = '0;
      for (int s = 0; s < SLOTS; s++) begin
        claimed_before[s] = claimed;
        claimed = claimed | (entry_tower_hot[k][s] & {TOWERS{addresses_tower[s]}});
      end
      entry_claims[k] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        entry_second[k][s] = addresses_tower[s] && (entry_tower_hot[k][s] & claimed_before[s]) != '0;
        for (int c = 0; c < 3; c++) begin
          entry_claims[k][c] = entry_claims[k][c]
                               | (entry_tower_hot[k][s] & ~claimed_before[s] & {TOWERS{entry_class[k][s][c]}});
        end
        entry_claims[k][3] = entry_claims[k][3]
                             | (entry_tower_hot[k][s] & ~claimed_before[s] & {TOWERS{entry_class[k][s][4]}});
      end
    end

    // waits
    // A stream word waits for its tower's pacing and a tile read for its tower's answer,
    // and the spine reads wait for room in the read-back queue. Only a tower's first slot
    // waits for pacing, since a later one is discarded: the stream towers are the beat's
    // word claims.
    always_comb begin
      read_towers = '0;
      for (int s = 0; s < SLOTS; s++) begin
        read_towers = read_towers | entry_read_hot[k][s];
      end
      waits = ((entry_claims[k][0] & pace_hold) | (read_towers & read_outstanding)) != '0;

      spine_reads[1] = spine_read != '0;
      spine_reads[2] = (spine_read[0] & spine_read[1]) | (spine_read[0] & spine_read[2])
                       | (spine_read[0] & spine_read[3]) | (spine_read[1] & spine_read[2])
                       | (spine_read[1] & spine_read[3]) | (spine_read[2] & spine_read[3]);
      spine_reads[3] = (spine_read[0] & spine_read[1] & spine_read[2])
                       | (spine_read[0] & spine_read[1] & spine_read[3])
                       | (spine_read[0] & spine_read[2] & spine_read[3])
                       | (spine_read[1] & spine_read[2] & spine_read[3]);
      spine_reads[4] = spine_read == '1;
      reads_fit = (spine_reads & ~readback_room) == '0;
    end

    assign entry_issues[k] = present[k] & !waits & reads_fit;
  end

  // HEAD
  // The views are chosen by a pointer flop of their own, held in the opposite sense, because
  // the pointer to the beat itself drives more than five hundred multiplexers. Every user
  // forms issue from the entry flags itself, so that each drives only its own load.
  logic [SLOTS-1:0][CLASSES-1:0] head_class;
  logic [3:0][TOWERS-1:0]        head_claims;

  assign issue_terms = {head_first, entry_issues[0], entry_issues[1]};
  assign head_data = entry_data[head_pointer];
  assign head_user = head_first ? entry_user[0] : entry_user[1];
  assign head_class = head_first ? entry_class[0] : entry_class[1];
  assign head_tower_hot = head_first ? entry_tower_hot[0] : entry_tower_hot[1];
  assign head_entry_group = head_first ? entry_group[0] : entry_group[1];
  assign head_entry_low = head_first ? entry_low[0] : entry_low[1];
  assign head_register_hot = head_first ? entry_register_hot[0] : entry_register_hot[1];
  assign head_entry_hot = head_first ? entry_hot[0] : entry_hot[1];
  assign head_second = head_first ? entry_second[0] : entry_second[1];
  assign head_claims = head_first ? entry_claims[0] : entry_claims[1];
  assign {head_read_claim, head_last_claim, head_data_claim, head_word_claim} = head_claims;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head_stream[s] = head_class[s][0];
      head_tile_config[s] = head_class[s][3];
      head_spine_write[s] = head_class[s][5];
      head_spine_read[s] = head_class[s][6];
      head_spine_abort[s] = head_class[s][7];
    end
  end

endmodule
