// Adder split into blocks, each summed for both carries and chosen by a look-ahead carry.
module split_adder #(
  parameter int WIDTH = 14,
  parameter int BLOCK = 3
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

  // The block sums and carries are kept as nets of their own, so that synthesis cannot
  // ripple the carry through the whole width.
  (* keep *) logic [BLOCKS-1:0][BLOCK:0] low_sum;    // block sum without a carry in
  (* keep *) logic [BLOCKS-1:0][BLOCK:0] high_sum;   // and with one
  (* keep *) logic [BLOCKS:0]            carry;

  logic [BLOCKS-1:0] generate_out;   // the block's carry out without a carry in
  logic [BLOCKS-1:0] propagate_out;  // and with one

  // BLOCK SUMS
  for (genvar k = 0; k < BLOCKS; k++) begin : g_block
    localparam int SIZE = (WIDTH - k * BLOCK < BLOCK) ? WIDTH - k * BLOCK : BLOCK;

    assign low_sum[k] = (BLOCK + 1)'(a[k*BLOCK +: SIZE]) + (BLOCK + 1)'(b[k*BLOCK +: SIZE]);
    assign high_sum[k] = (BLOCK + 1)'(a[k*BLOCK +: SIZE]) + (BLOCK + 1)'(b[k*BLOCK +: SIZE]) + (BLOCK + 1)'(1);
    assign generate_out[k] = low_sum[k][SIZE];
    assign propagate_out[k] = high_sum[k][SIZE];
  end

  // LOOK-AHEAD CARRIES
  // Each block's carry in is formed from the carry outs of all blocks below it in one
  // AND-OR, not through the blocks in turn.
  always_comb begin
    carry[0] = carry_in;
    for (int k = 0; k < BLOCKS; k++) begin
      logic through;
      carry[k+1] = 1'b0;
      for (int j = 0; j <= k; j++) begin
        through = generate_out[j];
        for (int i = j + 1; i <= k; i++) begin
          through = through & propagate_out[i];
        end
        carry[k+1] = carry[k+1] | through;
      end
      through = carry_in;
      for (int i = 0; i <= k; i++) begin
        through = through & propagate_out[i];
      end
      carry[k+1] = carry[k+1] | through;
    end
  end

  // SUM
  always_comb begin
    for (int k = 0; k < BLOCKS; k++) begin
      for (int i = 0; i < BLOCK; i++) begin
        if (k * BLOCK + i < WIDTH) begin
          sum[k*BLOCK+i] = carry[k] ? high_sum[k][i] : low_sum[k][i];
        end
      end
    end
  end

endmodule
