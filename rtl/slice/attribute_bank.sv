module attribute_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_hold,
  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [7:0]   aw_addr,
  input  logic [127:0] aw_data,
  input  logic         read_requested,
  output logic         read_allowed,
  input  logic [7:0]   read_row,
  output logic [127:0] read_data,
  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         accept;
  logic         pending;
  logic         write_turn;
  logic         write_now;
  logic         pending_next;
  logic         buffer_clock;
  logic [7:0]   write_row;
  logic [127:0] write_value;

  assign accept = aw_valid & aw_ready;

  // write buffer at the port
  clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    write_row   <= aw_addr;
    write_value <= aw_data;
  end

  // read and write alternation
  // A write that lost to a read takes the next cycle, so a buffered write is in the macro within two
  // cycles and every instruction issued after the transfer reads the new row.
  assign write_now    = pending & (write_turn | ~read_requested);
  assign read_allowed = ~(pending & write_turn);
  assign pending_next = accept | (pending & ~write_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      write_turn <= 1'b0;
      aw_ready   <= 1'b0;
    end else begin
      pending    <= pending_next;
      write_turn <= pending & read_requested & ~write_turn;
      aw_ready   <= ~pending_next;
    end
  end

  ram_macro u_macro (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_hold   (test_hold),
    .enable      (write_now | (read_requested & read_allowed)),
    .write_enable(write_now),
    .addr        (write_now ? write_row : read_row),
    .write_data  (write_value),
    .read_data   (read_data),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

endmodule
