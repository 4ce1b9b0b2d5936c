module apb_core_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [3:0]  command_addr,
  input  logic        command_write,
  input  logic        command_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [39:0] bist_fail,
  input  logic        issue_event,
  input  logic        stall_event,
  input  logic        tile_event
);

  localparam logic [3:0] BistCtrl = 4'h4;
  localparam logic [3:0] BistStatus = 4'h5;
  localparam logic [3:0] BistFailLow = 4'h6;
  localparam logic [3:0] BistFailHigh = 4'h7;
  localparam logic [3:0] CountCtrl = 4'h8;
  localparam logic [3:0] CountIssued = 4'h9;
  localparam logic [3:0] CountCycles = 4'hA;
  localparam logic [3:0] CountStalls = 4'hB;
  localparam logic [3:0] CountTiles = 4'hC;

  logic        request_synced;
  logic        request_seen;
  logic        request_edge;
  logic        clear_counters;
  logic        issue_seen;
  logic        stall_seen;
  logic        tile_seen;
  logic [31:0] issued_count;
  logic [31:0] cycle_count;
  logic [31:0] stall_count;
  logic [31:0] tile_count;
  logic [31:0] read_value;

  synchronizer u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_synced)
  );

  // Only a rising request acts. The previous level is tracked through reset as well,
  // so a request that is still high when reset ends is not taken again.
  always_ff @(posedge clk) begin
    request_seen <= request_synced;
  end

  assign request_edge = request_synced & !request_seen;

  // four-phase acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end
    else if (request_edge) begin
      acknowledge <= 1'b1;
    end
    else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      clear_counters <= 1'b0;
    end
    else begin
      bist_start <= request_edge & command_write & command_data & command_addr == BistCtrl;
      clear_counters <= request_edge & command_write & command_data & command_addr == CountCtrl;
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_seen <= 1'b0;
      stall_seen <= 1'b0;
      tile_seen <= 1'b0;
    end
    else begin
      issue_seen <= issue_event;
      stall_seen <= stall_event;
      tile_seen <= tile_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      issued_count <= 32'd0;
      cycle_count <= 32'd0;
      stall_count <= 32'd0;
      tile_count <= 32'd0;
    end
    else begin
      issued_count <= issued_count + 32'(issue_seen);
      cycle_count <= cycle_count + 32'd1;
      stall_count <= stall_count + 32'(stall_seen);
      tile_count <= tile_count + 32'(tile_seen);
    end
  end

  // read data, held while the acknowledge is up
  always_comb begin
    case (command_addr)
      BistStatus: read_value = {29'd0, |bist_fail, bist_done, bist_busy};
      BistFailLow: read_value = bist_fail[31:0];
      BistFailHigh: read_value = {24'd0, bist_fail[39:32]};
      CountIssued: read_value = issued_count;
      CountCycles: read_value = cycle_count;
      CountStalls: read_value = stall_count;
      CountTiles: read_value = tile_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (request_edge && rst_n) begin
      response_data <= read_value;
    end
  end

endmodule
