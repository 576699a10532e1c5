// Spine configuration registers, schedule writes, aborts and read answers.
module config_decoder
  import tam_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  // spine commands of the head beat
  input  logic [2:0]                        issue_terms,   // head pointer and each entry's issue flag
  input  logic [SLOTS-1:0]                  spine_write,
  input  logic [SLOTS-1:0]                  spine_abort,
  input  logic [SLOTS-1:0][5:0]             slot_address,
  input  logic [SLOTS-1:0][2:0]             slot_entry_group,  // entry address, bits 4:3 one-hot
  input  logic [SLOTS-1:0][7:0]             slot_entry_low,    // and bits 2:0
  input  logic [SLOTS-1:0][7:0]             slot_register_hot, // register 0x20 + n, n one-hot
  input  logic [SLOTS-1:0][SCHED_ENTRIES-1:0] slot_entry_hot,  // schedule entry, one-hot
  input  logic [SLOTS-1:0][63:0]            slot_data,
  // read answers of the slots
  output logic [SLOTS-1:0][63:0]            read_data,
  // schedule
  input  logic [SCHED_ENTRIES-1:0]          entry_busy,        // pending or running
  input  logic [SLOTS-1:0][38:0]            entry_read,        // busy flag and word of the slot's entry
  output logic [SCHED_ENTRIES-1:0]          entry_write,
  output logic [SCHED_ENTRIES-1:0][SLOTS-1:0] entry_write_slot,  // one-hot, the last slot wins
  // towers
  input  logic [TOWERS-1:0]                 running,
  input  logic [TOWERS-1:0]                 draining,
  input  logic [TOWERS-1:0][4:0]            tower_entry,
  input  logic [TOWERS-1:0]                 last_to,
  output logic [TOWERS-1:0]                 abort_wanted,      // an abort names the tower's entry
  // registers
  output logic [11:0]                       power_budget,
  output logic                              power_write,
  output logic [SLOTS-1:0]                  power_write_slot,
  output logic [4:0]                        share_budget,
  output logic [15:0]                       watchdog_limit,
  output logic                              limit_zero,        // watchdog_limit is 0
  output logic                              limit_one,         // watchdog_limit is 1
  input  logic [15:0]                       error_sticky,
  input  logic [15:0]                       error_count,
  input  logic [11:0]                       power_sum,
  input  logic [4:0]                        share_sum,
  input  logic [31:0]                       cycle_count,
  // outcomes if the beat issues
  output logic [SLOTS-1:0][15:0]            clear_sticky,
  output logic [SLOTS-1:0]                  clear_count,
  output logic [SLOTS-1:0]                  entry_refused,
  output logic [SLOTS-1:0][2:0]             refused_tower,
  output logic [SLOTS-1:0][4:0]             refused_entry
);

  logic issue;

  assign issue = issue_terms[2] ? issue_terms[1] : issue_terms[0];

  logic [SLOTS-1:0][4:0]               entry_index;
  logic [SLOTS-1:0][SCHED_ENTRIES-1:0] write_hit;
  logic [SLOTS-1:0]                    abort_taken;
  logic [SLOTS-1:0]                    refused_busy;
  logic [SLOTS-1:0][TOWERS-1:0]        abort_match;
  logic [SLOTS-1:0]                    write_power;
  logic [SLOTS-1:0]                    write_share;
  logic [SLOTS-1:0]                    write_limit;
  logic [SLOTS-1:0]                    write_errors;
  logic [SCHED_ENTRIES-1:0]            write_wanted;
  logic [11:0]                         power_data;
  logic [4:0]                          share_data;
  logic [15:0]                         limit_data;
  logic [SLOTS-1:0][63:0]              entry_word;
  logic [6:0][63:0]                    register_word;

  // WRITES AND ABORTS
  // Every check sees the state at the start of the clock. Where two slots write one
  // address, the later slot wins.
  always_comb begin
    write_wanted = '0;
    power_data = slot_data[0][11:0];
    share_data = slot_data[0][4:0];
    limit_data = slot_data[0][15:0];
    for (int s = 0; s < SLOTS; s++) begin
      entry_index[s] = slot_address[s][4:0];
      for (int e = 0; e < SCHED_ENTRIES; e++) begin
        write_hit[s][e] = spine_write[s] && slot_entry_hot[s][e];
        if (write_hit[s][e]) begin
          write_wanted[e] = 1'b1;
        end
      end
      write_power[s] = spine_write[s] && slot_register_hot[s][0];
      write_share[s] = spine_write[s] && slot_register_hot[s][1];
      write_limit[s] = spine_write[s] && slot_register_hot[s][2];
      write_errors[s] = spine_write[s] && slot_register_hot[s][3];
      if (write_power[s]) begin
        power_data = slot_data[s][11:0];
      end
      if (write_share[s]) begin
        share_data = slot_data[s][4:0];
      end
      if (write_limit[s]) begin
        limit_data = slot_data[s][15:0];
      end
      clear_sticky[s] = write_errors[s] ? slot_data[s][15:0] : 16'd0;
      clear_count[s] = write_errors[s] && slot_data[s][63];

      abort_taken[s] = 1'b0;
      for (int t = 0; t < TOWERS; t++) begin
        abort_match[s][t] = spine_abort[s] && slot_entry_group[s][tower_entry[t][4:3]]
                            && slot_entry_low[s][tower_entry[t][2:0]];
        if (abort_match[s][t] && running[t] && !last_to[t]) begin
          abort_taken[s] = 1'b1;
        end
      end

      // The schedule answers every slot's entry, and a written entry's tower is in its word.
      refused_busy[s] = entry_read[s][38];
      refused_tower[s] = entry_read[s][34:32];
      entry_refused[s] = (spine_abort[s] && !abort_taken[s]) || (spine_write[s] && refused_busy[s]);
      refused_entry[s] = entry_index[s];
    end
    entry_write = write_wanted & ~entry_busy & {SCHED_ENTRIES{issue}};
    for (int e = 0; e < SCHED_ENTRIES; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        entry_write_slot[e][s] = write_hit[s][e];
        for (int later = s + 1; later < SLOTS; later++) begin
          entry_write_slot[e][s] = entry_write_slot[e][s] && !write_hit[later][e];
        end
      end
    end
    power_write = issue && write_power != '0;
    for (int s = 0; s < SLOTS; s++) begin
      power_write_slot[s] = write_power[s] && (write_power >> (s + 1)) == '0;
    end
    for (int t = 0; t < TOWERS; t++) begin
      abort_wanted[t] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        abort_wanted[t] = abort_wanted[t] | abort_match[s][t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_budget <= 12'hFFF;
      share_budget <= 5'd16;
      watchdog_limit <= 16'd0;
      limit_zero <= 1'b1;
      limit_one <= 1'b0;
    end else if (issue) begin
      if (write_power != '0) begin
        power_budget <= power_data;
      end
      if (write_share != '0) begin
        share_budget <= share_data;
      end
      if (write_limit != '0) begin
        watchdog_limit <= limit_data;
        limit_zero <= limit_data == 16'd0;
        limit_one <= limit_data == 16'd1;
      end
    end
  end

  // READ ANSWERS
  // The schedule reads the slot's entry, and the registers are chosen here by a one-hot
  // decode of the address.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      entry_word[s] = {entry_read[s][37:35], 2'd0, entry_read[s][34:27], 3'd0, entry_read[s][26:19], 1'b0,
                       entry_read[s][18:16], 20'd0, entry_read[s][15:0]};
    end
    register_word[0] = {52'd0, power_budget};
    register_word[1] = {59'd0, share_budget};
    register_word[2] = {48'd0, watchdog_limit};
    register_word[3] = {16'd0, error_count, 16'd0, error_sticky};
    register_word[4] = {43'd0, share_sum, 4'd0, power_sum};
    register_word[5] = {32'd0, cycle_count};
    register_word[6] = {48'd0, draining, running};

    for (int s = 0; s < SLOTS; s++) begin
      read_data[s] = entry_word[s];
      for (int k = 0; k < 7; k++) begin
        read_data[s] = read_data[s] | ({64{slot_register_hot[s][k]}} & register_word[k]);
      end
    end
  end

endmodule
