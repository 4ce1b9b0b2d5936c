module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // kit cells keep the clock path fixed through synthesis, so the constraints can name its pins
  INVx1_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_func),
    .A2(select_n),
    .B1(clk_test),
    .B2(select),
    .Y(clk_out)
  );

endmodule
