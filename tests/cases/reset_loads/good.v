module tam_top(clk_core, rst_core_n, d, q);
  input clk_core;
  input rst_core_n;
  input d;
  output q;
  wire rst_buffered;
  BUFx2_ASAP7_75t_R input1 (
    .A(rst_core_n),
    .Y(rst_buffered)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.stage1$_DFF_PN0_  (
    .CLK(clk_core),
    .D(d),
    .QN(q1),
    .RESETN(rst_buffered),
    .SETN(one)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.sync_rst_n$_DFF_PN0_  (
    .CLK(clk_core),
    .D(q1),
    .QN(q),
    .RESETN(rst_buffered),
    .SETN(one)
  );
endmodule
