`timescale 1ns/1ps

// Self-checking top-level testbench of tam_top, driven by the reference model's cases.
module tam_top_tb;

  // SIZES
  localparam int TOWERS = 8;
  localparam int LANES = 64;
  localparam int DIES = 4;
  localparam int MAX_DEPTH = 24;  // largest legal deskew depth
  int DESKEW_DEPTH = MAX_DEPTH;    // the case's depth, from meta word 14
  int DRAIN_CLOCKS = 2 * MAX_DEPTH + 16;
  localparam int ENTRIES = 24;
  localparam int MAX_BEATS = 1 << 18;   // the header count tests of the errors run take 131,075
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_EVENTS = 1 << 20;
  localparam int MAX_STARTS = 32;
  localparam int RESET_CLOCKS = 8;
  localparam int READY_LIMIT = 256;
  // ing_tready is first high in clock r + DESKEW_DEPTH + READY_AFTER_FLUSH, where r is the
  // clock in which rst_core_n rises. The tiles' flush takes DESKEW_DEPTH of those clocks.
  localparam int READY_AFTER_FLUSH = 14;
  localparam int CHECK_LAG = 40;
  localparam int MAX_MISMATCHES = 6;
  localparam int STALL_LIMIT = 20000;
  localparam int RUN_LIMIT = 1 << 30;
  localparam int SEGMENT_GAP = 4;
  localparam logic [511:0] ODD_LANES = {256{2'b10}};

  // DESIGN PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [511:0] ing_tdata = '0;
  logic [31:0]  ing_tuser = '0;
  logic         ing_tvalid = 1'b0;
  logic         ing_tready;
  logic [63:0]  egr_tdata;
  logic         egr_tvalid;
  logic         egr_tlast;
  logic         egr_tready = 1'b0;
  logic [511:0] elv_up;
  logic [511:0] elv_dn = '0;
  logic [7:0]   elv_strobe;
  logic [7:0]   elv_capture;
  logic         scan_en = 1'b0;
  logic [75:0]  scan_in = '0;
  logic [75:0]  scan_out;

  tam_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .ing_tdata   (ing_tdata),
    .ing_tuser   (ing_tuser),
    .ing_tvalid  (ing_tvalid),
    .ing_tready  (ing_tready),
    .egr_tdata   (egr_tdata),
    .egr_tvalid  (egr_tvalid),
    .egr_tlast   (egr_tlast),
    .egr_tready  (egr_tready),
    .elv_up      (elv_up),
    .elv_dn      (elv_dn),
    .elv_strobe  (elv_strobe),
    .elv_capture (elv_capture),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // CASE FILES
  string test_name;
  string case_dir;
  logic [31:0]  meta [16];
  logic [575:0] beats [MAX_BEATS];
  logic [151:0] records [MAX_WORDS];
  logic [127:0] events [MAX_EVENTS];
  logic [7:0]   stack [512];

  int beat_count;
  int word_count;
  int event_count;
  int tail_clocks;
  bit timing_exact;
  bit random_ready;
  bit egress_hold;
  bit has_reset;
  int hold_clock;
  int hold_clocks;
  int reset_clock;
  int reset_clocks;
  int reset_beat;
  logic [31:0] expected_errors;
  logic [31:0] expected_discards;
  logic [7:0] measured_towers;
  int figure_kind;
  bit loaded = 1'b0;
  int run_limit = RUN_LIMIT;

  function automatic bit file_present(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // FAILURE REPORTING
  int cycle = 0;
  int t0 = -1;
  int mismatches = 0;
  string first_reason = "";

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "BENCH FAIL %s", reason);
  endtask

  task automatic mismatch(input string port, input logic [63:0] expected, input logic [63:0] seen,
                          input string note);
    mismatches++;
    $display("MISMATCH clock %0d port %s expected %016h seen %016h %s", cycle - t0, port, expected,
             seen, note);
    if (first_reason == "")
      first_reason = $sformatf("%s at clock %0d: %s", port, cycle - t0, note);
    if (mismatches >= MAX_MISMATCHES)
      fail(first_reason);
  endtask

  // RUN CONTROL
  typedef enum int {IN_RESET, WAIT_T0, RUNNING, DONE} phase_t;

  phase_t phase = IN_RESET;
  int     first_t0 = -1;
  int     release_clock = 0;
  int     ready_delay = -1;
  int     beat_next = 0;
  int     beat_end = 0;
  int     last_take = 0;
  int     end_at = -1;
  int     reset_at = -1;
  bit     reset_done = 1'b0;

  // LOAD CASE
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    case_dir = {"tests/cases/", test_name, "/"};

    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
    end

    foreach (meta[i])
      meta[i] = 32'hFFFF_FFFF;
    if (!file_present({case_dir, "meta.hex"}))
      fail({"missing ", case_dir, "meta.hex"});
    $readmemh({case_dir, "meta.hex"}, meta, 0, 14);
    if (meta[13] > 2 || meta[14] < 8 || meta[14] > MAX_DEPTH)
      fail("meta.hex is short or malformed");
    DESKEW_DEPTH = int'(meta[14]);
    DRAIN_CLOCKS = 2 * DESKEW_DEPTH + 16;

    beat_count = meta[0];
    word_count = meta[1];
    event_count = meta[2];
    tail_clocks = meta[3];
    timing_exact = meta[4][0];
    random_ready = meta[4][1];
    egress_hold = meta[4][2];
    has_reset = meta[4][3];
    hold_clock = meta[5];
    hold_clocks = meta[6];
    reset_clock = meta[7];
    reset_clocks = meta[8];
    reset_beat = meta[9];
    expected_errors = meta[10];
    expected_discards = meta[11];
    measured_towers = meta[12][7:0];
    figure_kind = meta[13];

    if (beat_count > MAX_BEATS || word_count > MAX_WORDS || event_count > MAX_EVENTS)
      fail("case larger than the bench's arrays");
    if (has_reset && (reset_beat > beat_count || reset_clocks < 1))
      fail("meta.hex reset fields out of range");

    if (!file_present({case_dir, "ingress.hex"}) || !file_present({case_dir, "records.hex"})
        || !file_present({case_dir, "elevator.hex"}) || !file_present({case_dir, "stack.hex"}))
      fail({"missing case files in ", case_dir});

    // A file shorter than meta.hex says only warns in $readmemh, so the last word of each is
    // preset to all ones, which no case word can be, and checked afterwards.
    if (beat_count > 0) begin
      beats[beat_count - 1] = '1;
      $readmemh({case_dir, "ingress.hex"}, beats, 0, beat_count - 1);
      if (beats[beat_count - 1] == '1)
        fail("ingress.hex is shorter than meta.hex says");
    end
    if (word_count > 0) begin
      records[word_count - 1] = '1;
      $readmemh({case_dir, "records.hex"}, records, 0, word_count - 1);
      if (records[word_count - 1] == '1)
        fail("records.hex is shorter than meta.hex says");
    end
    if (event_count > 0) begin
      events[event_count - 1] = '1;
      $readmemh({case_dir, "elevator.hex"}, events, 0, event_count - 1);
      if (events[event_count - 1] == '1)
        fail("elevator.hex is shorter than meta.hex says");
    end
    stack[511] = '1;
    $readmemh({case_dir, "stack.hex"}, stack, 0, 511);
    if (stack[511] == '1)
      fail("stack.hex is short");

    // Watchdog: the last beat's earliest clock, a generous wait per beat, the tail and both
    // resets, in clocks from the start of simulation.
    run_limit = RESET_CLOCKS + READY_LIMIT + 64 * beat_count + tail_clocks + STALL_LIMIT;
    if (beat_count > 0)
      run_limit += int'(beats[beat_count - 1][575:544]);
    if (has_reset)
      run_limit += reset_clock + reset_clocks + READY_LIMIT;

    build_stack();
    $display("case %s: %0d beats, %0d record words, %0d elevator events, flags %h", test_name,
             beat_count, word_count, event_count, meta[4]);
    loaded = 1'b1;
  end

  // STACK MODEL
  logic [511:0] up_history [64];
  logic [7:0]   strobe_history [64];
  logic [511:0] return_mask [64];
  logic [511:0] unknown_lanes;
  bit           return_used [64];

  function automatic void build_stack();
    foreach (return_mask[r]) begin
      return_mask[r] = '0;
      return_used[r] = 1'b0;
    end
    unknown_lanes = '0;
    for (int i = 0; i < 512; i++) begin
      return_mask[stack[i][5:0]][i] = 1'b1;
      return_used[stack[i][5:0]] = 1'b1;
      unknown_lanes[i] = stack[i][7];
    end
    foreach (up_history[i]) begin
      up_history[i] = '0;
      strobe_history[i] = '0;
    end
  endfunction

  function automatic logic [511:0] stack_return(input int clock);
    logic [511:0] value;
    logic [511:0] noise;
    value = '0;
    for (int r = 0; r < 64; r++)
      if (return_used[r])
        value |= up_history[(clock - r) & 63] & return_mask[r];
    value ^= ODD_LANES;
    for (int i = 0; i < 16; i++)
      noise[32*i +: 32] = $urandom;
    return (value & ~unknown_lanes) | (noise & unknown_lanes);
  endfunction

  // TILE TABLES AS PROGRAMMED
  logic [4:0]  up_delay [TOWERS][LANES];
  logic [1:0]  lane_die [TOWERS][LANES];
  logic [3:0]  lane_channel [TOWERS][4][LANES];
  logic [4:0]  strobe_delay [TOWERS];
  logic [63:0] delay_lanes [TOWERS][MAX_DEPTH];
  logic [63:0] die_lanes [TOWERS][DIES];
  int          die_max_delay [TOWERS][DIES];

  function automatic logic [4:0] clamp_delay(input logic [4:0] value);
    return (int'(value) >= DESKEW_DEPTH) ? 5'(DESKEW_DEPTH - 1) : value;
  endfunction

  function automatic void rebuild_lanes(input int t);
    for (int u = 0; u < MAX_DEPTH; u++)
      delay_lanes[t][u] = '0;
    for (int d = 0; d < DIES; d++) begin
      die_lanes[t][d] = '0;
      die_max_delay[t][d] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      delay_lanes[t][int'(up_delay[t][l])][l] = 1'b1;
      die_lanes[t][lane_die[t][l]][l] = 1'b1;
      if (int'(up_delay[t][l]) > die_max_delay[t][lane_die[t][l]])
        die_max_delay[t][lane_die[t][l]] = int'(up_delay[t][l]);
    end
  endfunction

  function automatic void clear_tables();
    for (int t = 0; t < TOWERS; t++) begin
      for (int l = 0; l < LANES; l++) begin
        up_delay[t][l] = '0;
        lane_die[t][l] = '0;
        for (int m = 0; m < 4; m++)
          lane_channel[t][m][l] = '0;
      end
      strobe_delay[t] = '0;
      rebuild_lanes(t);
    end
  endfunction

  function automatic void tile_write(input int t, input int address, input logic [63:0] data);
    if (address < 16) begin
      for (int i = 0; i < 16; i++)
        lane_channel[t][address / 4][16 * (address % 4) + i] = data[4*i +: 4];
    end else if (address >= 'h10 && address <= 'h17) begin
      for (int i = 0; i < 8; i++)
        up_delay[t][8 * (address - 'h10) + i] = clamp_delay(data[8*i +: 5]);
      rebuild_lanes(t);
    end else if (address == 'h20 || address == 'h21) begin
      for (int i = 0; i < 32; i++)
        lane_die[t][32 * (address - 'h20) + i] = data[2*i +: 2];
      rebuild_lanes(t);
    end else if (address == 'h23) begin
      strobe_delay[t] = clamp_delay(data[4:0]);
    end
  endfunction

  // STARTS AS REPORTED
  int         start_clock [TOWERS][MAX_STARTS];
  logic [3:0] start_dies [TOWERS][MAX_STARTS];
  bit         start_mode [TOWERS][MAX_STARTS];
  int         start_total [TOWERS];
  int         wait_from = RUN_LIMIT;  // first take clock after which a beat may wait

  function automatic void note_wait(input int clock);
    if (clock < wait_from)
      wait_from = clock;
  endfunction

  function automatic int test_at(input int t, input int clock);
    for (int n = start_total[t] - 1; n >= 0 && n >= start_total[t] - MAX_STARTS; n--)
      if (start_clock[t][n % MAX_STARTS] < clock)
        return n % MAX_STARTS;
    return -1;
  endfunction

  // STREAM AS SENT
  // A tile write takes effect only while its tower is idle. The bench takes a tower as busy
  // from its latest reported start until DRAIN_CLOCKS after the test's last word, abort or
  // watchdog expiry, and leaves its own copy of the tables alone for writes in that window.
  int          end_clock [TOWERS];
  logic [2:0]  entry_tower [ENTRIES];
  bit          may_broadcast [TOWERS];  // a broadcast entry was written for the tower
  int          last_data [TOWERS];

  logic [127:0] word_at [TOWERS][128];  // data word whose first shift cycle is in pipeline clock p
  int           word_take [TOWERS][128];
  bit           word_valid [TOWERS][128];
  logic [1:0]   header_select [TOWERS][128];
  bit           header_valid [TOWERS][128];

  function automatic void clear_stream();
    for (int t = 0; t < TOWERS; t++) begin
      end_clock[t] = -(DRAIN_CLOCKS + 8);
      may_broadcast[t] = 1'b0;
      last_data[t] = -8;
      for (int p = 0; p < 128; p++) begin
        word_valid[t][p] = 1'b0;
        header_valid[t][p] = 1'b0;
      end
    end
    foreach (entry_tower[e])
      entry_tower[e] = '0;
  endfunction

  function automatic bit tower_busy(input int t, input int issue);
    int test;
    test = test_at(t, issue + 1);
    if (test < 0)
      return 1'b0;
    if (end_clock[t] < start_clock[t][test])
      return 1'b1;
    return issue <= end_clock[t] + DRAIN_CLOCKS;
  endfunction

  // Beat taken in clock a. Without waits it issues in a+1, reaches tile t in a+3+t/2, and its
  // first shift cycle enters the tile pipeline in a+4+t/2.
  function automatic void decode_beat(input logic [511:0] data, input logic [31:0] user,
                                      input int a);
    bit addressed [TOWERS];
    foreach (addressed[t])
      addressed[t] = 1'b0;
    for (int s = 0; s < 4; s++) begin
      logic [7:0]   descriptor;
      logic [127:0] word;
      logic [3:0]   op;
      logic [3:0]   target;
      int           address;
      int           t;
      int           p;
      descriptor = user[8*s +: 8];
      word = data[128*s +: 128];
      op = word[127:124];
      target = word[123:120];
      address = int'(word[111:96]);
      t = int'(descriptor[4:2]);
      p = (a + 4 + t / 2) & 127;
      if (descriptor[1:0] == 2'd0)
        continue;
      if (descriptor[1:0] == 2'd3 && target == 4'd0) begin
        if (descriptor[7:5] != 3'd0)
          continue;
        if (op == 4'd1)
          note_wait(a);
        if (op == 4'd0 && address < ENTRIES && word[60]) begin
          entry_tower[address] = word[58:56];
          if (word[51])
            may_broadcast[word[58:56]] = 1'b1;
        end
        if (op == 4'd2 && address < ENTRIES)
          end_clock[entry_tower[address]] = a + 1;
        continue;
      end
      if (addressed[t])
        continue;
      addressed[t] = 1'b1;
      if (descriptor[1:0] != 2'd3 && may_broadcast[t] && a - last_data[t] < 4)
        note_wait(a);
      case (descriptor[1:0])
        2'd1: begin
          header_valid[t][p] = 1'b1;
          header_select[t][p] = descriptor[7:6];
        end
        2'd2: begin
          if (descriptor[7:6] != 2'd0)
            continue;
          word_valid[t][p] = 1'b1;
          word_at[t][p] = word;
          word_take[t][p] = a;
          last_data[t] = a;
          if (descriptor[5])
            end_clock[t] = a + 1;
        end
        default: begin
          if (descriptor[7:5] != 3'd0 || target != 4'd1)
            continue;
          if (op == 4'd1)
            note_wait(a);
          if (op == 4'd0 && !tower_busy(t, a + 1))
            tile_write(t, address, word[63:0]);
        end
      endcase
    end
  endfunction

  // EGRESS RECORDS
  int          next_word [9];
  int          words_matched = 0;
  int          record_position = 0;
  int          record_length = 0;
  int          record_source = 0;
  bit          record_error_register = 1'b0;
  bit          error_register_seen = 1'b0;
  logic [63:0] error_register;
  bit          previous_stalled = 1'b0;
  logic [63:0] previous_data;
  bit          previous_last;
  int          cut_records = 0;
  int          reset_transfers = 0;

  function automatic int source_slot(input int source);
    return (source == 0) ? 0 : 1 + (source & 7);
  endfunction

  function automatic int find_word(input int source, input int from);
    for (int i = from; i < word_count; i++)
      if (int'(records[i][143:136]) == source)
        return i;
    return word_count;
  endfunction

  task automatic take_egress(input logic [63:0] data, input bit last);
    int          slot;
    int          index;
    logic [63:0] mask;
    logic [63:0] expected;
    if (record_position == 0) begin
      case (data[63:60])
        4'd1, 4'd3: record_length = 1;
        4'd2: record_length = 5;
        4'd4: record_length = 2;
        default: record_length = 0;
      endcase
      record_source = (data[63:60] == 4'd2 || (data[63:60] == 4'd4 && data[51]))
                      ? 'h10 + int'(data[59:57]) : 0;
      record_error_register = data[63:60] == 4'd4 && !data[51] && data[15:0] == 16'h0023;
      if (record_length == 0)
        mismatch("egr_tdata", 64'd0, data, "record header of unknown kind");
      if (data[63:60] == 4'd3 && data[51:48] == 4'd7)
        end_clock[data[59:57]] = t0 + int'(data[31:0]);
      if (data[63:60] == 4'd1) begin
        int t;
        int n;
        t = int'(data[59:57]);
        n = start_total[t] % MAX_STARTS;
        start_clock[t][n] = t0 + int'(data[31:0]);
        start_dies[t][n] = data[51:48];
        start_mode[t][n] = data[47];
        start_total[t]++;
      end
    end

    slot = source_slot(record_source);
    index = find_word(record_source, next_word[slot]);
    if (index >= word_count) begin
      mismatch("egr_tdata", 64'd0, data,
               $sformatf("extra word %0d of a record from source %02h", record_position,
                         record_source));
    end else begin
      next_word[slot] = index + 1;
      words_matched++;
      mask = records[index][127:64];
      expected = records[index][63:0];
      if (!timing_exact && record_position == 0 && (data[63:60] == 4'd1 || data[63:60] == 4'd3))
        mask[31:0] = '0;
      if (((data ^ expected) & mask) != 0)
        mismatch("egr_tdata", expected, data,
                 $sformatf("record word %0d of source %02h (case word %0d)", record_position,
                           record_source, index));
      if (last != (records[index][135:128] != 0))
        mismatch("egr_tlast", 64'(records[index][135:128] != 0), 64'(last),
                 $sformatf("source %02h case word %0d", record_source, index));
    end

    if (record_error_register && record_position == 1) begin
      error_register_seen = 1'b1;
      error_register = data;
    end

    if (record_length != 0 && last != (record_position == record_length - 1))
      mismatch("egr_tlast", 64'(record_position == record_length - 1), 64'(last),
               $sformatf("record of kind %0d framed wrongly at word %0d", data[63:60],
                         record_position));
    if (last || record_position >= 4)
      record_position = 0;
    else
      record_position++;
  endtask

  // ELEVATOR EVENTS
  int event_next = 0;
  int tower_next [TOWERS];
  int late_events = 0;
  int segment_end = -1;

  // Event clocks count from T0 and start again from the new T0 after a reset, so the file is
  // made of segments, each sorted by clock.
  function automatic int find_segment_end(input int from);
    for (int i = from + 1; i < event_count; i++)
      if (events[i][127:96] < events[i - 1][127:96])
        return i;
    return event_count;
  endfunction

  function automatic int find_event(input int t, input int from);
    for (int i = from; i < event_count; i++)
      if (int'(events[i][95:88]) == t)
        return i;
    return event_count;
  endfunction

  task automatic check_elevator(input int clock, input logic [511:0] up, input logic [7:0] strobe,
                                input logic [7:0] capture);
    if (timing_exact) begin
      if (segment_end < 0)
        segment_end = find_segment_end(event_next);
      while (event_next < segment_end && int'(events[event_next][127:96]) < clock) begin
        mismatch("elv_up", events[event_next][63:0], 64'd0,
                 $sformatf("event of tower %0d for clock %0d not met", events[event_next][95:88],
                           events[event_next][127:96]));
        event_next++;
      end
      for (int t = 0; t < TOWERS; t++) begin
        logic [63:0] expected_up;
        logic [1:0]  expected_flags;
        expected_up = '0;
        expected_flags = '0;
        if (event_next < segment_end && int'(events[event_next][127:96]) == clock
            && int'(events[event_next][95:88]) == t) begin
          expected_up = events[event_next][63:0];
          expected_flags = events[event_next][81:80];
          event_next++;
        end
        if (up[64*t +: 64] != expected_up)
          mismatch($sformatf("elv_up[%0d]", t), expected_up, up[64*t +: 64], "elevator event");
        if ({capture[t], strobe[t]} != expected_flags)
          mismatch($sformatf("elv_capture_strobe[%0d]", t), 64'(expected_flags),
                   64'({capture[t], strobe[t]}), "elevator event");
      end
      if (event_next < segment_end && int'(events[event_next][127:96]) == clock)
        fail($sformatf("elevator.hex is not sorted by clock and tower at event %0d", event_next));
    end else begin
      for (int t = 0; t < TOWERS; t++) begin
        if (up[64*t +: 64] == 0 && !strobe[t] && !capture[t])
          continue;
        tower_next[t] = find_event(t, tower_next[t]);
        if (tower_next[t] >= event_count) begin
          mismatch($sformatf("elv_up[%0d]", t), 64'd0, up[64*t +: 64], "event beyond the case");
        end else begin
          if (up[64*t +: 64] != events[tower_next[t]][63:0]
              || {capture[t], strobe[t]} != events[tower_next[t]][81:80])
            mismatch($sformatf("elv_up[%0d]", t), events[tower_next[t]][63:0], up[64*t +: 64],
                     $sformatf("event %0d, capture and strobe expected %b seen %b", tower_next[t],
                               events[tower_next[t]][81:80], {capture[t], strobe[t]}));
          tower_next[t]++;
        end
      end
    end
  endtask

  // EXACT LATENCY
  // Pipeline clock p is checked CHECK_LAG clocks later, once every lane of it has left. A shift
  // whose strobe is seen must carry the stimulus of the word that the bench sent for that clock.
  // The check is asserted in the latency run, whose stream never waits, and elsewhere for words
  // taken before the first clock in which a beat could wait (a read, a word for a tower with a
  // broadcast entry within four clocks of its previous data word, or ing_tready low) and before
  // any reset.
  int latency_checks = 0;
  int latency_skipped = 0;
  logic [1:0] current_select [TOWERS];

  function automatic bit exact_latency(input int take);
    if (test_name == "latency")
      return 1'b1;
    return !reset_done && take < wait_from;
  endfunction

  task automatic check_latency(input int p);
    for (int t = 0; t < TOWERS; t++) begin
      int          slot;
      int          test;
      int          shift;
      int          first;
      bit          broadcast;
      bit          strobe_seen;
      logic [63:0] expected;
      logic [63:0] seen;
      logic [63:0] in_set;
      slot = p & 127;
      test = test_at(t, p);
      broadcast = test >= 0 && start_mode[t][test];
      strobe_seen = strobe_history[(p + 1 + int'(strobe_delay[t])) & 63][t];
      shift = -1;
      first = slot;
      if (broadcast) begin
        for (int k = 3; k >= 0; k--)
          if (word_valid[t][(p - k) & 127]) begin
            shift = k;
            first = (p - k) & 127;
          end
      end else if (word_valid[t][slot]) begin
        shift = 0;
      end

      if (strobe_seen && shift < 0) begin
        if (exact_latency(p - 4 - t / 2))
          mismatch($sformatf("elv_strobe[%0d]", t), 64'd0, 64'd1,
                   $sformatf("strobe for pipeline clock %0d with no word sent for it", p - t0));
        else
          latency_skipped++;
      end else if (strobe_seen && (test < 0 || !exact_latency(word_take[t][first]))) begin
        latency_skipped++;
      end else if (strobe_seen) begin
        in_set = '0;
        for (int d = 0; d < DIES; d++)
          if (start_dies[t][test][d])
            in_set |= die_lanes[t][d];
        for (int l = 0; l < LANES; l++) begin
          if (broadcast)
            expected[l] = word_at[t][first][32 * shift + 2 * int'(lane_channel[t][current_select[t]][l])];
          else
            expected[l] = word_at[t][first][2 * l];
        end
        expected &= in_set;
        seen = '0;
        for (int u = 0; u < DESKEW_DEPTH; u++)
          seen |= up_history[(p + 1 + u) & 63][64*t +: 64] & delay_lanes[t][u];
        latency_checks++;
        if (seen != expected)
          mismatch($sformatf("elv_up[%0d]", t), expected, seen,
                   $sformatf("shift %0d of the word taken in clock %0d, each lane at its up delay",
                             shift, word_take[t][first] - t0));
      end

      if (header_valid[t][slot])
        current_select[t] = header_select[t][slot];
      word_valid[t][(p - 4) & 127] = 1'b0;
      header_valid[t][slot] = 1'b0;
    end
  endtask

  // CAPTURE ORDER
  // A capture in clock x follows the last strobe of its pattern in clock xs. That shift entered
  // the pipeline in xs-1-S and left lane l in xs-S+U(l), so x must be no earlier than that for
  // every lane whose die is in the test's die set.
  int pattern_strobe [TOWERS];
  int capture_checks = 0;
  int capture_unknown = 0;

  task automatic check_capture(input int t, input int x);
    int test;
    int latest;
    if (pattern_strobe[t] < 0)
      return;
    test = test_at(t, pattern_strobe[t] - 1 - int'(strobe_delay[t]));
    if (test < 0) begin
      capture_unknown++;
      return;
    end
    latest = pattern_strobe[t] - int'(strobe_delay[t]);
    for (int d = 0; d < DIES; d++)
      if (start_dies[t][test][d] && pattern_strobe[t] - int'(strobe_delay[t]) + die_max_delay[t][d] > latest)
        latest = pattern_strobe[t] - int'(strobe_delay[t]) + die_max_delay[t][d];
    capture_checks++;
    if (x < latest)
      mismatch($sformatf("elv_capture[%0d]", t), 64'(latest - t0), 64'(x - t0),
               "capture before the last shift of its pattern left every lane of the die set");
  endtask

  // SHIFT RATE
  int segment_first [TOWERS];
  int segment_last [TOWERS];
  int segment_strobes [TOWERS];
  longint total_strobes [TOWERS];
  longint total_clocks [TOWERS];

  function automatic void close_segment(input int t);
    if (segment_strobes[t] > 0) begin
      total_strobes[t] += longint'(segment_strobes[t]);
      total_clocks[t] += longint'(segment_last[t]) - longint'(segment_first[t]) + 1;
    end
    segment_strobes[t] = 0;
  endfunction

  // A gap of more than SEGMENT_GAP clocks without a strobe is taken as the end of a test, so
  // the unload run of one test and the first pattern of the next are measured apart.
  function automatic void count_strobe(input int t, input int x);
    if (segment_strobes[t] > 0 && x - segment_last[t] > SEGMENT_GAP)
      close_segment(t);
    if (segment_strobes[t] == 0)
      segment_first[t] = x;
    segment_last[t] = x;
    segment_strobes[t]++;
  endfunction

  task automatic start_reset(input int clock);
    rst_core_n = 1'b0;
    ing_tvalid = 1'b0;
    phase = IN_RESET;
    reset_at = clock;
    if (timing_exact && t0 >= 0) begin
      if (segment_end < 0)
        segment_end = find_segment_end(event_next);
      while (event_next < segment_end && int'(events[event_next][127:96]) >= clock - t0) begin
        late_events++;
        mismatch("elv_up", events[event_next][63:0], 64'd0,
                 $sformatf("event of tower %0d for clock %0d falls after the reset",
                           events[event_next][95:88], events[event_next][127:96]));
        event_next++;
      end
      segment_end = -1;
    end
    if (record_position != 0) begin
      cut_records++;
      record_position = 0;
    end
    previous_stalled = 1'b0;
    clear_tables();
    clear_stream();
    for (int t = 0; t < TOWERS; t++) begin
      close_segment(t);
      start_total[t] = 0;
      pattern_strobe[t] = -1;
      current_select[t] = '0;
    end
  endtask

  initial begin
    for (int t = 0; t < TOWERS; t++) begin
      tower_next[t] = 0;
      segment_strobes[t] = 0;
      total_strobes[t] = 0;
      total_clocks[t] = 0;
    end
    foreach (next_word[s])
      next_word[s] = 0;
    start_reset(0);
  end

  always @(negedge clk_core) begin
    if (loaded && phase != DONE)
      step();
    cycle++;
  end

  // Inputs change at the falling edge and outputs are sampled there, so every value seen or
  // driven here is the one of clock `cycle`.
  task automatic step();
    logic [511:0] up;
    logic [7:0]   strobe;
    logic [7:0]   capture;
    bit           taken;

    up = elv_up;
    strobe = elv_strobe;
    capture = elv_capture;
    up_history[cycle & 63] = (first_t0 < 0) ? '0 : up;
    strobe_history[cycle & 63] = (first_t0 < 0) ? '0 : strobe;
    elv_dn = stack_return(cycle);

    if (cycle > run_limit)
      fail($sformatf("watchdog: run still going after %0d clocks", run_limit));

    // reset sequence
    if (phase == IN_RESET && cycle >= reset_at + (first_t0 < 0 ? RESET_CLOCKS : reset_clocks)) begin
      rst_core_n = 1'b1;
      phase = WAIT_T0;
      release_clock = cycle;
    end
    if (phase == RUNNING && has_reset && !reset_done && cycle - t0 == reset_clock) begin
      if (beat_next < reset_beat)
        $display("note: %0d beats before the reset were never taken", reset_beat - beat_next);
      reset_done = 1'b1;
      start_reset(cycle);
    end
    // The first clock of the initial reset is left unjudged because flops start at random in
    // gate-level runs. A reset asserted mid-traffic falls mid-clock, so it is judged from the
    // next clock, the first whose edge samples it.
    if (!rst_core_n && cycle > reset_at && cycle >= 2 && ing_tready)
      fail($sformatf("ing_tready high during reset in clock %0d", cycle));

    if (phase == WAIT_T0 && ing_tready) begin
      ready_delay = cycle - release_clock;
      if (ready_delay != DESKEW_DEPTH + READY_AFTER_FLUSH)
        fail($sformatf("ing_tready rose %0d clocks after rst_core_n, expected %0d", ready_delay,
                       DESKEW_DEPTH + READY_AFTER_FLUSH));
      if (first_t0 >= 0) begin
        beat_next = reset_beat;
        beat_end = beat_count;
      end else begin
        first_t0 = cycle;
        beat_end = has_reset ? reset_beat : beat_count;
      end
      t0 = cycle;
      last_take = cycle;
      phase = RUNNING;
    end else if (phase == WAIT_T0 && cycle - release_clock > READY_LIMIT) begin
      fail("ing_tready never rose after reset");
    end

    // egress
    if (phase == RUNNING) begin
      egr_tready = 1'b1;
      if (random_ready)
        egr_tready = $urandom_range(3) != 0;
      if (egress_hold && cycle - t0 >= hold_clock && cycle - t0 < hold_clock + hold_clocks)
        egr_tready = 1'b0;
    end else begin
      egr_tready = 1'b0;
    end
    if (rst_core_n && previous_stalled) begin
      if (!egr_tvalid)
        mismatch("egr_tvalid", 64'd1, 64'd0, "valid dropped before the word was taken");
      else if (egr_tdata != previous_data || egr_tlast != previous_last)
        mismatch("egr_tdata", previous_data, egr_tdata, "word changed while egr_tready was low");
    end
    previous_stalled = rst_core_n && egr_tvalid && !egr_tready;
    previous_data = egr_tdata;
    previous_last = egr_tlast;
    if (egr_tvalid && egr_tready) begin
      if (rst_core_n)
        take_egress(egr_tdata, egr_tlast);
      else
        reset_transfers++;
    end

    // ingress
    taken = 1'b0;
    ing_tvalid = 1'b0;
    if (phase == RUNNING && beat_next < beat_end
        && cycle - t0 >= int'(beats[beat_next][575:544])) begin
      ing_tvalid = 1'b1;
      ing_tdata = beats[beat_next][511:0];
      ing_tuser = beats[beat_next][543:512];
    end
    if (phase == RUNNING && !ing_tready)
      note_wait(cycle);
    if (phase == RUNNING && cycle == t0 && beat_next < beat_end
        && beats[beat_next][575:544] == 0 && !(ing_tvalid && ing_tready))
      fail("no beat taken at T0");
    if (ing_tvalid && ing_tready) begin
      taken = 1'b1;
      decode_beat(ing_tdata, ing_tuser, cycle);
      beat_next++;
      last_take = cycle;
    end
    if (phase == RUNNING && beat_next < beat_end && cycle - last_take > STALL_LIMIT)
      fail($sformatf("beat %0d not taken within %0d clocks", beat_next, STALL_LIMIT));

    // elevator
    if (phase == RUNNING) begin
      check_elevator(cycle - t0, up, strobe, capture);
      for (int t = 0; t < TOWERS; t++) begin
        if (capture[t]) begin
          check_capture(t, cycle);
          pattern_strobe[t] = -1;
          close_segment(t);
        end
        if (strobe[t]) begin
          pattern_strobe[t] = cycle;
          count_strobe(t, cycle);
        end
      end
      if (cycle - CHECK_LAG >= t0)
        check_latency(cycle - CHECK_LAG);
    end

    // end of run
    if (phase == RUNNING && beat_next >= beat_count && (!has_reset || reset_done)) begin
      if (end_at < 0)
        end_at = (beat_count == 0 ? cycle : last_take) + tail_clocks;
      if (cycle >= end_at) begin
        phase = DONE;
        finish_run();
      end
    end
  endtask

  // FINAL CHECKS
  task automatic finish_run();
    real rate;
    real figure;

    if (record_position != 0)
      mismatch("egr_tlast", 64'd1, 64'd0, "a record was still open at the end");
    if (words_matched != word_count) begin
      for (int s = 0; s < 9; s++) begin
        int source;
        int index;
        source = (s == 0) ? 0 : 'h10 + s - 1;
        index = find_word(source, next_word[s]);
        if (index < word_count)
          mismatch("egr_tdata", records[index][63:0], 64'd0,
                   $sformatf("missing from source %02h from case word %0d", source, index));
      end
    end

    if (timing_exact) begin
      if (event_next < event_count)
        mismatch("elv_up", events[event_next][63:0], 64'd0,
                 $sformatf("%0d elevator events not met, first for clock %0d",
                           event_count - event_next, events[event_next][127:96]));
    end else begin
      for (int t = 0; t < TOWERS; t++) begin
        tower_next[t] = find_event(t, tower_next[t]);
        if (tower_next[t] < event_count)
          mismatch($sformatf("elv_up[%0d]", t), events[tower_next[t]][63:0], 64'd0,
                   $sformatf("elevator event %0d never seen", tower_next[t]));
      end
    end

    if (!error_register_seen)
      mismatch("egr_tdata", 64'h23, 64'd0, "no read-back of the error register");
    else begin
      if (error_register[15:0] != expected_errors[15:0])
        mismatch("egr_tdata", 64'(expected_errors[15:0]), 64'(error_register[15:0]),
                 "error register sticky bits");
      if (error_register[47:32] != expected_discards[15:0])
        mismatch("egr_tdata", 64'(expected_discards[15:0]), 64'(error_register[47:32]),
                 "discarded-word count");
    end

    if (test_name == "latency" && latency_checks == 0)
      mismatch("elv_up", 64'd0, 64'd0, "no shift cycle was checked for latency");
    $display("latency: %0d shift cycles asserted, %0d not asserted because the stream may wait",
             latency_checks, latency_skipped);
    $display("captures: %0d checked, %0d with no start record", capture_checks, capture_unknown);
    if (late_events > 0)
      $display("note: %0d elevator events fell after the reset and were not met", late_events);
    if (cut_records > 0 || reset_transfers > 0)
      $display("note: %0d records cut by reset, %0d egress words in reset ignored", cut_records,
               reset_transfers);

    if (figure_kind < 2) begin
      figure = 0.0;
      for (int t = 0; t < TOWERS; t++) begin
        close_segment(t);
        if (measured_towers[t] && total_clocks[t] > 0) begin
          rate = real'(total_strobes[t]) / real'(total_clocks[t]);
          $display("tower %0d: %0d shift cycles in %0d clocks", t, total_strobes[t],
                   total_clocks[t]);
          figure += rate;
        end
      end
      if (figure_kind == 0)
        $display("FIGURE direct_shifts_per_clock %0.3f", figure);
      else
        $display("FIGURE broadcast_shifts_per_clock %0.3f", figure);
    end

    if (mismatches > 0)
      fail(first_reason);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
