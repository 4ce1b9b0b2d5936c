module oldest_pick #(
  parameter int ENTRIES = 6
) (
  input  logic [ENTRIES-1:0]              request,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,
  output logic [ENTRIES-1:0]              grant
);

  // older[i][j] is high when entry i was allocated before entry j
  for (genvar j = 0; j < ENTRIES; j++) begin : g_column
    logic [ENTRIES-1:0] blocker;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_row
      if (i == j) begin : g_self
        assign blocker[i] = 1'b0;
      end else begin : g_other
        assign blocker[i] = request[i] & older[i][j];
      end
    end

    assign grant[j] = request[j] & ~|blocker;
  end

endmodule
