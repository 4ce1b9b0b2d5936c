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

  // a write leaves the read data as it was
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      record(access_number, 1'b1);
    end
    else if (ce_in) begin
      record(access_number, 1'b0);
      rd_out <= memory[addr_in];
      if (int'(addr_in) == macro_fault::row && macro_fault::selects(instance_name)) begin
        rd_out <= macro_fault::stuck_value ? memory[addr_in] | (128'd1 << macro_fault::bit_index)
                                           : memory[addr_in] & ~(128'd1 << macro_fault::bit_index);
      end
    end
  end

endmodule
