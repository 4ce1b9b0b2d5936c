module regfile_macro (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_hold,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        bist_active,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_row_valid;
  logic        macro_read;
  logic [6:0]  macro_read_addr;
  logic        macro_write;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;
  logic        compare_pending;
  logic        compare_expected;

  // the engine walks 256 rows, the upper half does not exist here
  assign bist_row_valid = !bist_addr[7];

  // port select
  assign macro_read = !test_hold & (bist_active ? bist_read & bist_row_valid : read_enable);
  assign macro_read_addr = bist_active ? bist_addr[6:0] : read_addr;
  assign macro_write = !test_hold & (bist_active ? bist_write & bist_row_valid : write_enable);
  assign macro_write_addr = bist_active ? bist_addr[6:0] : write_addr;
  assign macro_write_data = bist_active ? {64{bist_data}} : write_data;
  assign macro_write_mask = bist_active ? {64{1'b1}} : write_mask;

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(macro_read),
    .raddr_in(macro_read_addr),
    .rdata_out(read_data),
    .wclk(clk),
    .wen_in(macro_write),
    .waddr_in(macro_write_addr),
    .wdata_in(macro_write_data),
    .wmask_in(macro_write_mask)
  );

  // bist compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_expected <= 1'b0;
    end
    else begin
      compare_pending <= bist_active & macro_read;
      compare_expected <= bist_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end
    else if (compare_pending && read_data != {64{compare_expected}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
