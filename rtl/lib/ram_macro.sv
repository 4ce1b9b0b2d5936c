module ram_macro (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_hold,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_addr;
  logic [127:0] macro_write_data;
  logic         compare_pending;
  logic         compare_expected;

  // port select
  assign macro_enable = !test_hold & (bist_active ? bist_read | bist_write : enable);
  assign macro_write = bist_active ? bist_write : write_enable;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_write_data = bist_active ? {128{bist_data}} : write_data;

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(macro_addr),
    .wd_in(macro_write_data),
    .rd_out(read_data)
  );

  // bist compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_expected <= 1'b0;
    end
    else begin
      compare_pending <= bist_active & macro_enable & !macro_write;
      compare_expected <= bist_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end
    else if (compare_pending && read_data != {128{compare_expected}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
