module dispatch_stage #(
  parameter int ENTRIES = 6
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [ENTRIES-1:0]              ready,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,
  input  logic [ENTRIES-1:0][2:0]         used,
  input  logic [ENTRIES-1:0][2:0][127:0]  operand,
  input  logic [ENTRIES-1:0][47:0]        control,
  input  logic [ENTRIES-1:0][16:0]        tag,
  output logic [ENTRIES-1:0]              dispatch,
  output logic                            alu_valid,
  input  logic                            alu_ready,
  output logic [127:0]                    alu_src0,
  output logic [127:0]                    alu_src1,
  output logic [127:0]                    alu_src2,
  output logic [47:0]                     alu_ctrl,
  output logic [16:0]                     alu_tag,
  output logic                            rd_valid,
  output logic [5:0]                      rd_id
);

  localparam int BUNDLE = 3*128 + 48 + 17;

  logic [ENTRIES-1:0]      pick;
  logic [ENTRIES-1:0][2:0] pick_source;
  logic [ENTRIES-1:0]      pick_after_dispatch;
  logic [ENTRIES-1:0]      pick_after_hold;
  logic [ENTRIES-1:0]      taken_pick;
  logic [ENTRIES-1:0]      held_pick;
  logic [ENTRIES-1:0][2:0] taken_source;
  logic [ENTRIES-1:0][2:0] held_source;
  logic [ENTRIES-1:0][2:0] source_after_dispatch;
  logic [ENTRIES-1:0][2:0] source_after_hold;
  logic                    taken;
  logic                    picked;
  logic                    out_free;
  logic                    out_clock;
  logic [BUNDLE-1:0]       bundle;
  logic [BUNDLE-1:0]       out;

  // oldest complete entry, picked a cycle ahead
  // The next pick is registered for both outcomes of this cycle's dispatch, and the registered outcome
  // chooses between them, so alu_ready stops at the entry valid bits and the output register controls.
  // A picked entry that is not taken simply stays valid, so it is the skid buffer.
  oldest_pick #(
    .ENTRIES(ENTRIES)
  ) u_after_dispatch (
    .request(ready & ~pick),
    .older  (older),
    .grant  (pick_after_dispatch)
  );

  oldest_pick #(
    .ENTRIES(ENTRIES)
  ) u_after_hold (
    .request(ready),
    .older  (older),
    .grant  (pick_after_hold)
  );

  for (genvar e = 0; e < ENTRIES; e++) begin : g_source
    assign source_after_dispatch[e] = {3{pick_after_dispatch[e]}} & used[e];
    assign source_after_hold[e]     = {3{pick_after_hold[e]}} & used[e];
  end

  assign picked   = |pick;
  assign out_free = ~alu_valid | alu_ready;
  assign dispatch = out_free ? pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken        <= 1'b0;
      taken_pick   <= '0;
      held_pick    <= '0;
      taken_source <= '0;
      held_source  <= '0;
    end else begin
      taken        <= out_free;
      taken_pick   <= pick_after_dispatch;
      held_pick    <= pick_after_hold;
      taken_source <= source_after_dispatch;
      held_source  <= source_after_hold;
    end
  end

  assign pick        = taken ? taken_pick : held_pick;
  assign pick_source = taken ? taken_source : held_source;

  // operand mux, zero for a source of file none
  logic [BUNDLE-1:0] term [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_term
    assign term[e] = {{17{pick[e]}} & tag[e],
                      {48{pick[e]}} & control[e],
                      {128{pick_source[e][2]}} & operand[e][2],
                      {128{pick_source[e][1]}} & operand[e][1],
                      {128{pick_source[e][0]}} & operand[e][0]};
  end

  always_comb begin
    bundle = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      bundle = bundle | term[e];
    end
  end

  // alu output register
  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_free & picked),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out <= bundle;
  end

  assign {alu_tag, alu_ctrl, alu_src2, alu_src1, alu_src0} = out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alu_valid <= 1'b0;
      rd_valid  <= 1'b0;
    end else begin
      alu_valid <= picked | ~out_free;
      rd_valid  <= picked & out_free;
    end
  end

  // read report
  always_ff @(posedge clk) begin
    rd_id <= bundle[443 +: 6];
  end

endmodule
