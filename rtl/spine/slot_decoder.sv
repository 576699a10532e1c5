// Class of one ingress slot, decoded from its descriptor and command field.
module slot_decoder
  import tam_pkg::*;
(
  input  logic [7:0]  descriptor,
  input  logic [31:0] command,      // word bits 127:96
  output logic        stream,
  output logic        data_word,
  output logic        last_word,
  output logic        tile_config,
  output logic        tile_read,
  output logic        spine_write,
  output logic        spine_read,
  output logic        spine_abort
);

  logic [1:0]  kind;
  logic [3:0]  op;
  logic [3:0]  target;
  logic [15:0] address;

  assign kind = descriptor[1:0];
  assign op = command[31:28];
  assign target = command[27:24];
  assign address = command[15:0];

  // The decode feeds the issue decision of a beat taken in the last clock, so every term is
  // formed from the flops in parallel and kept, and each class is a single AND of terms.
  (* keep *) logic config_word;
  (* keep *) logic spine_target;
  (* keep *) logic tile_target;
  (* keep *) logic op_write;
  (* keep *) logic op_read;
  (* keep *) logic op_abort;
  (* keep *) logic address_short;
  (* keep *) logic entry_address;
  (* keep *) logic register_address;
  (* keep *) logic status_address;
  (* keep *) logic tile_address;

  // TERMS
  assign config_word = kind == KIND_CONFIG && descriptor[7:5] == 3'd0;
  assign spine_target = target == TARGET_SPINE;
  assign tile_target = target == TARGET_TILE;
  assign op_write = op == OP_WRITE;
  assign op_read = op == OP_READ;
  assign op_abort = op == OP_ABORT;
  assign address_short = address[15:6] == 10'd0;
  assign entry_address = !address[5] && !(address[4] && address[3]);
  assign register_address = address[5:2] == 4'b1000;
  assign status_address = address[5:2] == 4'b1001 && address[1:0] != 2'b11;
  assign tile_address = !address[5] || address[4:2] == 3'd0;

  // KINDS
  assign data_word = kind == KIND_DATA && descriptor[7:6] == 2'd0;
  assign stream = kind == KIND_HEADER || data_word;
  assign last_word = data_word && descriptor[5];

  // COMMANDS
  assign spine_write = config_word && spine_target && op_write && address_short
                       && (entry_address || register_address);
  assign spine_read = config_word && spine_target && op_read && address_short
                      && (entry_address || register_address || status_address);
  assign spine_abort = config_word && spine_target && op_abort && address_short && entry_address;
  assign tile_config = config_word && tile_target && (op_write || op_read) && address_short && tile_address;
  assign tile_read = config_word && tile_target && op_read && address_short && tile_address;

endmodule
