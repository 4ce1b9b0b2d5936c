module issue_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            iss_valid,
  input  logic [95:0]     iss_instr,
  input  logic [1:0]      iss_index,
  output logic            iss_credit,
  input  logic            entry_available,
  output logic            allocate,
  output logic [2:0]      allocate_used,
  output logic [2:0][4:0] allocate_bank,
  output logic [2:0][8:0] allocate_index,
  output logic [47:0]     allocate_control,
  output logic [16:0]     allocate_tag
);

  // the head register is the fourth place
  localparam int PLACES = 3;

  logic                    head_valid;
  logic                    head_free;
  logic                    head_load;
  logic                    head_clock;
  logic [PLACES-1:0][97:0] place;
  logic [1:0]              first;
  logic [1:0]              count;
  logic [2:0]              tail_sum;
  logic [1:0]              tail;
  logic                    queued;
  logic                    push;
  logic                    pop;
  logic [1:0][97:0]        candidate;
  logic [1:0][2:0]         candidate_used;
  logic [1:0][2:0][4:0]    candidate_bank;
  logic [1:0][16:0]        candidate_tag;
  logic [1:0][47:0]        candidate_control;
  logic [16:0]             tag;
  logic [47:0]             control;
  logic [2:0]              used;
  logic [2:0][4:0]         bank;
  logic [2:0][8:0]         index;

  // queue control
  // An issued instruction goes straight into the head register when nothing waits ahead of it, so the
  // head register is also the port register and allocation always starts from one decoded register.
  assign allocate  = head_valid & entry_available;
  assign head_free = ~head_valid | allocate;
  assign queued    = count != 2'd0;
  assign pop       = head_free & queued;
  assign push      = iss_valid & ~(head_free & ~queued);
  assign head_load = head_free & (queued | iss_valid);

  // places are used in a ring of three
  assign tail_sum = {1'b0, first} + {1'b0, count};
  assign tail     = (tail_sum >= 3'd3) ? 2'(tail_sum - 3'd3) : tail_sum[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      first      <= '0;
      count      <= '0;
      iss_credit <= 1'b0;
    end else begin
      head_valid <= head_load | ~head_free;
      count      <= count + {1'b0, push} - {1'b0, pop};
      iss_credit <= allocate;
      if (pop) begin
        first <= (first == 2'd2) ? 2'd0 : first + 2'd1;
      end
    end
  end

  // places behind the head
  for (genvar p = 0; p < PLACES; p++) begin : g_place
    logic        place_clock;
    logic [97:0] stored;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (tail == 2'(p))),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gated_clk  (place_clock)
    );

    always_ff @(posedge place_clock) begin
      stored <= {iss_index, iss_instr};
    end

    assign place[p] = stored;
  end

  // decode into the head register
  // The issued instruction and the queued one are decoded apart and selected last, so an issued
  // instruction meets only its bank decode and one 2:1 select before the head register.
  assign candidate[0] = {iss_index, iss_instr};
  assign candidate[1] = place[first];

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    for (genvar o = 0; o < 3; o++) begin : g_source
      logic [1:0] file;
      logic [1:0] low;
      logic       temporary;
      logic       attribute;

      assign file      = candidate[c][48 + 11*o + 9 +: 2];
      assign low       = candidate[c][48 + 11*o +: 2];
      assign temporary = file == 2'b01;
      assign attribute = file == 2'b10;

      assign candidate_used[c][o]    = temporary | attribute;
      assign candidate_bank[c][o][0] = temporary & (low == 2'd0);
      assign candidate_bank[c][o][1] = temporary & (low == 2'd1);
      assign candidate_bank[c][o][2] = temporary & (low == 2'd2);
      assign candidate_bank[c][o][3] = temporary & (low == 2'd3);
      assign candidate_bank[c][o][4] = attribute;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_fields
    assign candidate_tag[c]     = {candidate[c][95:92], candidate[c][97:96], candidate[c][91:81]};
    assign candidate_control[c] = candidate[c][47:0];
  end

  // the index goes undecoded, as a temporary row is index[8:2] and an attribute row index[7:0]
  for (genvar o = 0; o < 3; o++) begin : g_index
    assign index[o] = queued ? candidate[1][48 + 11*o +: 9] : candidate[0][48 + 11*o +: 9];
  end

  assign tag     = queued ? candidate_tag[1] : candidate_tag[0];
  assign control = queued ? candidate_control[1] : candidate_control[0];
  assign used    = queued ? candidate_used[1] : candidate_used[0];
  assign bank    = queued ? candidate_bank[1] : candidate_bank[0];

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gated_clk  (head_clock)
  );

  always_ff @(posedge head_clock) begin
    allocate_used    <= used;
    allocate_bank    <= bank;
    allocate_index   <= index;
    allocate_control <= control;
    allocate_tag     <= tag;
  end

endmodule
