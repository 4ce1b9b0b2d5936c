module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];
  string instance_name;
  int access_number;

  // Icarus takes a package's void function as a statement only when imported
  import macro_access::record;

  initial begin
    instance_name = $sformatf("%m");
    access_number = macro_access::enroll(instance_name);
  end

  // read, unknown after an edge with ren_in low
  always @(posedge rclk) begin
    if (ren_in) begin
      record(access_number, 1'b0);
      rdata_out <= memory[raddr_in];
      if (int'(raddr_in) == macro_fault::row && macro_fault::selects(instance_name)) begin
        rdata_out <= macro_fault::stuck_value ? memory[raddr_in] | (64'd1 << macro_fault::bit_index)
                                              : memory[raddr_in] & ~(64'd1 << macro_fault::bit_index);
      end
    end
    else begin
      rdata_out <= 'x;
    end
  end

  // masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      record(access_number, 1'b1);
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
