module fetch_sequencer (
  input  logic        clk,
  input  logic        rst_n,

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
  logic [2:0] credits_next [4];
  logic [3:0] slice_two;
  logic [3:0] slice_one;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credits_next[k] = credits[k] - 3'(iss_valid) + 3'(iss_credit[k]);
      slice_two[k] = credits_next[k] >= 3'd2;
      slice_one[k] = credits_next[k] >= 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        credits[k] <= 3'd4;
      end
      else begin
        credits[k] <= credits_next[k];
      end
    end
  end

  // credit_ok is registered. An issue chosen in this cycle is on the slice port in the next one and
  // still holds its credit there, so the next pick needs a second credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok <= 1'b0;
    end
    else begin
      credit_ok <= issue_valid ? &slice_two : &slice_one;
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

  // The pick reaches these registers as a data enable, not through a clock gate, since a gate's clock
  // arrives well ahead of its registers' and the pick is the deepest logic of the top.
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      iss_instr <= issue_instr;
      iss_index <= issue_index;
    end
  end

endmodule
