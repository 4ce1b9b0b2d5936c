module bist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic [3:0]  slice_bist_start,
  input  logic [3:0]  slice_bist_done,
  input  logic [35:0] slice_bist_fail,
  output logic        store_bist_start,
  input  logic        store_bist_done,
  input  logic [3:0]  store_bist_fail,
  output logic        busy,
  output logic        done,
  output logic [39:0] fail
);

  logic [4:0] part_done;
  logic [4:0] part_done_seen;
  logic [4:0] part_finished;

  // start pulses
  // Each slice and the output store get their own start register, which can stand near its load. keep
  // stops synthesis from merging the five equal registers into one.
  for (genvar k = 0; k < 4; k++) begin : g_slice
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_bist_start[k] <= 1'b0;
      end
      else begin
        slice_bist_start[k] <= start;
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_bist_start <= 1'b0;
    end
    else begin
      store_bist_start <= start;
    end
  end

  // A part's done stays high from its previous run until the start reaches it,
  // so only a rising done counts as the end of this run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_done <= 5'd0;
      part_done_seen <= 5'd0;
    end
    else begin
      part_done <= {store_bist_done, slice_bist_done};
      part_done_seen <= part_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_finished <= 5'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end
    else if (start) begin
      part_finished <= 5'd0;
      busy <= 1'b1;
      done <= 1'b0;
    end
    else if (busy) begin
      part_finished <= part_finished | (part_done & ~part_done_seen);
      if (&part_finished) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 40'd0;
    end
    else begin
      fail <= {store_bist_fail, slice_bist_fail};
    end
  end

endmodule
