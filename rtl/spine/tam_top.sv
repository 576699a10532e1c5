// Block top with the hub, the trunk, the stations and the eight tower tiles.
module tam_top
  import tam_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [511:0] ing_tdata,
  input  logic [31:0]  ing_tuser,
  input  logic         ing_tvalid,
  output logic         ing_tready,

  output logic [63:0]  egr_tdata,
  output logic         egr_tvalid,
  output logic         egr_tlast,
  input  logic         egr_tready,

  output logic [511:0] elv_up,
  input  logic [511:0] elv_dn,
  output logic [7:0]   elv_strobe,
  output logic [7:0]   elv_capture,

  input  logic         scan_en,
  input  logic [75:0]  scan_in,
  output logic [75:0]  scan_out
);

  // RESET
  logic block_rst_n;

  reset_sync u_reset_sync (
    .clk         (clk_core),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (block_rst_n)
  );

  // TRUNK STAGES
  // Stage 0 is the hub's own output register. Stage k feeds stations 2k and 2k+1, and is
  // reset with station 2k, beside which it is placed.
  logic [511:0] stage_data [4];
  logic [31:0]  stage_user [4];
  logic         stage_start_valid [4];
  logic [28:0]  stage_start_word [4];
  logic [7:0]   stage_abort [4];
  logic [15:0]  stage_abort_cause [4];

  // STATION LINKS
  // Link t runs from station t to station t-1, link 0 ends at the hub.
  logic [63:0]  link_data [TOWERS+1];
  logic         link_valid [TOWERS+1];
  logic         link_last [TOWERS+1];
  logic         link_ready [TOWERS+1];
  logic [7:0]   link_record_left [TOWERS+1];
  logic         link_towers_ready [TOWERS+1];

  assign link_data[TOWERS] = '0;
  assign link_valid[TOWERS] = 1'b0;
  assign link_last[TOWERS] = 1'b0;
  assign link_record_left[TOWERS] = '0;
  assign link_towers_ready[TOWERS] = 1'b1;

  // TILE PORTS
  logic         tile_rst_n [TOWERS];
  logic [127:0] str_data [TOWERS];
  logic [7:0]   str_user [TOWERS];
  logic         str_valid [TOWERS];
  logic         str_ready [TOWERS];
  logic [63:0]  res_data [TOWERS];
  logic         res_valid [TOWERS];
  logic         res_last [TOWERS];
  logic         res_ready [TOWERS];

  // HUB
  hub u_hub (
    .clk               (clk_core),
    .rst_n             (block_rst_n),
    .towers_ready      (link_towers_ready[0]),
    .scan_en           (scan_en),
    .ing_tdata         (ing_tdata),
    .ing_tuser         (ing_tuser),
    .ing_tvalid        (ing_tvalid),
    .ing_tready        (ing_tready),
    .egr_tdata         (egr_tdata),
    .egr_tvalid        (egr_tvalid),
    .egr_tlast         (egr_tlast),
    .egr_tready        (egr_tready),
    .trunk_data        (stage_data[0]),
    .trunk_user        (stage_user[0]),
    .trunk_start_valid (stage_start_valid[0]),
    .trunk_start_word  (stage_start_word[0]),
    .trunk_abort       (stage_abort[0]),
    .trunk_abort_cause (stage_abort_cause[0]),
    .chain_data        (link_data[0]),
    .chain_valid       (link_valid[0]),
    .chain_last        (link_last[0]),
    .chain_ready       (link_ready[0]),
    .record_left       (link_record_left[0])
  );

  // TRUNK REGISTERS
  trunk_stage u_trunk_1 (
    .clk             (clk_core),
    .rst_n           (tile_rst_n[2]),
    .in_data         (stage_data[0]),
    .in_user         (stage_user[0]),
    .in_start_valid  (stage_start_valid[0]),
    .in_start_word   (stage_start_word[0]),
    .in_abort        (stage_abort[0]),
    .in_abort_cause  (stage_abort_cause[0]),
    .out_data        (stage_data[1]),
    .out_user        (stage_user[1]),
    .out_start_valid (stage_start_valid[1]),
    .out_start_word  (stage_start_word[1]),
    .out_abort       (stage_abort[1]),
    .out_abort_cause (stage_abort_cause[1])
  );

  trunk_stage u_trunk_2 (
    .clk             (clk_core),
    .rst_n           (tile_rst_n[4]),
    .in_data         (stage_data[1]),
    .in_user         (stage_user[1]),
    .in_start_valid  (stage_start_valid[1]),
    .in_start_word   (stage_start_word[1]),
    .in_abort        (stage_abort[1]),
    .in_abort_cause  (stage_abort_cause[1]),
    .out_data        (stage_data[2]),
    .out_user        (stage_user[2]),
    .out_start_valid (stage_start_valid[2]),
    .out_start_word  (stage_start_word[2]),
    .out_abort       (stage_abort[2]),
    .out_abort_cause (stage_abort_cause[2])
  );

  trunk_stage u_trunk_3 (
    .clk             (clk_core),
    .rst_n           (tile_rst_n[6]),
    .in_data         (stage_data[2]),
    .in_user         (stage_user[2]),
    .in_start_valid  (stage_start_valid[2]),
    .in_start_word   (stage_start_word[2]),
    .in_abort        (stage_abort[2]),
    .in_abort_cause  (stage_abort_cause[2]),
    .out_data        (stage_data[3]),
    .out_user        (stage_user[3]),
    .out_start_valid (stage_start_valid[3]),
    .out_start_word  (stage_start_word[3]),
    .out_abort       (stage_abort[3]),
    .out_abort_cause (stage_abort_cause[3])
  );

  // STATIONS
  station #(
    .TOWER (0)
  ) u_station_0 (
    .clk               (clk_core),
    .rst_in_n          (block_rst_n),
    .trunk_data        (stage_data[0]),
    .trunk_user        (stage_user[0]),
    .trunk_start_valid (stage_start_valid[0]),
    .trunk_start_word  (stage_start_word[0]),
    .trunk_abort       (stage_abort[0][0]),
    .trunk_abort_cause (stage_abort_cause[0][1:0]),
    .tile_rst_n        (tile_rst_n[0]),
    .str_data          (str_data[0]),
    .str_user          (str_user[0]),
    .str_valid         (str_valid[0]),
    .str_ready         (str_ready[0]),
    .res_data          (res_data[0]),
    .res_valid         (res_valid[0]),
    .res_last          (res_last[0]),
    .res_ready         (res_ready[0]),
    .north_data        (link_data[1]),
    .north_valid       (link_valid[1]),
    .north_last        (link_last[1]),
    .north_ready       (link_ready[1]),
    .south_data        (link_data[0]),
    .south_valid       (link_valid[0]),
    .south_last        (link_last[0]),
    .south_ready       (link_ready[0]),
    .record_left_in    (link_record_left[1]),
    .record_left_out   (link_record_left[0]),
    .ready_in          (link_towers_ready[1]),
    .ready_out         (link_towers_ready[0])
  );

  station #(
    .TOWER (1)
  ) u_station_1 (
    .clk               (clk_core),
    .rst_in_n          (block_rst_n),
    .trunk_data        (stage_data[0]),
    .trunk_user        (stage_user[0]),
    .trunk_start_valid (stage_start_valid[0]),
    .trunk_start_word  (stage_start_word[0]),
    .trunk_abort       (stage_abort[0][1]),
    .trunk_abort_cause (stage_abort_cause[0][3:2]),
    .tile_rst_n        (tile_rst_n[1]),
    .str_data          (str_data[1]),
    .str_user          (str_user[1]),
    .str_valid         (str_valid[1]),
    .str_ready         (str_ready[1]),
    .res_data          (res_data[1]),
    .res_valid         (res_valid[1]),
    .res_last          (res_last[1]),
    .res_ready         (res_ready[1]),
    .north_data        (link_data[2]),
    .north_valid       (link_valid[2]),
    .north_last        (link_last[2]),
    .north_ready       (link_ready[2]),
    .south_data        (link_data[1]),
    .south_valid       (link_valid[1]),
    .south_last        (link_last[1]),
    .south_ready       (link_ready[1]),
    .record_left_in    (link_record_left[2]),
    .record_left_out   (link_record_left[1]),
    .ready_in          (link_towers_ready[2]),
    .ready_out         (link_towers_ready[1])
  );

  station #(
    .TOWER (2)
  ) u_station_2 (
    .clk               (clk_core),
    .rst_in_n          (block_rst_n),
    .trunk_data        (stage_data[1]),
    .trunk_user        (stage_user[1]),
    .trunk_start_valid (stage_start_valid[1]),
    .trunk_start_word  (stage_start_word[1]),
    .trunk_abort       (stage_abort[1][2]),
    .trunk_abort_cause (stage_abort_cause[1][5:4]),
    .tile_rst_n        (tile_rst_n[2]),
    .str_data          (str_data[2]),
    .str_user          (str_user[2]),
    .str_valid         (str_valid[2]),
    .str_ready         (str_ready[2]),
    .res_data          (res_data[2]),
    .res_valid         (res_valid[2]),
    .res_last          (res_last[2]),
    .res_ready         (res_ready[2]),
    .north_data        (link_data[3]),
    .north_valid       (link_valid[3]),
    .north_last        (link_last[3]),
    .north_ready       (link_ready[3]),
    .south_data        (link_data[2]),
    .south_valid       (link_valid[2]),
    .south_last        (link_last[2]),
    .south_ready       (link_ready[2]),
    .record_left_in    (link_record_left[3]),
    .record_left_out   (link_record_left[2]),
    .ready_in          (link_towers_ready[3]),
    .ready_out         (link_towers_ready[2])
  );

  station #(
    .TOWER (3)
  ) u_station_3 (
    .clk               (clk_core),
    .rst_in_n          (block_rst_n),
    .trunk_data        (stage_data[1]),
    .trunk_user        (stage_user[1]),
    .trunk_start_valid (stage_start_valid[1]),
    .trunk_start_word  (stage_start_word[1]),
    .trunk_abort       (stage_abort[1][3]),
    .trunk_abort_cause (stage_abort_cause[1][7:6]),
    .tile_rst_n        (tile_rst_n[3]),
    .str_data          (str_data[3]),
    .str_user          (str_user[3]),
    .str_valid         (str_valid[3]),
    .str_ready         (str_ready[3]),
    .res_data          (res_data[3]),
    .res_valid         (res_valid[3]),
    .res_last          (res_last[3]),
    .res_ready         (res_ready[3]),
    .north_data        (link_data[4]),
    .north_valid       (link_valid[4]),
    .north_last        (link_last[4]),
    .north_ready       (link_ready[4]),
    .south_data        (link_data[3]),
    .south_valid       (link_valid[3]),
    .south_last        (link_last[3]),
    .south_ready       (link_ready[3]),
    .record_left_in    (link_record_left[4]),
    .record_left_out   (link_record_left[3]),
    .ready_in          (link_towers_ready[4]),
    .ready_out         (link_towers_ready[3])
  );

  station #(
    .TOWER (4)
  ) u_station_4 (
    .clk               (clk_core),
    .rst_in_n          (block_rst_n),
    .trunk_data        (stage_data[2]),
    .trunk_user        (stage_user[2]),
    .trunk_start_valid (stage_start_valid[2]),
    .trunk_start_word  (stage_start_word[2]),
    .trunk_abort       (stage_abort[2][4]),
    .trunk_abort_cause (stage_abort_cause[2][9:8]),
    .tile_rst_n        (tile_rst_n[4]),
    .str_data          (str_data[4]),
    .str_user          (str_user[4]),
    .str_valid         (str_valid[4]),
    .str_ready         (str_ready[4]),
    .res_data          (res_data[4]),
    .res_valid         (res_valid[4]),
    .res_last          (res_last[4]),
    .res_ready         (res_ready[4]),
    .north_data        (link_data[5]),
    .north_valid       (link_valid[5]),
    .north_last        (link_last[5]),
    .north_ready       (link_ready[5]),
    .south_data        (link_data[4]),
    .south_valid       (link_valid[4]),
    .south_last        (link_last[4]),
    .south_ready       (link_ready[4]),
    .record_left_in    (link_record_left[5]),
    .record_left_out   (link_record_left[4]),
    .ready_in          (link_towers_ready[5]),
    .ready_out         (link_towers_ready[4])
  );

  station #(
    .TOWER (5)
  ) u_station_5 (
    .clk               (clk_core),
    .rst_in_n          (block_rst_n),
    .trunk_data        (stage_data[2]),
    .trunk_user        (stage_user[2]),
    .trunk_start_valid (stage_start_valid[2]),
    .trunk_start_word  (stage_start_word[2]),
    .trunk_abort       (stage_abort[2][5]),
    .trunk_abort_cause (stage_abort_cause[2][11:10]),
    .tile_rst_n        (tile_rst_n[5]),
    .str_data          (str_data[5]),
    .str_user          (str_user[5]),
    .str_valid         (str_valid[5]),
    .str_ready         (str_ready[5]),
    .res_data          (res_data[5]),
    .res_valid         (res_valid[5]),
    .res_last          (res_last[5]),
    .res_ready         (res_ready[5]),
    .north_data        (link_data[6]),
    .north_valid       (link_valid[6]),
    .north_last        (link_last[6]),
    .north_ready       (link_ready[6]),
    .south_data        (link_data[5]),
    .south_valid       (link_valid[5]),
    .south_last        (link_last[5]),
    .south_ready       (link_ready[5]),
    .record_left_in    (link_record_left[6]),
    .record_left_out   (link_record_left[5]),
    .ready_in          (link_towers_ready[6]),
    .ready_out         (link_towers_ready[5])
  );

  station #(
    .TOWER (6)
  ) u_station_6 (
    .clk               (clk_core),
    .rst_in_n          (block_rst_n),
    .trunk_data        (stage_data[3]),
    .trunk_user        (stage_user[3]),
    .trunk_start_valid (stage_start_valid[3]),
    .trunk_start_word  (stage_start_word[3]),
    .trunk_abort       (stage_abort[3][6]),
    .trunk_abort_cause (stage_abort_cause[3][13:12]),
    .tile_rst_n        (tile_rst_n[6]),
    .str_data          (str_data[6]),
    .str_user          (str_user[6]),
    .str_valid         (str_valid[6]),
    .str_ready         (str_ready[6]),
    .res_data          (res_data[6]),
    .res_valid         (res_valid[6]),
    .res_last          (res_last[6]),
    .res_ready         (res_ready[6]),
    .north_data        (link_data[7]),
    .north_valid       (link_valid[7]),
    .north_last        (link_last[7]),
    .north_ready       (link_ready[7]),
    .south_data        (link_data[6]),
    .south_valid       (link_valid[6]),
    .south_last        (link_last[6]),
    .south_ready       (link_ready[6]),
    .record_left_in    (link_record_left[7]),
    .record_left_out   (link_record_left[6]),
    .ready_in          (link_towers_ready[7]),
    .ready_out         (link_towers_ready[6])
  );

  station #(
    .TOWER (7)
  ) u_station_7 (
    .clk               (clk_core),
    .rst_in_n          (block_rst_n),
    .trunk_data        (stage_data[3]),
    .trunk_user        (stage_user[3]),
    .trunk_start_valid (stage_start_valid[3]),
    .trunk_start_word  (stage_start_word[3]),
    .trunk_abort       (stage_abort[3][7]),
    .trunk_abort_cause (stage_abort_cause[3][15:14]),
    .tile_rst_n        (tile_rst_n[7]),
    .str_data          (str_data[7]),
    .str_user          (str_user[7]),
    .str_valid         (str_valid[7]),
    .str_ready         (str_ready[7]),
    .res_data          (res_data[7]),
    .res_valid         (res_valid[7]),
    .res_last          (res_last[7]),
    .res_ready         (res_ready[7]),
    .north_data        (link_data[8]),
    .north_valid       (link_valid[8]),
    .north_last        (link_last[8]),
    .north_ready       (link_ready[8]),
    .south_data        (link_data[7]),
    .south_valid       (link_valid[7]),
    .south_last        (link_last[7]),
    .south_ready       (link_ready[7]),
    .record_left_in    (link_record_left[8]),
    .record_left_out   (link_record_left[7]),
    .ready_in          (link_towers_ready[8]),
    .ready_out         (link_towers_ready[7])
  );

  // TILES
  tam_tile u_tile_0 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_rst_n[0]),
    .str_data    (str_data[0]),
    .str_user    (str_user[0]),
    .str_valid   (str_valid[0]),
    .str_ready   (str_ready[0]),
    .res_data    (res_data[0]),
    .res_valid   (res_valid[0]),
    .res_last    (res_last[0]),
    .res_ready   (res_ready[0]),
    .elv_up      (elv_up[63:0]),
    .elv_dn      (elv_dn[63:0]),
    .elv_strobe  (elv_strobe[0]),
    .elv_capture (elv_capture[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  tam_tile u_tile_1 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_rst_n[1]),
    .str_data    (str_data[1]),
    .str_user    (str_user[1]),
    .str_valid   (str_valid[1]),
    .str_ready   (str_ready[1]),
    .res_data    (res_data[1]),
    .res_valid   (res_valid[1]),
    .res_last    (res_last[1]),
    .res_ready   (res_ready[1]),
    .elv_up      (elv_up[127:64]),
    .elv_dn      (elv_dn[127:64]),
    .elv_strobe  (elv_strobe[1]),
    .elv_capture (elv_capture[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  tam_tile u_tile_2 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_rst_n[2]),
    .str_data    (str_data[2]),
    .str_user    (str_user[2]),
    .str_valid   (str_valid[2]),
    .str_ready   (str_ready[2]),
    .res_data    (res_data[2]),
    .res_valid   (res_valid[2]),
    .res_last    (res_last[2]),
    .res_ready   (res_ready[2]),
    .elv_up      (elv_up[191:128]),
    .elv_dn      (elv_dn[191:128]),
    .elv_strobe  (elv_strobe[2]),
    .elv_capture (elv_capture[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  tam_tile u_tile_3 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_rst_n[3]),
    .str_data    (str_data[3]),
    .str_user    (str_user[3]),
    .str_valid   (str_valid[3]),
    .str_ready   (str_ready[3]),
    .res_data    (res_data[3]),
    .res_valid   (res_valid[3]),
    .res_last    (res_last[3]),
    .res_ready   (res_ready[3]),
    .elv_up      (elv_up[255:192]),
    .elv_dn      (elv_dn[255:192]),
    .elv_strobe  (elv_strobe[3]),
    .elv_capture (elv_capture[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  tam_tile u_tile_4 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_rst_n[4]),
    .str_data    (str_data[4]),
    .str_user    (str_user[4]),
    .str_valid   (str_valid[4]),
    .str_ready   (str_ready[4]),
    .res_data    (res_data[4]),
    .res_valid   (res_valid[4]),
    .res_last    (res_last[4]),
    .res_ready   (res_ready[4]),
    .elv_up      (elv_up[319:256]),
    .elv_dn      (elv_dn[319:256]),
    .elv_strobe  (elv_strobe[4]),
    .elv_capture (elv_capture[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:32]),
    .scan_out    (scan_out[39:32])
  );

  tam_tile u_tile_5 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_rst_n[5]),
    .str_data    (str_data[5]),
    .str_user    (str_user[5]),
    .str_valid   (str_valid[5]),
    .str_ready   (str_ready[5]),
    .res_data    (res_data[5]),
    .res_valid   (res_valid[5]),
    .res_last    (res_last[5]),
    .res_ready   (res_ready[5]),
    .elv_up      (elv_up[383:320]),
    .elv_dn      (elv_dn[383:320]),
    .elv_strobe  (elv_strobe[5]),
    .elv_capture (elv_capture[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:40]),
    .scan_out    (scan_out[47:40])
  );

  tam_tile u_tile_6 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_rst_n[6]),
    .str_data    (str_data[6]),
    .str_user    (str_user[6]),
    .str_valid   (str_valid[6]),
    .str_ready   (str_ready[6]),
    .res_data    (res_data[6]),
    .res_valid   (res_valid[6]),
    .res_last    (res_last[6]),
    .res_ready   (res_ready[6]),
    .elv_up      (elv_up[447:384]),
    .elv_dn      (elv_dn[447:384]),
    .elv_strobe  (elv_strobe[6]),
    .elv_capture (elv_capture[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[55:48]),
    .scan_out    (scan_out[55:48])
  );

  tam_tile u_tile_7 (
    .clk_core    (clk_core),
    .rst_core_n  (tile_rst_n[7]),
    .str_data    (str_data[7]),
    .str_user    (str_user[7]),
    .str_valid   (str_valid[7]),
    .str_ready   (str_ready[7]),
    .res_data    (res_data[7]),
    .res_valid   (res_valid[7]),
    .res_last    (res_last[7]),
    .res_ready   (res_ready[7]),
    .elv_up      (elv_up[511:448]),
    .elv_dn      (elv_dn[511:448]),
    .elv_strobe  (elv_strobe[7]),
    .elv_capture (elv_capture[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[63:56]),
    .scan_out    (scan_out[63:56])
  );

  // SPINE SCAN
  // The spine's chains are stitched by the flow, so its scan pins are left
  // open here.
  logic unused_spine_scan_in;

  assign unused_spine_scan_in = ^scan_in[75:64];
  assign scan_out[75:64] = '0;

endmodule
