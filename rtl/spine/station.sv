// Station of one tower, feeding its tile's stream port and merging its records south.
module station
  import tam_pkg::*;
#(
  parameter int TOWER = 0
) (
  input  logic         clk,
  input  logic         rst_in_n,          // block reset

  // trunk tap
  input  logic [511:0] trunk_data,
  input  logic [31:0]  trunk_user,
  input  logic         trunk_start_valid,
  input  logic [28:0]  trunk_start_word,  // pattern count, mode, die set, tower, entry
  input  logic         trunk_abort,       // abort request for this tower
  input  logic [1:0]   trunk_abort_cause,

  // tile
  output logic         tile_rst_n,
  output logic [127:0] str_data,
  output logic [7:0]   str_user,
  output logic         str_valid,
  input  logic         str_ready,
  input  logic [63:0]  res_data,
  input  logic         res_valid,
  input  logic         res_last,
  output logic         res_ready,

  // return chain from the north
  input  logic [63:0]  north_data,
  input  logic         north_valid,
  input  logic         north_last,
  output logic         north_ready,

  // return chain to the south
  output logic [63:0]  south_data,
  output logic         south_valid,
  output logic         south_last,
  input  logic         south_ready,

  // status chains, southbound
  input  logic [7:0]   record_left_in,
  output logic [7:0]   record_left_out,
  input  logic         ready_in,
  output logic         ready_out
);

  localparam logic [2:0] TOWER_ID = 3'(TOWER);
  localparam int LEFT_DELAY = TOWERS - 1 - TOWER;

  logic rst_n;

  // RESET
  // The station and its tile share one reset register, which follows the block reset by a
  // clock. The station therefore enters reset one clock after the hub, which is still in
  // reset then and ignores what the station sends, and it leaves reset with its tile.
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_in_n;
  end

  assign rst_n = tile_rst_n;

  // SLOT SELECT
  // The hub sends a tower at most one word in a clock, a slot or a control word, so the
  // words that match are OR'ed together.
  logic [SLOTS-1:0] slot_match;
  logic             start_here;
  logic             control_here;
  logic [127:0]     control_data;
  logic [127:0]     word_data;
  logic [7:0]       word_user;
  logic             word_valid;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_match[slot] = (trunk_user[8*slot +: 2] != KIND_IDLE) & (trunk_user[8*slot+2 +: 3] == TOWER_ID);
    end
  end

  assign start_here = trunk_start_valid & (trunk_start_word[7:5] == TOWER_ID);
  assign control_here = start_here | trunk_abort;

  // CONTROL WORD
  always_comb begin
    control_data = '0;
    control_data[123:120] = TARGET_TILE;
    if (trunk_abort) begin
      control_data[127:124] = OP_ABORT;
      control_data[1:0] = trunk_abort_cause;
    end else begin
      control_data[127:124] = OP_START;
      control_data[31:0] = {trunk_start_word[28:13], 3'd0, trunk_start_word[12:0]};
    end
  end

  // Built as an AND-OR so that an idle clock loads zeros.
  always_comb begin
    word_data = control_here ? control_data : '0;
    word_user = control_here ? {3'b000, TOWER_ID, KIND_CONFIG} : '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      word_data = word_data | ({128{slot_match[slot]}} & trunk_data[128*slot +: 128]);
      word_user = word_user | ({8{slot_match[slot]}} & trunk_user[8*slot +: 8]);
    end
  end

  assign word_valid = control_here | (|slot_match);

  // STREAM PORT
  // A word is dropped rather than sent while str_ready is low. That happens
  // only around a reset, because the hub holds the ingress until every tile
  // is ready. The tower bits of the descriptor are the station's own number,
  // which every word to this tile carries.
  logic [1:0] str_kind;
  logic [2:0] str_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      str_valid <= 1'b0;
      str_kind <= KIND_IDLE;
      str_flags <= 3'd0;
    end else begin
      str_valid <= word_valid & str_ready;
      str_kind <= str_ready ? word_user[1:0] : KIND_IDLE;
      str_flags <= str_ready ? word_user[7:5] : 3'd0;
    end
  end

  assign str_user = {str_flags, TOWER_ID, str_kind};

  always_ff @(posedge clk) begin
    str_data <= word_data;
  end

  // TILE RECORDS
  // The station puts its tower number into the header of every record from
  // its tile and notes whether the record is a done record.
  logic        header_next;  // next word from the tile is a record header
  logic        done_record;  // record in progress is a done record
  logic        res_take;
  logic        res_is_done;
  logic [63:0] res_tagged;
  logic        left_now;

  assign res_take = res_valid & res_ready;
  assign res_is_done = header_next ? (res_data[63:60] == REC_DONE) : done_record;
  assign left_now = res_take & res_last & res_is_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_next <= 1'b1;
      done_record <= 1'b0;
    end else if (res_take) begin
      header_next <= res_last;
      done_record <= res_is_done;
    end
  end

  always_comb begin
    res_tagged = res_data;
    if (header_next) begin
      res_tagged[59:57] = TOWER_ID;
    end
  end

  logic [63:0] local_data;
  logic        local_last;
  logic        local_valid;
  logic        local_pop;

  return_skid u_local_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (res_tagged),
    .in_last   (res_last),
    .in_valid  (res_valid),
    .in_ready  (res_ready),
    .out_data  (local_data),
    .out_last  (local_last),
    .out_valid (local_valid),
    .out_ready (local_pop)
  );

  // RECORD MERGE
  // A grant is held from a record's header to its last word. When both
  // sources wait at a record boundary, the one not served last goes first.
  // The word from the north is taken straight from the next station's output
  // register, so north_ready is combinational.
  logic        in_record;     // a record is part way through the output
  logic        record_north;  // the record in progress comes from the north
  logic        prefer_north;  // north goes first at the next contested boundary
  logic        pick_north;
  logic [63:0] merge_data;
  logic        merge_last;
  logic        merge_valid;
  logic        merge_ready;
  logic        move;

  always_comb begin
    if (in_record) begin
      pick_north = record_north;
    end else begin
      pick_north = north_valid & (!local_valid | prefer_north);
    end
  end

  assign merge_data = pick_north ? north_data : local_data;
  assign merge_last = pick_north ? north_last : local_last;
  assign merge_valid = pick_north ? north_valid : local_valid;
  assign move = merge_valid & merge_ready;
  assign north_ready = merge_ready & pick_north;
  assign local_pop = merge_ready & !pick_north;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      record_north <= 1'b0;
      prefer_north <= 1'b0;
    end else if (move) begin
      in_record <= !merge_last;
      record_north <= pick_north;
      if (merge_last) begin
        prefer_north <= !pick_north;
      end
    end
  end

  // CHAIN REGISTER
  return_skid u_south_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (merge_data),
    .in_last   (merge_last),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .out_data  (south_data),
    .out_last  (south_last),
    .out_valid (south_valid),
    .out_ready (south_ready)
  );

  // RECORD LEFT
  // The pulse is delayed here by the number of stations still to pass, so
  // every tower's pulse reaches the hub the same number of clocks after its
  // record left the tile.
  logic left_delayed;

  if (LEFT_DELAY == 0) begin : g_left_direct
    assign left_delayed = left_now;
  end else begin : g_left_delay
    logic [LEFT_DELAY-1:0] left_line;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        left_line <= '0;
      end else begin
        left_line[0] <= left_now;
        for (int stage = 1; stage < LEFT_DELAY; stage++) begin
          left_line[stage] <= left_line[stage-1];
        end
      end
    end

    assign left_delayed = left_line[LEFT_DELAY-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_left_out <= '0;
    end else begin
      record_left_out <= record_left_in;
      record_left_out[TOWER] <= left_delayed;
    end
  end

  // TOWERS READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_out <= 1'b0;
    end else begin
      ready_out <= ready_in & str_ready;
    end
  end

endmodule
