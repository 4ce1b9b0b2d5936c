module apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_reset_pclk,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        bist_start,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [39:0] bist_fail,
  input  logic        issue_event,
  input  logic        stall_event,
  input  logic        tile_event
);

  localparam logic [31:0] IdValue = 32'h5253_0100;

  typedef enum logic [1:0] {
    Idle,
    Pending,
    Requesting
  } state_t;

  state_t      state;
  logic        start;
  logic        aligned;
  logic        local_access;
  logic        core_access;
  logic [31:0] local_value;
  logic [31:0] scratch;
  logic        request;
  logic [3:0]  command_addr;
  logic        command_write;
  logic        command_data;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic [31:0] response_data;

  // A transfer whose setup phase fell in the completer's last reset cycles is still waiting in its
  // access phase, so a transfer starts on any selected cycle that is not already being completed.
  assign start = psel & (!penable | !pready);

  // address decode
  assign aligned = paddr[1:0] == 2'd0 && paddr[11:6] == 6'd0;
  assign local_access = aligned && paddr[5:4] == 2'd0 && paddr[3:2] != 2'd3;
  assign core_access = aligned && paddr[5:2] >= 4'h4 && paddr[5:2] <= 4'hC;

  always_comb begin
    case (paddr[3:2])
      2'd0: local_value = IdValue;
      2'd1: local_value = scratch;
      2'd2: local_value = {31'd0, core_reset_pclk};
      default: local_value = 32'd0;
    endcase
  end

  // transfer control
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state <= Idle;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      scratch <= 32'd0;
    end
    else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      case (state)
        Idle: begin
          if (start && core_access && !core_reset_pclk && acknowledge_synced) begin
            state <= Pending;
          end
          else if (start && core_access && !core_reset_pclk) begin
            request <= 1'b1;
            state <= Requesting;
          end
          else if (start) begin
            pready <= 1'b1;
            pslverr <= !local_access;
            if (local_access && !pwrite) begin
              prdata <= local_value;
            end
            if (local_access && pwrite && paddr[3:2] == 2'd1) begin
              scratch <= pwdata;
            end
          end
        end
        // the acknowledge of the previous command has not dropped yet
        Pending: begin
          if (core_reset_pclk) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= Idle;
          end
          else if (!acknowledge_synced) begin
            request <= 1'b1;
            state <= Requesting;
          end
        end
        // requesting
        default: begin
          if (core_reset_pclk) begin
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= Idle;
          end
          else if (acknowledge_synced) begin
            request <= 1'b0;
            pready <= 1'b1;
            if (!command_write) begin
              prdata <= response_data;
            end
            state <= Idle;
          end
        end
      endcase
    end
  end

  // The command is loaded while the request is low and held until the acknowledge returns,
  // so the core side samples it stable on the request edge.
  always_ff @(posedge pclk) begin
    if (state == Idle && start) begin
      command_addr <= paddr[5:2];
      command_write <= pwrite;
      command_data <= pwdata[0];
    end
  end

  synchronizer u_acknowledge_sync (
    .clk(pclk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  apb_core_registers u_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(request),
    .command_addr(command_addr),
    .command_write(command_write),
    .command_data(command_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .issue_event(issue_event),
    .stall_event(stall_event),
    .tile_event(tile_event)
  );

endmodule
