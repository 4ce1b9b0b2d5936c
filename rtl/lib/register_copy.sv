module register_copy (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic d_inverted;

  // A kit flop, which synthesis does not merge with an equal register, so each copy keeps loads of its own.
  assign d_inverted = !d;

  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK(clk),
    .D(d_inverted),
    .QN(q)
  );

endmodule
