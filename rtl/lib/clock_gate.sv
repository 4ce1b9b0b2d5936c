module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,
  output logic gated_clk
);

  logic gate_open;

  // open in reset so that a synchronous reset reaches every register behind the gate
  assign gate_open = enable | !rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(gate_open),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
