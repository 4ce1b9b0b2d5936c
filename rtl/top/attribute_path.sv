module attribute_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         intake_hold,

  input  logic         attr_valid,
  output logic         attr_ready,
  input  logic [7:0]   attr_addr,
  input  logic [511:0] attr_data,

  output logic [1:0]   write_accept,
  output logic [1:0]   write_pending,
  output logic [15:0]  write_row,
  output logic [1:0]   write_done,
  input  logic [1:0]   write_clear,

  output logic [3:0]   aw_valid,
  input  logic [3:0]   aw_ready,
  output logic [31:0]  aw_addr,
  output logic [511:0] aw_data
);

  logic [1:0]   place_valid;
  logic [7:0]   place_row [2];
  logic [511:0] place_data [2];
  logic         write_pointer;
  logic         read_pointer;
  logic         sending;
  logic         accept;
  logic         start;
  logic         finish;
  logic [1:0]   place_valid_next;
  logic [1:0]   load;
  logic         send_load;

  // write queue of two places, sent in acceptance order
  assign accept = attr_valid & attr_ready;
  assign write_accept = accept ? 2'(1) << write_pointer : 2'b00;
  assign start = !sending & place_valid[read_pointer] & write_clear[read_pointer];
  assign finish = sending & !(|(aw_valid & ~aw_ready));

  // The free place under the write pointer takes the port's row and data on every cycle that the port is
  // ready, valid or not, so that attr_valid from the east edge does not reach the clock gates of registers
  // spread over the band.
  assign load = attr_ready ? 2'(1) << write_pointer : 2'b00;

  always_comb begin
    place_valid_next = place_valid | write_accept;
    if (finish) begin
      place_valid_next[read_pointer] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      sending <= 1'b0;
      aw_valid <= '0;
      write_done <= '0;
      attr_ready <= 1'b0;
    end
    else begin
      place_valid <= place_valid_next;
      attr_ready <= !intake_hold & !(&place_valid_next);
      write_done <= finish ? 2'(1) << read_pointer : 2'b00;
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (start) begin
        sending <= 1'b1;
        aw_valid <= 4'b1111;
      end
      else if (finish) begin
        sending <= 1'b0;
        read_pointer <= !read_pointer;
        aw_valid <= 4'b0000;
      end
      else begin
        aw_valid <= aw_valid & ~aw_ready;
      end
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_place
    logic gated_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(load[q]),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .gated_clk(gated_clk)
    );

    logic [7:0]   row;
    logic [511:0] data;

    always_ff @(posedge gated_clk) begin
      row <= attr_addr;
      data <= attr_data;
    end

    assign place_row[q] = row;
    assign place_data[q] = data;
  end

  assign write_pending = place_valid;
  assign write_row = {place_row[1], place_row[0]};

  // send registers
  // The head place is copied on every cycle that it waits, so the copy made in the cycle of start is held
  // through the send, and aw_addr and aw_data leave registers with no select after them. Each slice has
  // its own clock gate and its own copy of the row, so that each copy can stand near its slice.
  assign send_load = !sending & place_valid[read_pointer];

  for (genvar k = 0; k < 4; k++) begin : g_send
    logic         gated_clk;
    logic [7:0]   row;
    logic [127:0] data;

    clock_gate u_gate (
      .clk(clk),
      .enable(send_load),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row <= place_row[read_pointer];
      data <= place_data[read_pointer][128 * k +: 128];
    end

    assign aw_addr[8 * k +: 8] = row;
    assign aw_data[128 * k +: 128] = data;
  end

endmodule
