module temp_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_hold,
  input  logic         read_enable,
  input  logic [6:0]   read_row,
  output logic [127:0] read_data,
  input  logic         write_valid,
  input  logic [1:0]   write_bank,
  input  logic [6:0]   write_row,
  input  logic [3:0]   write_mask,
  input  logic [127:0] write_data,
  input  logic         next_valid,
  input  logic [1:0]   next_bank,
  input  logic [6:0]   next_row,
  input  logic [3:0]   next_mask,
  input  logic [127:0] last_data,
  input  logic         bist_active,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  logic         write_enable;
  logic [127:0] write_bits;
  logic [127:0] stored;
  logic         hit_next;
  logic         hit_now;
  logic [3:0]   take_next;
  logic [3:0]   take_now;

  assign write_enable = write_valid & (write_bank == BANK);

  for (genvar l = 0; l < 4; l++) begin : g_mask
    assign write_bits[32*l +: 32] = {32{write_mask[l]}};
  end

  // lanes 0 and 1
  regfile_macro u_lanes01 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_hold   (test_hold),
    .read_enable (read_enable),
    .read_addr   (read_row),
    .read_data   (stored[63:0]),
    .write_enable(write_enable),
    .write_addr  (write_row),
    .write_data  (write_data[63:0]),
    .write_mask  (write_bits[63:0]),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  // lanes 2 and 3
  regfile_macro u_lanes23 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_hold   (test_hold),
    .read_enable (read_enable),
    .read_addr   (read_row),
    .read_data   (stored[127:64]),
    .write_enable(write_enable),
    .write_addr  (write_row),
    .write_data  (write_data[127:64]),
    .write_mask  (write_bits[127:64]),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  // write-through
  // The macro returns the old row when a write meets the read on the same edge, and a write in the
  // capture cycle lands after the read, so both are merged by lane. The row compare is made in the
  // read cycle and registered, so the lane selects are ready before the read data.
  assign hit_next = next_valid & (next_bank == BANK) & (next_row == read_row);
  assign hit_now  = write_enable & (write_row == read_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_next <= '0;
      take_now  <= '0;
    end else begin
      take_next <= {4{hit_next}} & next_mask;
      take_now  <= {4{hit_now}} & write_mask;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_merge
    assign read_data[32*l +: 32] = take_next[l] ? write_data[32*l +: 32] :
                                   take_now[l]  ? last_data[32*l +: 32]  :
                                                  stored[32*l +: 32];
  end

endmodule
