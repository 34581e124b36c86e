// Reset synchronizer
module rss_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_qn;
  logic second_qn;

  // Set the first stage and clear the second at once when rst_n falls.
  // The kit's flop has only QN, so while reset is asserted the first
  // stage's QN reads 0 and the second's reads 1, which asserts reset.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK   (clk),
    .D     (1'b0),
    .RESETN(1'b1),
    .SETN  (rst_n),
    .QN    (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK   (clk),
    .D     (first_qn),
    .RESETN(rst_n),
    .SETN  (1'b1),
    .QN    (second_qn)
  );

  logic rst;
  logic scan_mode_n;

  // Bypass the stages in test so that rst_n reaches the reset logic directly.
  // The bypass is built from kit cells, so that holding scan_mode at 0 in
  // functional mode removes every arc from rst_n through it; a synthesized
  // multiplexer kept a consensus term that case analysis could not shut off.
  INVx1_ASAP7_75t_R u_rst_invert (
    .A(rst_n),
    .Y(rst)
  );

  INVx1_ASAP7_75t_R u_mode_invert (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst),
    .B1(scan_mode_n),
    .B2(second_qn),
    .Y (reset)
  );

endmodule
