module age_matrix #(
  parameter int ENTRIES = 6
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [ENTRIES-1:0]              valid,
  input  logic [ENTRIES-1:0]              allocate,
  output logic [ENTRIES-1:0][ENTRIES-1:0] older
);

  // a new entry is younger than every entry still valid
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end else begin : g_pair
        logic earlier;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            earlier <= 1'b0;
          end else if (allocate[j]) begin
            earlier <= valid[i];
          end else if (allocate[i]) begin
            earlier <= 1'b0;
          end
        end

        assign older[i][j] = earlier;
      end
    end
  end

endmodule
