module output_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_hold,

  input  logic [3:0]   ow_valid,
  output logic [3:0]   ow_ready,
  input  logic [31:0]  ow_addr,
  input  logic [511:0] ow_data,
  input  logic [15:0]  ow_mask,
  input  logic [23:0]  ow_id,

  output logic [3:0]   output_done,
  output logic [23:0]  output_done_id,

  input  logic         drain_request,
  output logic         drain_active,
  output logic [8:0]   drain_row,
  output logic         drain_end,

  output logic         tile_valid,
  input  logic         tile_ready,
  output logic [255:0] tile_data,
  output logic [8:0]   tile_addr,
  output logic         tile_last,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail
);

  logic         bist_busy;
  logic         bist_active;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_clear;

  logic [3:0]   drains_waiting;
  logic         drain_go;
  logic         drain_read;
  logic [7:0]   drain_read_row;
  logic [8:0]   read_row;
  logic [1:0]   direct;
  logic [1:0]   spare_load;
  logic [1:0]   spare_move;
  logic [1:0]   spare_free;
  logic [1:0]   spare_valid;
  logic [1:0]   take;
  logic         beat_taken;
  logic [1:0]   beat_valid;
  logic [1:0]   beat_valid_next;
  logic         head_beat;
  logic         head_beat_next;
  logic         select_next;
  logic [7:0]   data_select;
  logic         last_row;
  logic [255:0] read_beat [2];
  logic [255:0] spare_data [2];
  logic [7:0]   spare_row [2];
  logic [255:0] beat_data [2];
  logic [7:0]   beat_row [2];

  logic [3:0]   write_valid;
  logic [3:0]   write_phase;
  logic [7:0]   write_addr [4];
  logic [127:0] write_data [4];
  logic [3:0]   write_mask [4];
  logic [5:0]   write_id [4];
  logic [127:0] read_data [4];
  logic [3:0]   write_finish;

  // drain sequence
  // The macros' read data is valid only in the cycle after a read, so both beats of a row are taken in
  // that cycle: each into its empty port entry, or else into the spare entry behind it. A row is read only
  // when both spare entries will be free in the next cycle, judged from registered state alone, so
  // tile_ready reaches no clock gate, no data register and no macro.
  // drain_row counts the rows read. An output write of the next tile to a row is eligible from the cycle
  // after the row's read, and it passes the pick, a slice and the ALU before it reaches the macro, so it
  // is written after the row was taken.
  assign direct = {2{drain_read}} & ~beat_valid;
  assign spare_load = {2{drain_read}} & beat_valid;
  assign spare_move = spare_valid & ~beat_valid;
  assign spare_free = ~beat_valid | ~(spare_valid | {2{drain_read}});
  assign take = direct | spare_move;
  assign drain_go = drain_active & !read_row[8] & (&spare_free) & !(|(write_valid & write_phase));
  assign beat_taken = tile_valid & tile_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drains_waiting <= '0;
      drain_active <= 1'b0;
      drain_row <= '0;
      read_row <= '0;
      drain_read <= 1'b0;
      spare_valid <= '0;
    end
    else begin
      drains_waiting <= drains_waiting + 4'(drain_request) - 4'(!drain_active && drains_waiting != 4'd0);
      if (!drain_active && drains_waiting != 4'd0) begin
        drain_active <= 1'b1;
        drain_row <= '0;
        read_row <= '0;
      end
      else if (drain_end) begin
        drain_active <= 1'b0;
      end
      else begin
        if (drain_go) begin
          read_row <= read_row + 9'd1;
          drain_row <= read_row + 9'd1;
        end
      end
      drain_read <= drain_go;
      spare_valid <= spare_load | (spare_valid & ~spare_move);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_go) begin
      drain_read_row <= read_row[7:0];
    end
  end

  // beat b of a row carries lanes 2b and 2b+1 of every slice
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_beat[0][64 * k +: 64] = read_data[k][63:0];
      read_beat[1][64 * k +: 64] = read_data[k][127:64];
    end
  end

  // beat buffer, port entry b and its spare entry hold beat b of a row
  for (genvar b = 0; b < 2; b++) begin : g_beat
    logic         spare_clk;
    logic [255:0] spare;
    logic [7:0]   spare_number;
    logic         gated_clk;
    logic [255:0] data;
    logic [7:0]   row;

    clock_gate u_spare_gate (
      .clk(clk),
      .enable(spare_load[b]),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .gated_clk(spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare <= read_beat[b];
      spare_number <= drain_read_row;
    end

    assign spare_data[b] = spare;
    assign spare_row[b] = spare_number;

    clock_gate u_gate (
      .clk(clk),
      .enable(take[b]),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= spare_valid[b] ? spare_data[b] : read_beat[b];
      row <= spare_valid[b] ? spare_row[b] : drain_read_row;
    end

    assign beat_data[b] = data;
    assign beat_row[b] = row;
  end

  // head of the beat buffer
  always_comb begin
    beat_valid_next = beat_valid | take;
    if (beat_taken) begin
      beat_valid_next[head_beat] = 1'b0;
    end
  end

  assign head_beat_next = head_beat ^ beat_taken;

  // The drain's end is registered, a cycle after the last beat leaves, so that tile_ready loads no more
  // than these five registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      head_beat <= 1'b0;
      tile_valid <= 1'b0;
      drain_end <= 1'b0;
      last_row <= 1'b0;
    end
    else begin
      beat_valid <= beat_valid_next;
      head_beat <= head_beat_next;
      tile_valid <= beat_valid_next[head_beat_next];
      drain_end <= beat_taken & head_beat & last_row;
      if (take[1]) begin
        last_row <= (spare_valid[1] ? spare_row[1] : drain_read_row) == 8'd255;
      end
    end
  end

  // tile_data select
  // Each 32-bit group of tile_data takes its select from a copy of the head pointer of its own, so that no
  // select tree of 256 loads stands between the register and the port.
  assign select_next = rst_n & head_beat_next;

  for (genvar g = 0; g < 8; g++) begin : g_select
    register_copy u_copy (
      .clk(clk),
      .d(select_next),
      .q(data_select[g])
    );

    assign tile_data[32 * g +: 32] = data_select[g] ? beat_data[1][32 * g +: 32] : beat_data[0][32 * g +: 32];
  end

  assign tile_addr = {head_beat ? beat_row[1] : beat_row[0], head_beat};
  assign tile_last = tile_valid & head_beat & last_row;

  // macro and writer of each slice
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic         load;
    logic         full;
    logic         empty;
    logic         write_now;
    logic         read_now;
    logic         macro_enable;
    logic         macro_write;
    logic [7:0]   macro_addr;
    logic [127:0] merged;
    logic [127:0] macro_data;
    logic         gated_clk;

    assign load = ow_valid[k] & ow_ready[k];
    assign full = &write_mask[k];
    assign empty = !(|write_mask[k]);
    assign write_now = write_valid[k] & (write_phase[k] | (full & !drain_go));
    assign read_now = write_valid[k] & !write_phase[k] & !full & !empty & !drain_go;
    assign write_finish[k] = write_now | (write_valid[k] & !write_phase[k] & empty);

    // a partial mask merges the row read in the previous cycle
    always_comb begin
      for (int l = 0; l < 4; l++) begin
        merged[32 * l +: 32] = write_mask[k][l] ? write_data[k][32 * l +: 32] : read_data[k][32 * l +: 32];
      end
    end

    assign macro_enable = drain_go | write_now | read_now;
    assign macro_write = write_now;
    assign macro_addr = drain_go ? read_row[7:0] : write_addr[k];
    assign macro_data = write_phase[k] ? merged : write_data[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[k] <= 1'b0;
        write_phase[k] <= 1'b0;
        ow_ready[k] <= 1'b0;
        output_done[k] <= 1'b0;
      end
      else begin
        write_valid[k] <= (write_valid[k] & !write_finish[k]) | load;
        write_phase[k] <= read_now | (write_phase[k] & !write_finish[k]);
        ow_ready[k] <= !bist_busy & !((write_valid[k] & !write_finish[k]) | load);
        output_done[k] <= write_finish[k];
      end
    end

    always_ff @(posedge clk) begin
      output_done_id[6 * k +: 6] <= write_id[k];
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .gated_clk(gated_clk)
    );

    logic [7:0]   addr;
    logic [127:0] data;
    logic [3:0]   mask;
    logic [5:0]   id;

    always_ff @(posedge gated_clk) begin
      addr <= ow_addr[8 * k +: 8];
      data <= ow_data[128 * k +: 128];
      mask <= ow_mask[4 * k +: 4];
      id <= ow_id[6 * k +: 6];
    end

    assign write_addr[k] = addr;
    assign write_data[k] = data;
    assign write_mask[k] = mask;
    assign write_id[k] = id;

    ram_macro u_macro (
      .clk(clk),
      .rst_n(rst_n),
      .test_hold(test_hold),
      .enable(macro_enable),
      .write_enable(macro_write),
      .addr(macro_addr),
      .write_data(macro_data),
      .read_data(read_data[k]),
      .bist_active(bist_active),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[k])
    );
  end

  bist_engine u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .bist_active(bist_active),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear)
  );

endmodule
