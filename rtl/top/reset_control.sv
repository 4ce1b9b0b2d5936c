module reset_control (
  input  logic       clk,
  input  logic       rst_n_pin,
  input  logic       pclk,
  input  logic       presetn_pin,
  output logic       core_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       apb_rst_n,
  output logic       core_reset_pclk
);

  localparam int StretchCycles = 64;

  logic       pin_synced;
  logic [5:0] stretch_count;
  logic       stretch_active;
  logic [1:0] core_stages;

  // core reset pin
  synchronizer u_pin_sync (
    .clk(clk),
    .d(rst_n_pin),
    .q(pin_synced)
  );

  // stretch
  always_ff @(posedge clk) begin
    if (!pin_synced) begin
      stretch_count <= 6'd0;
      stretch_active <= 1'b1;
    end
    else if (stretch_active) begin
      stretch_count <= stretch_count + 6'd1;
      if (stretch_count == 6'(StretchCycles - 1)) begin
        stretch_active <= 1'b0;
      end
    end
  end

  // Every part gets its own chain of three stages so that each can stand next to its loads,
  // and all five parts leave reset on the same edge. A slice's third stage is its own port
  // register. keep stops synthesis from merging the equal chains.
  (* keep *) always_ff @(posedge clk) begin
    core_stages <= {core_stages[0], !stretch_active};
    core_rst_n <= core_stages[1];
  end

  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic slice_stage;

    (* keep *) always_ff @(posedge clk) begin
      slice_stage <= !stretch_active;
      slice_rst_n[k] <= slice_stage;
    end
  end

  // apb reset
  synchronizer u_presetn_sync (
    .clk(pclk),
    .d(presetn_pin),
    .q(apb_rst_n)
  );

  // core reset as seen in pclk
  synchronizer u_core_reset_sync (
    .clk(pclk),
    .d(stretch_active),
    .q(core_reset_pclk)
  );

endmodule
