// Test state, table reads and the result port of the tile.
module tile_control
  import tam_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_core_n,
  output logic                  rst_n,
  input  logic [4:0]            start_entry,
  input  logic [DIES-1:0]       start_die_set,
  input  logic                  start_broadcast,
  input  logic [15:0]           start_pattern_count,
  input  logic                  shift_last,
  input  logic                  header,
  input  logic                  abort,
  input  logic [1:0]            abort_cause,
  input  logic                  start,
  input  logic                  table_read,
  input  logic [15:0]           table_address,
  input  logic [63:0]           decompressor_read,
  input  logic [63:0]           deskew_read,
  input  logic [63:0]           compactor_read,
  input  logic                  fold_end,
  input  logic [DIES-1:0][63:0] signature,
  output logic                  running,
  output logic                  broadcast,
  output logic [DIES-1:0]       die_set,
  output logic                  lines_enable,
  output logic                  lines_clean,
  output logic                  signatures_move,
  output logic                  str_ready,
  output logic [63:0]           res_data,
  output logic                  res_valid,
  output logic                  res_last,
  input  logic                  res_ready
);

  // RESET AND READY REGISTERS
  logic ready_q;

  always_ff @(posedge clk) begin
    rst_n <= rst_core_n;
    ready_q <= res_ready;
  end

  // TEST STATE
  logic [4:0]  entry;
  logic [15:0] pattern_count;
  logic [16:0] header_count;                           // held at its maximum, never wraps
  logic        abort_command;
  logic        abort_watchdog;
  logic        test_active;                            // from start to the closing fold
  logic        signatures_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      test_active <= 1'b0;
      entry <= '0;
      die_set <= '0;
      broadcast <= 1'b0;
      pattern_count <= '0;
      header_count <= '0;
      abort_command <= 1'b0;
      abort_watchdog <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      test_active <= 1'b1;
      entry <= start_entry;
      die_set <= start_die_set;
      broadcast <= start_broadcast;
      pattern_count <= start_pattern_count;
      header_count <= '0;
      abort_command <= 1'b0;
      abort_watchdog <= 1'b0;
    end else begin
      if (shift_last || abort) begin
        running <= 1'b0;
      end
      if (fold_end) begin
        test_active <= 1'b0;
      end
      if (header && header_count != '1) begin
        header_count <= header_count + 17'd1;
      end
      if (abort) begin
        abort_watchdog <= abort_cause[0];
        abort_command <= abort_cause[1];
      end
    end
  end

  // LINE FLUSH
  // The up lines are not reset. After reset they are flushed with zeros before
  // their stages may reach the lanes, and the stream port stays not ready until
  // then. After a test the lines keep running until the whole mask line holds
  // zeros, so a later and longer tap reads no stale fold markers.
  logic [RTAP_BITS-1:0] flush_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= RTAP_BITS'(DESKEW_DEPTH);
      lines_clean <= 1'b0;
      str_ready <= 1'b0;
    end else begin
      str_ready <= lines_clean;
      if (fold_end) begin
        flush_count <= RTAP_BITS'(RTAP_MAX + 2);
      end else if (flush_count != '0) begin
        flush_count <= flush_count - 1'b1;
      end
      if (flush_count == RTAP_BITS'(1)) begin
        lines_clean <= 1'b1;
      end
    end
  end

  assign lines_enable = test_active | (flush_count != '0);

  // RESULT BUFFER
  logic                  result_full;
  logic [28:0]           result_fields;
  logic [DIES-1:0][63:0] result_signature;
  logic                  count_mismatch;

  assign signatures_move = signatures_waiting & ~result_full;
  // The count has one bit more than the pattern count, so that the largest pattern count
  // plus its closing header matches, and a count past it does not wrap into a match.
  assign count_mismatch = header_count != ({1'b0, pattern_count} + 17'd1);

  always_ff @(posedge clk) begin
    if (signatures_move) begin
      result_fields <= {entry, die_set, broadcast, abort_command, abort_watchdog, count_mismatch,
                        header_count[15:0]};
      result_signature <= signature;
    end
  end

  // READ-BACK BUFFER
  logic        readback_full;
  logic [15:0] readback_address;
  logic [63:0] readback_data;

  always_ff @(posedge clk) begin
    if (table_read) begin
      readback_address <= table_address;
      if (table_address[15:6] == '0) begin
        readback_data <= decompressor_read | deskew_read | compactor_read;
      end else begin
        readback_data <= '0;
      end
    end
  end

  // RESULT PORT
  // The ready input is registered at its pin, so a word is shown for one clock
  // and the next clock tells whether it was taken. An untaken word is shown again.
  logic        sending;
  logic        sending_readback;
  logic        checking;                               // a word was shown in the last clock
  logic [2:0]  word_index;
  logic        taken;
  logic        record_done;
  logic        advance;
  logic        record_begin;
  logic        next_readback;
  logic [2:0]  next_index;
  logic [63:0] readback_word;
  logic [63:0] done_word;
  logic [63:0] next_word;
  logic        next_last;

  assign taken = checking & ready_q;
  assign record_done = taken & res_last;
  assign advance = taken & ~res_last;
  assign record_begin = ~sending & (readback_full | result_full);
  assign next_readback = record_begin ? readback_full : sending_readback;
  assign next_index = record_begin ? 3'd0 : word_index + 3'd1;

  assign readback_word = (next_index == 3'd0) ? {REC_READBACK, 3'b000, 5'd31, 1'b1, 35'b0, readback_address}
                                              : readback_data;
  assign done_word = (next_index == 3'd0) ? {REC_DONE, 3'b000, result_fields, 28'b0}
                                          : result_signature[2'(next_index - 3'd1)];
  assign next_word = next_readback ? readback_word : done_word;
  assign next_last = next_readback ? (next_index != 3'd0) : (next_index == 3'd4);

  always_ff @(posedge clk) begin
    if (record_begin || advance) begin
      res_data <= next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      signatures_waiting <= 1'b0;
      result_full <= 1'b0;
      readback_full <= 1'b0;
      sending <= 1'b0;
      sending_readback <= 1'b0;
      checking <= 1'b0;
      word_index <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      if (fold_end) begin
        signatures_waiting <= 1'b1;
      end else if (signatures_move) begin
        signatures_waiting <= 1'b0;
      end

      if (signatures_move) begin
        result_full <= 1'b1;
      end else if (record_done && !sending_readback) begin
        result_full <= 1'b0;
      end

      if (table_read) begin
        readback_full <= 1'b1;
      end else if (record_done && sending_readback) begin
        readback_full <= 1'b0;
      end

      if (record_begin) begin
        sending <= 1'b1;
        sending_readback <= readback_full;
      end else if (record_done) begin
        sending <= 1'b0;
      end

      if (record_begin || advance) begin
        word_index <= next_index;
        res_last <= next_last;
      end

      res_valid <= record_begin | advance | (checking & ~ready_q);
      checking <= res_valid;
    end
  end

endmodule
