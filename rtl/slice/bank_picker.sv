module bank_picker #(
  parameter int ENTRIES  = 6,
  parameter int ROW_BITS = 7
) (
  input  logic [ENTRIES-1:0][2:0]                request,
  input  logic [ENTRIES-1:0][2:0][ROW_BITS-1:0]  row,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]        older,
  input  logic [2:0]                             incoming_request,
  input  logic [2:0][ROW_BITS-1:0]               incoming_row,
  input  logic                                   enable,
  output logic [ENTRIES-1:0][2:0]                grant,
  output logic [2:0]                             incoming_grant,
  output logic                                   requested,
  output logic [ROW_BITS-1:0]                    read_row
);

  logic [ENTRIES-1:0]      entry_request;
  logic [ENTRIES-1:0]      entry_winner;
  logic [ENTRIES-1:0][2:0] choice;
  logic                    entry_requested;
  logic [2:0]              incoming_choice;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign entry_request[e] = |request[e];
  end

  assign entry_requested = |entry_request;
  assign requested       = entry_requested | |incoming_request;

  oldest_pick #(
    .ENTRIES(ENTRIES)
  ) u_oldest (
    .request(entry_request),
    .older  (older),
    .grant  (entry_winner)
  );

  // lowest operand first within the winning entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_choice
    assign choice[e][0] = entry_winner[e] & request[e][0];
    assign choice[e][1] = entry_winner[e] & request[e][1] & ~request[e][0];
    assign choice[e][2] = entry_winner[e] & request[e][2] & ~request[e][1] & ~request[e][0];
  end

  // the instruction being allocated is younger than every entry
  assign incoming_choice[0] = ~entry_requested & incoming_request[0];
  assign incoming_choice[1] = ~entry_requested & incoming_request[1] & ~incoming_request[0];
  assign incoming_choice[2] = ~entry_requested & incoming_request[2] & ~incoming_request[1] & ~incoming_request[0];

  assign grant          = enable ? choice : '0;
  assign incoming_grant = enable ? incoming_choice : '0;

  // the address does not wait for enable
  logic [ROW_BITS-1:0] row_term [ENTRIES*3 + 3];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_row_entry
    for (genvar o = 0; o < 3; o++) begin : g_row_operand
      assign row_term[3*e + o] = {ROW_BITS{choice[e][o]}} & row[e][o];
    end
  end

  for (genvar o = 0; o < 3; o++) begin : g_row_incoming
    assign row_term[3*ENTRIES + o] = {ROW_BITS{incoming_choice[o]}} & incoming_row[o];
  end

  always_comb begin
    read_row = '0;
    for (int i = 0; i < ENTRIES*3 + 3; i++) begin
      read_row = read_row | row_term[i];
    end
  end

endmodule
