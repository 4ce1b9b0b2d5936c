module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];
  string instance_name;
  int access_number;

  // Icarus takes a package's void function as a statement only when imported
  import macro_access::record;

  initial begin
    instance_name = $sformatf("%m");
    access_number = macro_access::enroll(instance_name);
  end

  // Read data follows the kit's model: the old row on a write, and unknown after an edge with ce_in low.
  // The write stores wd_in as it is, where the kit's model ORs it into the row.
  always @(posedge clk) begin
    if (ce_in) begin
      record(access_number, we_in);
      rd_out <= memory[addr_in];
      if (int'(addr_in) == macro_fault::row && macro_fault::selects(instance_name)) begin
        rd_out <= macro_fault::stuck_value ? memory[addr_in] | (128'd1 << macro_fault::bit_index)
                                           : memory[addr_in] & ~(128'd1 << macro_fault::bit_index);
      end
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
