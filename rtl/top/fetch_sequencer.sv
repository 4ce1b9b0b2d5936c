module fetch_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic [95:0] issue_instr,
  input  logic [1:0]  issue_index,
  output logic        credit_ok,

  output logic        iss_valid,
  output logic [95:0] iss_instr,
  output logic [1:0]  iss_index,
  input  logic [3:0]  iss_credit
);

  logic [2:0] credits [4];
  logic [3:0] slice_ok;
  logic       gated_clk;

  // an issue being registered still holds a credit that the counters take at the next edge
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slice_ok[k] = issue_valid ? credits[k] >= 3'd2 : credits[k] >= 3'd1;
    end
  end

  assign credit_ok = &slice_ok;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        credits[k] <= 3'd4;
      end
      else begin
        credits[k] <= credits[k] - 3'(issue_valid) + 3'(iss_credit[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
    end
    else begin
      iss_valid <= issue_valid;
    end
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(scan_en),
    .rst_n(rst_n),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    iss_instr <= issue_instr;
    iss_index <= issue_index;
  end

endmodule
