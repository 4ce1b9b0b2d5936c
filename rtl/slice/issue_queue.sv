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
  output logic [2:0][7:0] allocate_row,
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
  logic [97:0]             incoming;
  logic [95:0]             instr;
  logic [1:0]              index;
  logic [2:0]              used;
  logic [2:0][4:0]         bank;
  logic [2:0][7:0]         row;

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
  assign incoming       = queued ? place[first] : {iss_index, iss_instr};
  assign {index, instr} = incoming;

  for (genvar o = 0; o < 3; o++) begin : g_source
    logic [10:0] source;
    logic        temporary;
    logic        attribute;

    assign source    = instr[48 + 11*o +: 11];
    assign temporary = source[10:9] == 2'b01;
    assign attribute = source[10:9] == 2'b10;

    assign used[o]    = temporary | attribute;
    assign bank[o][0] = temporary & (source[1:0] == 2'd0);
    assign bank[o][1] = temporary & (source[1:0] == 2'd1);
    assign bank[o][2] = temporary & (source[1:0] == 2'd2);
    assign bank[o][3] = temporary & (source[1:0] == 2'd3);
    assign bank[o][4] = attribute;
    assign row[o]     = attribute ? source[7:0] : {1'b0, source[8:2]};
  end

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
    allocate_row     <= row;
    allocate_control <= instr[47:0];
    allocate_tag     <= {instr[95:92], index, instr[91:81]};
  end

endmodule
