// Hub of the spine: ingress, admission, trunk stage 0 and egress.
module hub
  import tam_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         towers_ready,
  input  logic         scan_en,
  // ingress
  input  logic [511:0] ing_tdata,
  input  logic [31:0]  ing_tuser,
  input  logic         ing_tvalid,
  output logic         ing_tready,
  // egress
  output logic [63:0]  egr_tdata,
  output logic         egr_tvalid,
  output logic         egr_tlast,
  input  logic         egr_tready,
  // trunk stage 0
  output logic [511:0] trunk_data,
  output logic [31:0]  trunk_user,
  output logic         trunk_start_valid,
  output logic [28:0]  trunk_start_word,
  output logic [7:0]   trunk_abort,
  output logic [15:0]  trunk_abort_cause,
  // return chain
  input  logic [63:0]  chain_data,
  input  logic         chain_valid,
  input  logic         chain_last,
  output logic         chain_ready,
  input  logic [7:0]   record_left
);

  // INGRESS
  logic             live;
  logic [511:0]     head_data;
  logic [31:0]      head_user;
  logic [SLOTS-1:0][TOWERS-1:0] head_tower_hot;
  logic [SLOTS-1:0][2:0] head_entry_group;
  logic [SLOTS-1:0][7:0] head_entry_low;
  logic [SLOTS-1:0][7:0] head_register_hot;
  logic [SLOTS-1:0][SCHED_ENTRIES-1:0] head_entry_hot;
  logic [SLOTS-1:0] head_stream;
  logic [SLOTS-1:0] head_tile_config;
  logic [SLOTS-1:0] head_spine_write;
  logic [SLOTS-1:0] head_spine_read;
  logic [SLOTS-1:0] head_spine_abort;
  logic [SLOTS-1:0] head_second;
  logic [TOWERS-1:0] head_word_claim;
  logic [TOWERS-1:0] head_data_claim;
  logic [TOWERS-1:0] head_last_claim;
  logic [TOWERS-1:0] head_read_claim;
  logic [2:0]       issue_terms;
  logic [31:0]      cycle_count;
  logic [TOWERS-1:0] pace_hold;
  logic [TOWERS-1:0] read_outstanding;
  logic [SLOTS:1]   readback_room;

  ingress_buffer u_ingress_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .towers_ready      (towers_ready),
    .ing_tdata         (ing_tdata),
    .ing_tuser         (ing_tuser),
    .ing_tvalid        (ing_tvalid),
    .ing_tready        (ing_tready),
    .pace_hold         (pace_hold),
    .read_outstanding  (read_outstanding),
    .readback_room     (readback_room),
    .issue_terms       (issue_terms),
    .live              (live),
    .head_data         (head_data),
    .head_user         (head_user),
    .head_tower_hot    (head_tower_hot),
    .head_entry_group  (head_entry_group),
    .head_entry_low    (head_entry_low),
    .head_register_hot (head_register_hot),
    .head_entry_hot    (head_entry_hot),
    .head_stream       (head_stream),
    .head_tile_config  (head_tile_config),
    .head_spine_write  (head_spine_write),
    .head_spine_read   (head_spine_read),
    .head_spine_abort  (head_spine_abort),
    .head_second       (head_second),
    .head_word_claim   (head_word_claim),
    .head_data_claim   (head_data_claim),
    .head_last_claim   (head_last_claim),
    .head_read_claim   (head_read_claim)
  );

  // Timestamps read 0 in T0, the first clock with ing_tready high. The upper half counts
  // from a registered carry, so that no carry crosses all 32 bits in one clock.
  logic [15:0] cycle_low;
  logic [15:0] cycle_high;
  logic        cycle_low_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_low <= 16'd0;
      cycle_high <= 16'd0;
      cycle_low_full <= 1'b0;
    end else if (live) begin
      cycle_low <= cycle_low + 16'd1;
      cycle_low_full <= cycle_low == 16'hFFFE;
      if (cycle_low_full) begin
        cycle_high <= cycle_high + 16'd1;
      end
    end
  end

  assign cycle_count = {cycle_high, cycle_low};

  // ISSUE
  logic [TOWERS-1:0]      running;
  logic [TOWERS-1:0]      draining;
  logic [TOWERS-1:0]      tower_busy;
  logic [TOWERS-1:0]      start_tower;
  logic [TOWERS-1:0]      read_release;
  logic [TOWERS-1:0]      word_to;
  logic [TOWERS-1:0]      data_to;
  logic [TOWERS-1:0]      last_to;
  logic [SLOTS-1:0][5:0]  slot_address;
  logic [SLOTS-1:0][63:0] slot_data;
  logic [SLOTS-1:0][11:0] slot_power;
  logic [SLOTS-1:0][3:0]  stream_code;
  logic [SLOTS-1:0][2:0]  stream_tower;
  logic [SLOTS-1:0]       stream_error;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_address[s] = head_data[128*s+96 +: 6];
      slot_data[s] = head_data[128*s +: 64];
      slot_power[s] = head_data[128*s +: 12];
    end
  end

  stream_issue u_stream_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue_terms      (issue_terms),
    .head_data        (head_data),
    .head_user        (head_user),
    .head_tower_hot   (head_tower_hot),
    .head_stream      (head_stream),
    .head_tile_config (head_tile_config),
    .head_spine_write (head_spine_write),
    .head_spine_read  (head_spine_read),
    .head_spine_abort (head_spine_abort),
    .head_second      (head_second),
    .head_word_claim  (head_word_claim),
    .head_data_claim  (head_data_claim),
    .head_last_claim  (head_last_claim),
    .head_read_claim  (head_read_claim),
    .running          (running),
    .busy             (tower_busy),
    .start_tower      (start_tower),
    .read_release     (read_release),
    .read_outstanding (read_outstanding),
    .word_to          (word_to),
    .data_to          (data_to),
    .last_to          (last_to),
    .slot_code        (stream_code),
    .slot_error       (stream_error),
    .slot_tower       (stream_tower),
    .trunk_data       (trunk_data),
    .trunk_user       (trunk_user)
  );

  // PACING AND WATCHDOG
  logic [TOWERS-1:0] tower_mode;
  logic [15:0]       watchdog_limit;
  logic              limit_zero;
  logic              limit_one;
  logic [TOWERS-1:0] watchdog_due;
  logic [TOWERS-1:0] watchdog_expired;
  logic [TOWERS-1:0] test_end;

  pacing u_pacing (
    .clk              (clk),
    .rst_n            (rst_n),
    .running          (running),
    .tower_mode       (tower_mode),
    .start_tower      (start_tower),
    .test_end         (test_end),
    .issue_terms      (issue_terms),
    .word_to          (word_to),
    .data_to          (data_to),
    .watchdog_limit   (watchdog_limit),
    .limit_zero       (limit_zero),
    .limit_one        (limit_one),
    .pace_hold        (pace_hold),
    .watchdog_due     (watchdog_due)
  );

  // SCHEDULE
  logic [SCHED_ENTRIES-1:0]       entry_write;
  logic [SCHED_ENTRIES-1:0][SLOTS-1:0] entry_write_slot;
  logic [SCHED_ENTRIES-1:0]       start_entry;
  logic [SCHED_ENTRIES-1:0]       mark_failed;
  logic [TOWERS-1:0]              tower_failed;
  logic [SCHED_ENTRIES-1:0]       passed_over;
  logic [SLOTS-1:0][38:0]         entry_read;
  logic [SCHED_ENTRIES-1:0]       chosen_entry;
  logic [34:0]                    chosen_word;
  logic [SCHED_ENTRIES-1:0]       entry_busy;
  logic [SCHED_ENTRIES-1:0]       entry_pending;
  logic [SCHED_ENTRIES-1:0]       entry_blocking;
  logic [SCHED_ENTRIES-1:0][2:0]  entry_tower;
  logic [SCHED_ENTRIES-1:0][TOWERS-1:0] entry_tower_hot;
  logic [SCHED_ENTRIES-1:0][7:0]  entry_weight;
  logic [SCHED_ENTRIES-1:0][2:0]  entry_share;

  schedule u_schedule (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (entry_write),
    .write_slot    (entry_write_slot),
    .write_data    (slot_data),
    .start         (start_entry),
    .mark_failed   (mark_failed),
    .test_end      (test_end),
    .tower_failed  (tower_failed),
    .passed_over   (passed_over),
    .read_select   (head_entry_hot),
    .read_word     (entry_read),
    .start_select  (chosen_entry),
    .start_word    (chosen_word),
    .busy          (entry_busy),
    .pending       (entry_pending),
    .blocking      (entry_blocking),
    .tower         (entry_tower),
    .tower_hot     (entry_tower_hot),
    .weight        (entry_weight),
    .share         (entry_share)
  );

  // ADMISSION
  logic [11:0]           power_budget;
  logic                  power_write;
  logic [SLOTS-1:0]      power_write_slot;
  logic [4:0]            share_budget;
  logic [11:0]           power_sum;
  logic [4:0]            share_sum;
  logic [TOWERS-1:0]     abort_wanted;
  logic [TOWERS-1:0][4:0] tower_entry;
  logic                  start_valid;
  logic [4:0]            start_index;
  logic [2:0]            start_tower_number;
  logic [3:0]            start_die_set;
  logic                  start_mode;
  logic                  failed_valid;
  logic [4:0]            failed_index;
  logic [2:0]            failed_tower;

  admission_scheduler u_admission_scheduler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .entry_pending       (entry_pending),
    .entry_blocking      (entry_blocking),
    .entry_tower         (entry_tower),
    .entry_tower_hot     (entry_tower_hot),
    .entry_weight        (entry_weight),
    .entry_share         (entry_share),
    .chosen              (chosen_entry),
    .chosen_word         (chosen_word),
    .start_entry         (start_entry),
    .mark_failed         (mark_failed),
    .tower_failed        (tower_failed),
    .passed_over         (passed_over),
    .power_budget        (power_budget),
    .power_write         (power_write),
    .power_write_slot    (power_write_slot),
    .slot_power          (slot_power),
    .share_budget        (share_budget),
    .power_sum           (power_sum),
    .share_sum           (share_sum),
    .issue_terms         (issue_terms),
    .word_to             (word_to),
    .last_to             (last_to),
    .abort_wanted        (abort_wanted),
    .watchdog_due        (watchdog_due),
    .record_left         (record_left),
    .watchdog_expired    (watchdog_expired),
    .test_end            (test_end),
    .running             (running),
    .draining            (draining),
    .tower_busy          (tower_busy),
    .tower_mode          (tower_mode),
    .tower_entry         (tower_entry),
    .start_tower         (start_tower),
    .start_valid         (start_valid),
    .start_index         (start_index),
    .start_tower_number  (start_tower_number),
    .start_die_set       (start_die_set),
    .start_mode          (start_mode),
    .failed_valid        (failed_valid),
    .failed_index        (failed_index),
    .failed_tower        (failed_tower),
    .trunk_start_valid   (trunk_start_valid),
    .trunk_start_word    (trunk_start_word),
    .trunk_abort         (trunk_abort),
    .trunk_abort_cause   (trunk_abort_cause)
  );

  // CONFIGURATION
  logic [15:0]            error_sticky;
  logic [15:0]            error_count;
  logic [SLOTS-1:0][15:0] clear_sticky;
  logic [SLOTS-1:0]       clear_count;
  logic [SLOTS-1:0]       entry_refused;
  logic [SLOTS-1:0][2:0]  refused_tower;
  logic [SLOTS-1:0][4:0]  refused_entry;
  logic [SLOTS-1:0][63:0] read_data;

  config_decoder u_config_decoder (
    .clk                 (clk),
    .rst_n               (rst_n),
    .issue_terms         (issue_terms),
    .spine_write         (head_spine_write),
    .spine_abort         (head_spine_abort),
    .slot_address        (slot_address),
    .slot_entry_group    (head_entry_group),
    .slot_entry_low      (head_entry_low),
    .slot_register_hot   (head_register_hot),
    .slot_entry_hot      (head_entry_hot),
    .slot_data           (slot_data),
    .read_data           (read_data),
    .entry_busy          (entry_busy),
    .entry_read          (entry_read),
    .entry_write         (entry_write),
    .entry_write_slot    (entry_write_slot),
    .running             (running),
    .draining            (draining),
    .tower_entry         (tower_entry),
    .last_to             (last_to),
    .abort_wanted        (abort_wanted),
    .power_budget        (power_budget),
    .power_write         (power_write),
    .power_write_slot    (power_write_slot),
    .share_budget        (share_budget),
    .watchdog_limit      (watchdog_limit),
    .limit_zero          (limit_zero),
    .limit_one           (limit_one),
    .error_sticky        (error_sticky),
    .error_count         (error_count),
    .power_sum           (power_sum),
    .share_sum           (share_sum),
    .cycle_count         (cycle_count),
    .clear_sticky        (clear_sticky),
    .clear_count         (clear_count),
    .entry_refused       (entry_refused),
    .refused_tower       (refused_tower),
    .refused_entry       (refused_entry)
  );

  // ERRORS
  logic [SLOTS-1:0][3:0] slot_code;
  logic [SLOTS-1:0]      slot_error;
  logic [SLOTS-1:0][2:0] slot_error_tower;
  logic [SLOTS-1:0][4:0] slot_error_entry;
  logic [SLOTS-1:0]      slot_record_lost;
  logic                  late_record_lost;
  logic                  start_lost;
  logic [15:0]           late_set;
  logic [15:0]           late_lost;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_code[s] = entry_refused[s] ? ERR_ENTRY_BUSY : stream_code[s];
      slot_error[s] = entry_refused[s] | stream_error[s];
      slot_error_tower[s] = entry_refused[s] ? refused_tower[s] : stream_tower[s];
      slot_error_entry[s] = entry_refused[s] ? refused_entry[s] : 5'd31;
    end
    late_set = 16'd0;
    late_set[ERR_NEVER_FITS] = failed_valid;
    late_lost = 16'd0;
    late_lost[ERR_ERROR_LOST] = late_record_lost;
    late_lost[ERR_START_LOST] = start_lost;
  end

  error_register u_error_register (
    .clk           (clk),
    .rst_n         (rst_n),
    .issue_terms   (issue_terms),
    .slot_code     (slot_code),
    .slot_discard  (stream_error),
    .clear_sticky  (clear_sticky),
    .clear_count   (clear_count),
    .late_set      (late_set),
    .watchdog_expired (watchdog_expired),
    .slot_record_lost (slot_record_lost),
    .late_record_lost (late_lost),
    .sticky        (error_sticky),
    .discard_count (error_count)
  );

  // RECORD QUEUES
  logic        error_ready;
  logic [63:0] error_word;
  logic [7:0]  error_sequence;
  logic        error_pop;
  logic        start_ready;
  logic [63:0] start_word;
  logic [7:0]  start_sequence;
  logic        start_pop;
  logic        readback_ready;
  logic [63:0] readback_header;
  logic [63:0] readback_data;
  logic [7:0]  readback_sequence;
  logic        readback_pop;

  record_queues u_record_queues (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cycle_count       (cycle_count),
    .issue_terms       (issue_terms),
    .slot_error        (slot_error),
    .slot_code         (slot_code),
    .slot_error_tower  (slot_error_tower),
    .slot_error_entry  (slot_error_entry),
    .spine_read        (head_spine_read),
    .slot_address      (slot_address),
    .start_valid       (start_valid),
    .start_tower       (start_tower_number),
    .start_index       (start_index),
    .start_die_set     (start_die_set),
    .start_mode        (start_mode),
    .failed_valid      (failed_valid),
    .failed_tower      (failed_tower),
    .failed_index      (failed_index),
    .watchdog_expired  (watchdog_expired),
    .tower_entry       (tower_entry),
    .read_data         (read_data),
    .error_ready       (error_ready),
    .error_word        (error_word),
    .error_sequence    (error_sequence),
    .error_pop         (error_pop),
    .start_ready       (start_ready),
    .start_word        (start_word),
    .start_sequence    (start_sequence),
    .start_pop         (start_pop),
    .readback_ready    (readback_ready),
    .readback_header   (readback_header),
    .readback_data     (readback_data),
    .readback_sequence (readback_sequence),
    .readback_pop      (readback_pop),
    .readback_room     (readback_room),
    .slot_record_lost  (slot_record_lost),
    .late_record_lost  (late_record_lost),
    .start_lost        (start_lost)
  );

  // EGRESS
  egress u_egress (
    .clk               (clk),
    .rst_n             (rst_n),
    .chain_data        (chain_data),
    .chain_valid       (chain_valid),
    .chain_last        (chain_last),
    .chain_ready       (chain_ready),
    .read_release      (read_release),
    .error_ready       (error_ready),
    .error_word        (error_word),
    .error_sequence    (error_sequence),
    .error_pop         (error_pop),
    .start_ready       (start_ready),
    .start_word        (start_word),
    .start_sequence    (start_sequence),
    .start_pop         (start_pop),
    .readback_ready    (readback_ready),
    .readback_header   (readback_header),
    .readback_data     (readback_data),
    .readback_sequence (readback_sequence),
    .readback_pop      (readback_pop),
    .egr_tdata         (egr_tdata),
    .egr_tvalid        (egr_tvalid),
    .egr_tlast         (egr_tlast),
    .egr_tready        (egr_tready)
  );

endmodule
