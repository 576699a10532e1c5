// Error, start and spine read-back record queues of the hub.
module record_queues
  import tam_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [31:0]            cycle_count,
  // events of the clock, the slot events valid only if the beat issues
  input  logic [2:0]             issue_terms,     // head pointer and each entry's issue flag
  input  logic [SLOTS-1:0]       slot_error,
  input  logic [SLOTS-1:0][3:0]  slot_code,
  input  logic [SLOTS-1:0][2:0]  slot_error_tower,
  input  logic [SLOTS-1:0][4:0]  slot_error_entry,
  input  logic [SLOTS-1:0]       spine_read,
  input  logic [SLOTS-1:0][5:0]  slot_address,
  input  logic                   start_valid,
  input  logic [2:0]             start_tower,
  input  logic [4:0]             start_index,
  input  logic [3:0]             start_die_set,
  input  logic                   start_mode,
  input  logic                   failed_valid,
  input  logic [2:0]             failed_tower,
  input  logic [4:0]             failed_index,
  input  logic [TOWERS-1:0]      watchdog_expired,
  input  logic [TOWERS-1:0][4:0] tower_entry,
  input  logic [SLOTS-1:0][63:0] read_data,        // read answers of the slots
  // queue heads
  output logic                   error_ready,
  output logic [63:0]            error_word,
  output logic [7:0]             error_sequence,
  input  logic                   error_pop,
  output logic                   start_ready,
  output logic [63:0]            start_word,
  output logic [7:0]             start_sequence,
  input  logic                   start_pop,
  output logic                   readback_ready,
  output logic [63:0]            readback_header,
  output logic [63:0]            readback_data,
  output logic [7:0]             readback_sequence,
  input  logic                   readback_pop,
  output logic [SLOTS:1]         readback_room,    // bit k: at least k free places
  output logic [SLOTS-1:0]       slot_record_lost, // one clock after the event
  output logic                   late_record_lost, // never-fit or watchdog record
  output logic                   start_lost
);

  localparam int ERROR_DEPTH = 4;
  localparam int START_DEPTH = 8;
  localparam int READBACK_DEPTH = 4;
  localparam int CANDIDATES = SLOTS + 1 + TOWERS;

  // Order keys of the records of one clock, after the slot number of slot records
  localparam logic [2:0] KEY_START = 3'd4;
  localparam logic [2:0] KEY_LATE = 3'd5;

  logic issue;

  assign issue = issue_terms[2] ? issue_terms[1] : issue_terms[0];

  // Saturating counts up to four, as thermometer codes (bit k-1: at least k).
  function automatic logic [3:0] merge_counts(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[0] & b[1]) | (a[1] & b[0]);
    sum[3] = a[3] | b[3] | (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
    return sum;
  endfunction

  // Count of the set bits below each position, as a log-depth prefix network.
  function automatic logic [15:0][3:0] counts_below(input logic [15:0] bits);
    logic [15:0][3:0] inclusive;
    logic [15:0][3:0] merged;
    logic [15:0][3:0] below;
    for (int i = 0; i < 16; i++) begin
      inclusive[i] = {3'd0, bits[i]};
    end
    for (int span = 1; span < 16; span = span * 2) begin
      merged = inclusive;
      for (int i = span; i < 16; i++) begin
        merged[i] = merge_counts(inclusive[i], inclusive[i-span]);
      end
      inclusive = merged;
    end
    below[0] = 4'd0;
    for (int i = 1; i < 16; i++) begin
      below[i] = inclusive[i-1];
    end
    return below;
  endfunction

  // QUEUE STATE
  logic [ERROR_DEPTH-1:0][13:0]    error_record_q;   // code, slot, tower, entry
  logic [ERROR_DEPTH-1:0][31:0]    error_time_q;
  logic [ERROR_DEPTH-1:0][7:0]     error_sequence_q;
  logic [1:0]                      error_write;
  logic [1:0]                      error_read;
  logic [2:0]                      error_count;

  logic [START_DEPTH-1:0][12:0]    start_record_q;   // tower, entry, die set, mode
  logic [START_DEPTH-1:0][31:0]    start_time_q;
  logic [START_DEPTH-1:0][4:0]     start_batch_q;    // the order key is KEY_START
  logic [2:0]                      start_write;
  logic [2:0]                      start_read;
  logic [3:0]                      start_count;

  logic [READBACK_DEPTH-1:0][5:0]  readback_address_q;
  logic [READBACK_DEPTH-1:0][63:0] readback_data_q;
  logic [READBACK_DEPTH-1:0][6:0]  readback_sequence_q;  // batch and slot
  logic [1:0]                      readback_write;
  logic [READBACK_DEPTH-1:0]       readback_issue_hot;   // next place for an answer
  logic [1:0]                      readback_read;
  logic [2:0]                      readback_count;
  logic [2:0]                      readback_reserved;
  logic [4:0]                      batch;            // clocks that queued a record
  logic [ERROR_DEPTH-1:0]          error_read_hot;
  logic [START_DEPTH-1:0]          start_read_hot;
  logic [READBACK_DEPTH-1:0]       readback_read_hot;

  // EVENT REGISTER
  logic [31:0]            ev_time;
  logic [SLOTS-1:0]       ev_slot_error;
  logic [SLOTS-1:0][3:0]  ev_slot_code;
  logic [SLOTS-1:0][2:0]  ev_slot_tower;
  logic [SLOTS-1:0][4:0]  ev_slot_entry;
  logic [SLOTS-1:0]       ev_read;
  logic                   ev_start;
  logic [12:0]            ev_start_record;
  logic                   ev_failed;
  logic [2:0]             ev_failed_tower;
  logic [4:0]             ev_failed_index;
  logic [TOWERS-1:0]      ev_watchdog;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_slot_error <= '0;
      ev_read <= '0;
      ev_start <= 1'b0;
      ev_failed <= 1'b0;
      ev_watchdog <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        ev_slot_error[s] <= issue && slot_error[s];
        ev_read[s] <= issue && spine_read[s];
      end
      ev_start <= start_valid;
      ev_failed <= failed_valid;
      ev_watchdog <= watchdog_expired;
    end
  end

  always_ff @(posedge clk) begin
    ev_time <= cycle_count;
    ev_slot_code <= slot_code;
    ev_slot_tower <= slot_error_tower;
    ev_slot_entry <= slot_error_entry;
    ev_start_record <= {start_tower, start_index, start_die_set, start_mode};
    ev_failed_tower <= failed_tower;
    ev_failed_index <= failed_index;
  end

  // ERROR CANDIDATES IN RECORD ORDER
  // The watchdog entry is read from the tower register one clock after the expiry. It
  // is still valid then, because that tower cannot start again within the drain time.
  logic [CANDIDATES-1:0]           candidate;
  logic [CANDIDATES-1:0][13:0]     candidate_record;
  logic [15:0][3:0]                candidate_rank;
  logic [3:0]                      error_free;       // bit k-1: at least k free places
  logic [CANDIDATES-1:0]           candidate_keep;
  logic [3:0]                      errors_total;
  logic [3:0]                      errors_kept_count;
  logic [2:0]                      errors_kept;
  logic [ERROR_DEPTH-1:0][CANDIDATES-1:0] candidate_hot;
  logic [CANDIDATES-1:0]           record_terms;
  logic [ERROR_DEPTH-1:0][13:0]    queue_record;
  logic [ERROR_DEPTH-1:0][2:0]     error_key;
  logic [ERROR_DEPTH-1:0]          error_place_free;
  logic                            start_keep;
  logic                            any_kept;
  logic [SLOTS-1:0][1:0]           read_rank;
  logic [2:0]                      reads_kept;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      candidate[s] = ev_slot_error[s];
      candidate_record[s] = {ev_slot_code[s], 2'(s), ev_slot_tower[s], ev_slot_entry[s]};
    end
    candidate[SLOTS] = ev_failed;
    candidate_record[SLOTS] = {ERR_NEVER_FITS, 2'd0, ev_failed_tower, ev_failed_index};
    for (int t = 0; t < TOWERS; t++) begin
      candidate[SLOTS+1+t] = ev_watchdog[t];
      candidate_record[SLOTS+1+t] = {ERR_WATCHDOG, 2'd0, 3'(t), tower_entry[t]};
    end

    // keep the first candidates that fit
    for (int k = 0; k < 4; k++) begin
      error_free[k] = 3'(ERROR_DEPTH) - error_count > 3'(k);
    end
    candidate_rank = counts_below(16'(candidate));
    errors_total = merge_counts(candidate_rank[CANDIDATES-1], {3'd0, candidate[CANDIDATES-1]});
    for (int j = 0; j < CANDIDATES; j++) begin
      candidate_keep[j] = candidate[j] && (error_free & ~candidate_rank[j]) != '0;
    end
    errors_kept_count = errors_total & error_free;
    errors_kept = {errors_kept_count[3], errors_kept_count[1] & !errors_kept_count[3],
                   (errors_kept_count[0] & !errors_kept_count[1]) | (errors_kept_count[2] & !errors_kept_count[3])};
    slot_record_lost = candidate[SLOTS-1:0] & ~candidate_keep[SLOTS-1:0];
    late_record_lost = candidate[CANDIDATES-1:SLOTS] != candidate_keep[CANDIDATES-1:SLOTS];

    start_keep = ev_start && start_count != 4'(START_DEPTH);
    start_lost = ev_start && !start_keep;
    any_kept = ev_read != '0 || start_keep || (candidate != '0 && error_free[0]);

    reads_kept = 3'd0;
    for (int s = 0; s < SLOTS; s++) begin
      read_rank[s] = reads_kept[1:0];
      reads_kept = reads_kept + 3'(ev_read[s]);
    end
  end

  // READ ANSWERS
  // Each slot's answer is held in a register of its own in the issue clock, and moves to its
  // place one clock later, when the other records of that clock are ordered and the
  // answers become visible with their sequence number. This keeps the choice of place out
  // of the issue clock.
  logic [2:0]                  reads_issued;
  logic [SLOTS-1:0][5:0]       answer_address;
  logic [SLOTS-1:0][63:0]      answer_data;
  logic [SLOTS-1:0][SLOTS-1:0] place_select;      // the slot whose answer moves to the place
  logic [SLOTS-1:0][5:0]       place_address_next;
  logic [SLOTS-1:0][63:0]      place_answer;

  always_comb begin
    reads_issued = 3'd0;
    for (int s = 0; s < SLOTS; s++) begin
      reads_issued = reads_issued + 3'(spine_read[s]);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_answer
    logic        answer_clk;
    logic [5:0]  address_q;
    logic [63:0] data_q;

    clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (issue & spine_read[s]),
      .test_enable (scan_en),
      .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      address_q <= slot_address[s];
      data_q <= read_data[s];
    end

    assign answer_address[s] = address_q;
    assign answer_data[s] = data_q;
  end

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      place_address_next[p] = 6'd0;
      place_answer[p] = 64'd0;
      for (int s = 0; s < SLOTS; s++) begin
        place_select[p][s] = ev_read[s] && readback_write + read_rank[s] == 2'(p);
        place_address_next[p] = place_address_next[p] | ({6{place_select[p][s]}} & answer_address[s]);
        place_answer[p] = place_answer[p] | ({64{place_select[p][s]}} & answer_data[s]);
      end
    end
  end

  for (genvar p = 0; p < READBACK_DEPTH; p++) begin : g_readback
    logic        place_clk;
    logic [5:0]  place_address;
    logic [63:0] place_data;

    clock_gate u_place_gate (
      .clk         (clk),
      .enable      (place_select[p] != '0),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_address <= place_address_next[p];
      place_data <= place_answer[p];
    end

    assign readback_address_q[p] = place_address;
    assign readback_data_q[p] = place_data;
  end

  // ERROR QUEUE
  // A kept candidate of rank r goes to the place r after the write pointer.
  always_comb begin
    for (int q = 0; q < ERROR_DEPTH; q++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        case (2'(q) - error_write)
          2'd0: candidate_hot[q][j] = candidate_keep[j] && !candidate_rank[j][0];
          2'd1: candidate_hot[q][j] = candidate_keep[j] && candidate_rank[j][0] && !candidate_rank[j][1];
          2'd2: candidate_hot[q][j] = candidate_keep[j] && candidate_rank[j][1] && !candidate_rank[j][2];
          default: candidate_hot[q][j] = candidate_keep[j] && candidate_rank[j][2];
        endcase
      end
      for (int b = 0; b < 14; b++) begin
        for (int j = 0; j < CANDIDATES; j++) begin
          record_terms[j] = candidate_hot[q][j] & candidate_record[j][b];
        end
        queue_record[q][b] = |record_terms;
      end
      error_key[q] = (candidate_hot[q][SLOTS-1:0] != '0) ? {1'b0, queue_record[q][9:8]} : KEY_LATE;
    end
  end

  // A record's sequence number is the count of earlier clocks that queued a record, then
  // its order key within the clock. Records leave in sequence, so the queued ones span at
  // most sixteen such clocks and the numbers compare within half their range.
  // Every free place is written in every clock, so its enable comes from registers and not
  // from the late choice of candidates. No one reads a free place.
  always_comb begin
    for (int q = 0; q < ERROR_DEPTH; q++) begin
      error_place_free[q] = 1'b1;
      for (int k = 0; k < ERROR_DEPTH; k++) begin
        if (3'(k) < error_count && error_read_hot[(q - k + ERROR_DEPTH) % ERROR_DEPTH]) begin
          error_place_free[q] = 1'b0;
        end
      end
    end
  end

  for (genvar q = 0; q < ERROR_DEPTH; q++) begin : g_error
    logic        place_clk;
    logic [13:0] place_record;
    logic [31:0] place_time;
    logic [7:0]  place_sequence;

    clock_gate u_place_gate (
      .clk         (clk),
      .enable      (error_place_free[q]),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_record <= queue_record[q];
      place_time <= ev_time;
      place_sequence <= {batch, error_key[q]};
    end

    assign error_record_q[q] = place_record;
    assign error_time_q[q] = place_time;
    assign error_sequence_q[q] = place_sequence;
  end

  // START QUEUE
  always_ff @(posedge clk) begin
    if (start_keep) begin
      start_record_q[start_write] <= ev_start_record;
      start_time_q[start_write] <= ev_time;
      start_batch_q[start_write] <= batch;
    end
  end

  // READ-BACK SEQUENCE
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (ev_read[s]) begin
        readback_sequence_q[readback_write + read_rank[s]] <= {batch, 2'(s)};
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_write <= 2'd0;
      error_read <= 2'd0;
      error_count <= 3'd0;
      start_write <= 3'd0;
      start_read <= 3'd0;
      start_count <= 4'd0;
      readback_write <= 2'd0;
      readback_issue_hot <= READBACK_DEPTH'(1);
      readback_read <= 2'd0;
      readback_count <= 3'd0;
      readback_reserved <= 3'd0;
      batch <= 5'd0;
      error_read_hot <= ERROR_DEPTH'(1);
      start_read_hot <= START_DEPTH'(1);
      readback_read_hot <= READBACK_DEPTH'(1);
    end else begin
      if (error_pop) begin
        error_read_hot <= {error_read_hot[ERROR_DEPTH-2:0], error_read_hot[ERROR_DEPTH-1]};
      end
      if (start_pop) begin
        start_read_hot <= {start_read_hot[START_DEPTH-2:0], start_read_hot[START_DEPTH-1]};
      end
      if (readback_pop) begin
        readback_read_hot <= {readback_read_hot[READBACK_DEPTH-2:0], readback_read_hot[READBACK_DEPTH-1]};
      end
      error_write <= error_write + errors_kept[1:0];
      error_read <= error_read + 2'(error_pop);
      error_count <= error_count + errors_kept - 3'(error_pop);
      start_write <= start_write + 3'(start_keep);
      start_read <= start_read + 3'(start_pop);
      start_count <= start_count + 4'(start_keep) - 4'(start_pop);
      readback_write <= readback_write + reads_kept[1:0];
      readback_read <= readback_read + 2'(readback_pop);
      readback_count <= readback_count + reads_kept - 3'(readback_pop);
      batch <= batch + 5'(any_kept);
      if (issue) begin
        readback_issue_hot <= (readback_issue_hot << reads_issued[1:0])
                              | (readback_issue_hot >> (3'(READBACK_DEPTH) - 3'(reads_issued[1:0])));
        readback_reserved <= readback_reserved + reads_issued - 3'(readback_pop);
      end else begin
        readback_reserved <= readback_reserved - 3'(readback_pop);
      end
    end
  end

  always_comb begin
    for (int k = 1; k <= SLOTS; k++) begin
      readback_room[k] = 3'(READBACK_DEPTH) - readback_reserved >= 3'(k);
    end
  end

  // HEAD RECORDS
  // The sequence numbers of the heads are held in registers, because they feed the egress
  // arbitration, which is the longer path. After a pop the register takes the next place,
  // or, when the queue runs empty, the first record that this clock queues. A record that
  // enters an empty queue is the first of its kind in the clock.
  logic [2:0] error_first_key;
  logic [1:0] readback_first_slot;
  logic [7:0] error_second_sequence;
  logic [4:0] start_second_batch;
  logic [6:0] readback_second_sequence;
  logic [4:0] start_head_batch;
  logic [6:0] readback_head_sequence;

  always_comb begin
    error_first_key = KEY_LATE;
    readback_first_slot = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (candidate[s]) begin
        error_first_key = 3'(s);
      end
      if (ev_read[s]) begin
        readback_first_slot = 2'(s);
      end
    end
    error_second_sequence = 8'd0;
    for (int q = 0; q < ERROR_DEPTH; q++) begin
      if (error_read_hot[(q + ERROR_DEPTH - 1) % ERROR_DEPTH]) begin
        error_second_sequence = error_second_sequence | error_sequence_q[q];
      end
    end
    start_second_batch = 5'd0;
    for (int q = 0; q < START_DEPTH; q++) begin
      if (start_read_hot[(q + START_DEPTH - 1) % START_DEPTH]) begin
        start_second_batch = start_second_batch | start_batch_q[q];
      end
    end
    readback_second_sequence = 7'd0;
    for (int q = 0; q < READBACK_DEPTH; q++) begin
      if (readback_read_hot[(q + READBACK_DEPTH - 1) % READBACK_DEPTH]) begin
        readback_second_sequence = readback_second_sequence | readback_sequence_q[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (error_pop ? error_count < 3'd2 : error_count == 3'd0) begin
      error_sequence <= {batch, error_first_key};
    end else if (error_pop) begin
      error_sequence <= error_second_sequence;
    end
    if (start_pop ? start_count < 4'd2 : start_count == 4'd0) begin
      start_head_batch <= batch;
    end else if (start_pop) begin
      start_head_batch <= start_second_batch;
    end
    if (readback_pop ? readback_count < 3'd2 : readback_count == 3'd0) begin
      readback_head_sequence <= {batch, readback_first_slot};
    end else if (readback_pop) begin
      readback_head_sequence <= readback_second_sequence;
    end
  end

  // The order keys of the start and read-back heads are constants or slot numbers, so only
  // their varying bits are stored.
  assign start_sequence = {start_head_batch, KEY_START};
  assign readback_sequence = {readback_head_sequence[6:2], 1'b0, readback_head_sequence[1:0]};

  assign error_ready = error_count != 3'd0;
  assign error_word = {REC_ERROR, error_record_q[error_read][7:0], error_record_q[error_read][13:10],
                       error_record_q[error_read][9:8], 14'd0, error_time_q[error_read]};

  assign start_ready = start_count != 4'd0;
  assign start_word = {REC_START, start_record_q[start_read], 15'd0, start_time_q[start_read]};

  assign readback_ready = readback_count != 3'd0;
  assign readback_header = {REC_READBACK, 3'd0, 5'd31, 1'b0, 35'd0, 10'd0, readback_address_q[readback_read]};
  assign readback_data = readback_data_q[readback_read];

endmodule
