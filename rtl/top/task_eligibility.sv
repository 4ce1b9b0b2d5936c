module task_eligibility (
  input  logic         head_valid,
  input  logic [43:0]  head_fields,
  input  logic [4:0]   head_tile,
  input  logic [1:0]   head_block,
  input  logic [1:0]   write_done,

  input  logic [3:0]   flight_valid,
  input  logic [3:0]   written_all,
  input  logic [3:0]   read_all,
  input  logic [175:0] flight_fields,

  input  logic [4:0]   tiles_done,
  input  logic [4:0]   taken_count,
  input  logic         output_pending,
  input  logic         drain_active,
  input  logic [8:0]   drain_row,

  output logic         eligible
);

  localparam logic [1:0] FileTemp = 2'b01;
  localparam logic [1:0] FileOutput = 2'b10;
  localparam logic [1:0] FileMarker = 2'b11;

  logic [10:0] dest;
  logic [10:0] head_source [3];
  logic        dest_temp;
  logic        dest_output;
  logic [3:0]  write_hazard;
  logic [3:0]  read_hazard;
  logic        place_free;
  logic        attribute_clear;
  logic [4:0]  tile_gap;
  logic [4:0]  drains_outstanding;
  logic        tile_clear;
  logic        marker_clear;

  assign dest = head_fields[43:33];
  assign dest_temp = dest[10:9] == FileTemp;
  assign dest_output = dest[10:9] == FileOutput;

  for (genvar i = 0; i < 3; i++) begin : g_source
    assign head_source[i] = head_fields[11 * i +: 11];
  end

  // dependences on each in-flight place of the task
  for (genvar p = 0; p < 4; p++) begin : g_place
    logic [10:0] place_dest;
    logic [2:0]  source_match;
    logic        dest_match;
    logic [2:0]  reader_match;

    assign place_dest = flight_fields[44 * p + 33 +: 11];

    for (genvar i = 0; i < 3; i++) begin : g_compare
      logic [10:0] place_source;

      assign place_source = flight_fields[44 * p + 11 * i +: 11];
      assign source_match[i] = head_source[i][10:9] == FileTemp & head_source[i][8:0] == place_dest[8:0];
      assign reader_match[i] = place_source[10:9] == FileTemp & place_source[8:0] == dest[8:0];
    end

    assign dest_match = (dest_temp | dest_output) & dest == place_dest;
    assign write_hazard[p] = flight_valid[p] & !written_all[p]
                           & ((place_dest[10:9] == FileTemp & (|source_match)) | dest_match);
    assign read_hazard[p] = flight_valid[p] & !read_all[p] & dest_temp & (|reader_match);
  end

  assign place_free = |(~flight_valid | written_all);
  assign attribute_clear = !(|(head_block & ~write_done));

  // tiles
  assign tile_gap = head_tile - tiles_done;
  assign drains_outstanding = taken_count - tiles_done;
  assign tile_clear = !dest_output
                    | tile_gap == 5'd0
                    | (tile_gap == 5'd1 & drain_active & drain_row > {1'b0, dest[7:0]});
  assign marker_clear = head_tile == taken_count & !output_pending & drains_outstanding < 5'd15;

  always_comb begin
    if (dest[10:9] == FileMarker) begin
      eligible = head_valid & marker_clear;
    end
    else begin
      eligible = head_valid & !(|write_hazard) & !(|read_hazard) & place_free & attribute_clear & tile_clear;
    end
  end

endmodule
