module bist_engine (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       bist_active,
  output logic       bist_write,
  output logic       bist_read,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_clear
);

  // march elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam logic [2:0] LastElement = 3'd5;

  logic       running;
  logic [2:0] element;
  logic       second_op;
  logic       flushing;
  logic       two_ops;
  logic       descending;
  logic       last_addr;
  logic       next_descending;
  logic       inverted;

  // element decode
  assign two_ops = element != 3'd0 && element != LastElement;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_addr = descending ? bist_addr == 8'd0 : bist_addr == 8'd255;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign inverted = element == 3'd2 || element == 3'd4;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      bist_addr <= 8'd0;
    end
    else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      second_op <= 1'b0;
      bist_addr <= 8'd0;
    end
    else if (running) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end
      else if (!last_addr) begin
        second_op <= 1'b0;
        bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
      end
      else begin
        second_op <= 1'b0;
        element <= element + 3'd1;
        bist_addr <= next_descending ? 8'd255 : 8'd0;
        running <= element != LastElement;
      end
    end
  end

  // the wrappers compare one cycle after the last read, so done waits for that result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      done <= 1'b0;
      bist_clear <= 1'b0;
    end
    else begin
      flushing <= running && !start && element == LastElement && last_addr;
      done <= !start && (done || flushing);
      bist_clear <= start;
    end
  end

  // access decode
  assign busy = running | flushing;
  assign bist_active = busy;
  assign bist_read = running & element != 3'd0 & !second_op;
  assign bist_write = running & (element == 3'd0 | second_op);
  assign bist_data = running & (second_op ^ inverted);

endmodule
