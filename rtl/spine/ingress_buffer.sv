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
  input  logic [2:0]         issue_terms,   // head valid, no tower waits, the reads fit
  output logic               live,              // high from T0 on
  output logic               head_valid,
  output logic [511:0]       head_data,
  output logic [31:0]        head_user,
  output logic [SLOTS-1:0][TOWERS-1:0] head_tower_hot,
  output logic [SLOTS-1:0][2:0] head_entry_group,      // schedule entry address: bits 4:3, one-hot
  output logic [SLOTS-1:0][7:0] head_entry_low,        // and bits 2:0
  output logic [SLOTS-1:0]   head_stream,
  output logic [SLOTS-1:0]   head_data_word,
  output logic [SLOTS-1:0]   head_last_word,
  output logic [SLOTS-1:0]   head_tile_config,
  output logic [SLOTS-1:0]   head_tile_read,
  output logic [SLOTS-1:0]   head_spine_write,
  output logic [SLOTS-1:0]   head_spine_read,
  output logic [SLOTS-1:0]   head_spine_abort
);

  logic issue;

  assign issue = &issue_terms;

  logic         take;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [31:0]  skid_user;
  logic         head_load;
  logic         skid_load;
  logic         head_valid_next;
  logic         skid_valid_next;
  logic         live_next;
  logic         head_clk;
  logic         skid_clk;
  logic [511:0] beat_data;
  logic [31:0]  beat_user;

  logic [SLOTS-1:0][TOWERS-1:0] beat_tower_hot;
  logic [SLOTS-1:0][2:0] beat_entry_group;
  logic [SLOTS-1:0][7:0] beat_entry_low;
  logic [SLOTS-1:0] beat_stream;
  logic [SLOTS-1:0] beat_data_word;
  logic [SLOTS-1:0] beat_last_word;
  logic [SLOTS-1:0] beat_tile_config;
  logic [SLOTS-1:0] beat_tile_read;
  logic [SLOTS-1:0] beat_spine_write;
  logic [SLOTS-1:0] beat_spine_read;
  logic [SLOTS-1:0] beat_spine_abort;

  assign take = ing_tvalid & ing_tready;

  // The skid entry only fills while the head waits, and then ready is low, so a
  // beat never arrives while both entries are full.
  assign head_load = (take & (!head_valid | issue)) | (issue & skid_valid);
  assign skid_load = take & head_valid & !issue;
  assign head_valid_next = head_valid ? (!issue | skid_valid | take) : take;
  assign skid_valid_next = skid_valid ? !issue : skid_load;
  assign live_next = live | towers_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      live <= 1'b0;
      ing_tready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      live <= live_next;
      ing_tready <= live_next & !(head_valid_next & skid_valid_next);
    end
  end

  // SLOT DECODE
  // The beat is decoded on its way into the head, so the issue decision starts from flops.
  // Only the descriptor and the command field pass through the decoder, which keeps the
  // logic behind the ingress pins to a few gates. The tower and the entry address are also
  // kept as one-hot codes, because many users decode them.
  assign beat_data = skid_valid ? skid_data : ing_tdata;
  assign beat_user = skid_valid ? skid_user : ing_tuser;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      beat_tower_hot[s] = TOWERS'(1) << beat_user[8*s+2 +: 3];
      beat_entry_group[s] = beat_data[128*s+101] ? 3'd0 : 3'(4'd1 << beat_data[128*s+99 +: 2]);
      beat_entry_low[s] = 8'd1 << beat_data[128*s+96 +: 3];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_decoder
    slot_decoder u_slot_decoder (
      .descriptor  (beat_user[8*s +: 8]),
      .command     (beat_data[128*s+96 +: 32]),
      .stream      (beat_stream[s]),
      .data_word   (beat_data_word[s]),
      .last_word   (beat_last_word[s]),
      .tile_config (beat_tile_config[s]),
      .tile_read   (beat_tile_read[s]),
      .spine_write (beat_spine_write[s]),
      .spine_read  (beat_spine_read[s]),
      .spine_abort (beat_spine_abort[s])
    );
  end

  // BEAT REGISTERS
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= beat_data;
    head_user <= beat_user;
    head_tower_hot <= beat_tower_hot;
    head_entry_group <= beat_entry_group;
    head_entry_low <= beat_entry_low;
    head_stream <= beat_stream;
    head_data_word <= beat_data_word;
    head_last_word <= beat_last_word;
    head_tile_config <= beat_tile_config;
    head_tile_read <= beat_tile_read;
    head_spine_write <= beat_spine_write;
    head_spine_read <= beat_spine_read;
    head_spine_abort <= beat_spine_abort;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= ing_tdata;
    skid_user <= ing_tuser;
  end

endmodule
