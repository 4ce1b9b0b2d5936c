module result_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [127:0] res_data,
  input  logic [3:0]   res_mask,
  input  logic [16:0]  res_tag,
  output logic         cmp_valid,
  output logic [5:0]   cmp_id,
  output logic         ow_valid,
  input  logic         ow_ready,
  output logic [7:0]   ow_addr,
  output logic [127:0] ow_data,
  output logic [3:0]   ow_mask,
  output logic [5:0]   ow_id,
  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic [6:0]   write_row,
  output logic [3:0]   write_mask,
  output logic [127:0] write_data,
  output logic         next_valid,
  output logic [1:0]   next_bank,
  output logic [6:0]   next_row,
  output logic [3:0]   next_mask,
  output logic [127:0] last_data
);

  localparam int RESULT = 17 + 4 + 128;

  logic              accept;
  logic              skid_valid;
  logic              skid_clock;
  logic [RESULT-1:0] skid;
  logic [RESULT-1:0] incoming;
  logic [5:0]        incoming_id;
  logic [1:0]        incoming_file;
  logic [8:0]        incoming_register;
  logic [3:0]        incoming_mask;
  logic              incoming_output;
  logic              result_valid;
  logic              result_output;
  logic              result_advance;
  logic              result_free;
  logic              result_load;
  logic              result_clock;
  logic [RESULT-1:0] result;
  logic [16:0]       result_tag;
  logic [3:0]        result_mask;
  logic [127:0]      result_data;
  logic              ow_free;
  logic              ow_load;
  logic              ow_clock;
  logic              last_clock;

  assign accept            = res_valid & res_ready;
  assign incoming          = skid_valid ? skid : {res_tag, res_mask, res_data};
  assign incoming_id       = incoming[RESULT-1 -: 6];
  assign incoming_file     = incoming[RESULT-7 -: 2];
  assign incoming_register = incoming[RESULT-9 -: 9];
  assign incoming_mask     = incoming[128 +: 4];
  assign incoming_output   = incoming_file == 2'b10;

  // only an output result can wait, for the output-write register
  assign ow_free        = ~ow_valid | ow_ready;
  assign result_advance = ~result_output | ow_free;
  assign result_free    = ~result_valid | result_advance;
  assign result_load    = result_free & (skid_valid | accept);

  // skid buffer at the port, so res_ready comes from a register
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (accept & ~result_free),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid <= {res_tag, res_mask, res_data};
  end

  // result register
  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_load),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result <= incoming;
  end

  assign {result_tag, result_mask, result_data} = result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid    <= 1'b0;
      res_ready     <= 1'b0;
      result_valid  <= 1'b0;
      result_output <= 1'b0;
      cmp_valid     <= 1'b0;
    end else begin
      skid_valid    <= (skid_valid | accept) & ~result_free;
      res_ready     <= ~((skid_valid | accept) & ~result_free);
      result_valid  <= result_load | (result_valid & ~result_advance);
      result_output <= result_load ? incoming_output : result_output & ~ow_free;
      cmp_valid     <= result_load & ~incoming_output;
    end
  end

  // reported in the cycle of the bank write
  always_ff @(posedge clk) begin
    cmp_id <= incoming_id;
  end

  // temporary write, next cycle after acceptance
  assign write_valid = result_valid & ~result_output & (result_tag[10:9] == 2'b01) & |result_mask;
  assign write_bank  = result_tag[1:0];
  assign write_row   = result_tag[8:2];
  assign write_mask  = result_mask;
  assign write_data  = result_data;

  // write of the next cycle and data of the previous one, for the write-through merge
  assign next_valid = result_load & (incoming_file == 2'b01) & |incoming_mask;
  assign next_bank  = incoming_register[1:0];
  assign next_row   = incoming_register[8:2];
  assign next_mask  = incoming_mask;

  clock_gate u_last_gate (
    .clk        (clk),
    .enable     (write_valid),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_data <= write_data;
  end

  // output write register
  assign ow_load = result_output & ow_free;

  clock_gate u_ow_gate (
    .clk        (clk),
    .enable     (ow_load),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (ow_clock)
  );

  always_ff @(posedge ow_clock) begin
    ow_id   <= result_tag[16:11];
    ow_addr <= result_tag[7:0];
    ow_mask <= result_mask;
    ow_data <= result_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ow_valid <= 1'b0;
    end else begin
      ow_valid <= ow_load | (ow_valid & ~ow_ready);
    end
  end

endmodule
