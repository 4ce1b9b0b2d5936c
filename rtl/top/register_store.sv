module register_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [95:0]  dec_instr,
  output logic [15:0]  dec_task_idle,

  input  logic         attr_valid,
  output logic         attr_ready,
  input  logic [7:0]   attr_addr,
  input  logic [511:0] attr_data,

  output logic         tile_valid,
  input  logic         tile_ready,
  output logic [255:0] tile_data,
  output logic [8:0]   tile_addr,
  output logic         tile_last,

  output logic [3:0]   alu_valid,
  input  logic [3:0]   alu_ready,
  output logic [511:0] alu_src0,
  output logic [511:0] alu_src1,
  output logic [511:0] alu_src2,
  output logic [191:0] alu_ctrl,
  output logic [67:0]  alu_tag,

  input  logic [3:0]   res_valid,
  output logic [3:0]   res_ready,
  input  logic [511:0] res_data,
  input  logic [15:0]  res_mask,
  input  logic [67:0]  res_tag,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_clk_s0,
  input  logic         scan_clk_s1,
  input  logic         scan_clk_s2,
  input  logic         scan_clk_s3,
  input  logic         scan_clk_top,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         top_clk;
  logic         top_pclk;
  logic [3:0]   slice_clk;
  logic [3:0]   scan_clk_slice;
  logic         core_rst_n;
  logic [3:0]   slice_rst_n;
  logic         apb_rst_n;
  logic         core_reset_pclk;
  logic         test_hold;

  logic         intake_hold;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic [39:0]  bist_fail;
  logic [3:0]   slice_bist_start;
  logic [3:0]   slice_bist_done;
  logic [35:0]  slice_bist_fail;
  logic         store_bist_start;
  logic         store_bist_done;
  logic [3:0]   store_bist_fail;

  logic         issue_valid;
  logic [95:0]  issue_instr;
  logic [1:0]   issue_index;
  logic         credit_ok;
  logic         iss_valid;
  logic [95:0]  iss_instr;
  logic [1:0]   iss_index;
  logic [3:0]   iss_credit;
  logic [3:0]   rd_valid;
  logic [23:0]  rd_id;
  logic [3:0]   cmp_valid;
  logic [23:0]  cmp_id;
  logic [3:0]   output_done;
  logic [23:0]  output_done_id;

  logic [1:0]   write_accept;
  logic [1:0]   write_pending;
  logic [15:0]  write_row;
  logic [1:0]   write_done;
  logic [1:0]   write_clear;
  logic [3:0]   aw_valid;
  logic [3:0]   aw_ready;
  logic [31:0]  aw_addr;
  logic [511:0] aw_data;

  logic [3:0]   ow_valid;
  logic [3:0]   ow_ready;
  logic [31:0]  ow_addr;
  logic [511:0] ow_data;
  logic [15:0]  ow_mask;
  logic [23:0]  ow_id;

  logic         drain_request;
  logic         drain_active;
  logic [8:0]   drain_row;
  logic         drain_end;

  logic [15:0]  scan_link [5];

  // group clock roots
  assign scan_clk_slice = {scan_clk_s3, scan_clk_s2, scan_clk_s1, scan_clk_s0};

  clock_mux u_clock_mux_top (
    .clk_func(clk),
    .clk_test(scan_clk_top),
    .select(test_mode),
    .clk_out(top_clk)
  );

  clock_mux u_clock_mux_pclk (
    .clk_func(pclk),
    .clk_test(scan_clk_top),
    .select(test_mode),
    .clk_out(top_pclk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_clock
    clock_mux u_clock_mux (
      .clk_func(clk),
      .clk_test(scan_clk_slice[k]),
      .select(test_mode),
      .clk_out(slice_clk[k])
    );
  end

  // resets
  reset_control u_reset_control (
    .clk(top_clk),
    .rst_n_pin(rst_n),
    .pclk(top_pclk),
    .presetn_pin(presetn),
    .core_rst_n(core_rst_n),
    .slice_rst_n(slice_rst_n),
    .apb_rst_n(apb_rst_n),
    .core_reset_pclk(core_reset_pclk)
  );

  assign test_hold = scan_en & test_mode;

  // registers and bist
  apb_regs u_apb_regs (
    .pclk(top_pclk),
    .apb_rst_n(apb_rst_n),
    .core_reset_pclk(core_reset_pclk),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .clk(top_clk),
    .core_rst_n(core_rst_n),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .issue_event(iss_valid),
    .stall_event(dec_valid & !dec_ready),
    .tile_event(drain_end)
  );

  bist_controller u_bist_controller (
    .clk(top_clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .slice_bist_start(slice_bist_start),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail),
    .store_bist_start(store_bist_start),
    .store_bist_done(store_bist_done),
    .store_bist_fail(store_bist_fail),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail)
  );

  assign intake_hold = bist_busy;

  // core units
  task_scheduler u_task_scheduler (
    .clk(top_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .intake_hold(intake_hold),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_instr(dec_instr),
    .dec_task_idle(dec_task_idle),
    .rd_valid(rd_valid),
    .rd_id(rd_id),
    .cmp_valid(cmp_valid),
    .cmp_id(cmp_id),
    .output_done(output_done),
    .output_done_id(output_done_id),
    .write_accept(write_accept),
    .write_pending(write_pending),
    .write_row(write_row),
    .write_done(write_done),
    .write_clear(write_clear),
    .credit_ok(credit_ok),
    .issue_valid(issue_valid),
    .issue_instr(issue_instr),
    .issue_index(issue_index),
    .issued_fields(iss_instr[91:48]),
    .drain_request(drain_request),
    .drain_active(drain_active),
    .drain_row(drain_row),
    .drain_end(drain_end)
  );

  fetch_sequencer u_fetch_sequencer (
    .clk(top_clk),
    .rst_n(core_rst_n),
    .issue_valid(issue_valid),
    .issue_instr(issue_instr),
    .issue_index(issue_index),
    .credit_ok(credit_ok),
    .iss_valid(iss_valid),
    .iss_instr(iss_instr),
    .iss_index(iss_index),
    .iss_credit(iss_credit)
  );

  attribute_path u_attribute_path (
    .clk(top_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .intake_hold(intake_hold),
    .attr_valid(attr_valid),
    .attr_ready(attr_ready),
    .attr_addr(attr_addr),
    .attr_data(attr_data),
    .write_accept(write_accept),
    .write_pending(write_pending),
    .write_row(write_row),
    .write_done(write_done),
    .write_clear(write_clear),
    .aw_valid(aw_valid),
    .aw_ready(aw_ready),
    .aw_addr(aw_addr),
    .aw_data(aw_data)
  );

  output_store u_output_store (
    .clk(top_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_hold(test_hold),
    .ow_valid(ow_valid),
    .ow_ready(ow_ready),
    .ow_addr(ow_addr),
    .ow_data(ow_data),
    .ow_mask(ow_mask),
    .ow_id(ow_id),
    .output_done(output_done),
    .output_done_id(output_done_id),
    .drain_request(drain_request),
    .drain_active(drain_active),
    .drain_row(drain_row),
    .drain_end(drain_end),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .tile_addr(tile_addr),
    .tile_last(tile_last),
    .bist_start(store_bist_start),
    .bist_done(store_bist_done),
    .bist_fail(store_bist_fail)
  );

  // slices, chains from slice 3 down to slice 0
  assign scan_link[4] = scan_in;
  assign scan_out = scan_link[0];

  store_slice u_slice0 (
    .clk(slice_clk[0]),
    .rst_n(slice_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[1]),
    .scan_out(scan_link[0]),
    .iss_valid(iss_valid),
    .iss_instr(iss_instr),
    .iss_index(iss_index),
    .iss_credit(iss_credit[0]),
    .rd_valid(rd_valid[0]),
    .rd_id(rd_id[5:0]),
    .aw_valid(aw_valid[0]),
    .aw_ready(aw_ready[0]),
    .aw_addr(aw_addr[7:0]),
    .aw_data(aw_data[127:0]),
    .ow_valid(ow_valid[0]),
    .ow_ready(ow_ready[0]),
    .ow_addr(ow_addr[7:0]),
    .ow_data(ow_data[127:0]),
    .ow_mask(ow_mask[3:0]),
    .ow_id(ow_id[5:0]),
    .cmp_valid(cmp_valid[0]),
    .cmp_id(cmp_id[5:0]),
    .bist_start(slice_bist_start[0]),
    .bist_done(slice_bist_done[0]),
    .bist_fail(slice_bist_fail[8:0]),
    .alu_valid(alu_valid[0]),
    .alu_ready(alu_ready[0]),
    .alu_src0(alu_src0[127:0]),
    .alu_src1(alu_src1[127:0]),
    .alu_src2(alu_src2[127:0]),
    .alu_ctrl(alu_ctrl[47:0]),
    .alu_tag(alu_tag[16:0]),
    .res_valid(res_valid[0]),
    .res_ready(res_ready[0]),
    .res_data(res_data[127:0]),
    .res_mask(res_mask[3:0]),
    .res_tag(res_tag[16:0])
  );

  store_slice u_slice1 (
    .clk(slice_clk[1]),
    .rst_n(slice_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[2]),
    .scan_out(scan_link[1]),
    .iss_valid(iss_valid),
    .iss_instr(iss_instr),
    .iss_index(iss_index),
    .iss_credit(iss_credit[1]),
    .rd_valid(rd_valid[1]),
    .rd_id(rd_id[11:6]),
    .aw_valid(aw_valid[1]),
    .aw_ready(aw_ready[1]),
    .aw_addr(aw_addr[15:8]),
    .aw_data(aw_data[255:128]),
    .ow_valid(ow_valid[1]),
    .ow_ready(ow_ready[1]),
    .ow_addr(ow_addr[15:8]),
    .ow_data(ow_data[255:128]),
    .ow_mask(ow_mask[7:4]),
    .ow_id(ow_id[11:6]),
    .cmp_valid(cmp_valid[1]),
    .cmp_id(cmp_id[11:6]),
    .bist_start(slice_bist_start[1]),
    .bist_done(slice_bist_done[1]),
    .bist_fail(slice_bist_fail[17:9]),
    .alu_valid(alu_valid[1]),
    .alu_ready(alu_ready[1]),
    .alu_src0(alu_src0[255:128]),
    .alu_src1(alu_src1[255:128]),
    .alu_src2(alu_src2[255:128]),
    .alu_ctrl(alu_ctrl[95:48]),
    .alu_tag(alu_tag[33:17]),
    .res_valid(res_valid[1]),
    .res_ready(res_ready[1]),
    .res_data(res_data[255:128]),
    .res_mask(res_mask[7:4]),
    .res_tag(res_tag[33:17])
  );

  store_slice u_slice2 (
    .clk(slice_clk[2]),
    .rst_n(slice_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[3]),
    .scan_out(scan_link[2]),
    .iss_valid(iss_valid),
    .iss_instr(iss_instr),
    .iss_index(iss_index),
    .iss_credit(iss_credit[2]),
    .rd_valid(rd_valid[2]),
    .rd_id(rd_id[17:12]),
    .aw_valid(aw_valid[2]),
    .aw_ready(aw_ready[2]),
    .aw_addr(aw_addr[23:16]),
    .aw_data(aw_data[383:256]),
    .ow_valid(ow_valid[2]),
    .ow_ready(ow_ready[2]),
    .ow_addr(ow_addr[23:16]),
    .ow_data(ow_data[383:256]),
    .ow_mask(ow_mask[11:8]),
    .ow_id(ow_id[17:12]),
    .cmp_valid(cmp_valid[2]),
    .cmp_id(cmp_id[17:12]),
    .bist_start(slice_bist_start[2]),
    .bist_done(slice_bist_done[2]),
    .bist_fail(slice_bist_fail[26:18]),
    .alu_valid(alu_valid[2]),
    .alu_ready(alu_ready[2]),
    .alu_src0(alu_src0[383:256]),
    .alu_src1(alu_src1[383:256]),
    .alu_src2(alu_src2[383:256]),
    .alu_ctrl(alu_ctrl[143:96]),
    .alu_tag(alu_tag[50:34]),
    .res_valid(res_valid[2]),
    .res_ready(res_ready[2]),
    .res_data(res_data[383:256]),
    .res_mask(res_mask[11:8]),
    .res_tag(res_tag[50:34])
  );

  store_slice u_slice3 (
    .clk(slice_clk[3]),
    .rst_n(slice_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_link[4]),
    .scan_out(scan_link[3]),
    .iss_valid(iss_valid),
    .iss_instr(iss_instr),
    .iss_index(iss_index),
    .iss_credit(iss_credit[3]),
    .rd_valid(rd_valid[3]),
    .rd_id(rd_id[23:18]),
    .aw_valid(aw_valid[3]),
    .aw_ready(aw_ready[3]),
    .aw_addr(aw_addr[31:24]),
    .aw_data(aw_data[511:384]),
    .ow_valid(ow_valid[3]),
    .ow_ready(ow_ready[3]),
    .ow_addr(ow_addr[31:24]),
    .ow_data(ow_data[511:384]),
    .ow_mask(ow_mask[15:12]),
    .ow_id(ow_id[23:18]),
    .cmp_valid(cmp_valid[3]),
    .cmp_id(cmp_id[23:18]),
    .bist_start(slice_bist_start[3]),
    .bist_done(slice_bist_done[3]),
    .bist_fail(slice_bist_fail[35:27]),
    .alu_valid(alu_valid[3]),
    .alu_ready(alu_ready[3]),
    .alu_src0(alu_src0[511:384]),
    .alu_src1(alu_src1[511:384]),
    .alu_src2(alu_src2[511:384]),
    .alu_ctrl(alu_ctrl[191:144]),
    .alu_tag(alu_tag[67:51]),
    .res_valid(res_valid[3]),
    .res_ready(res_ready[3]),
    .res_data(res_data[511:384]),
    .res_mask(res_mask[15:12]),
    .res_tag(res_tag[67:51])
  );

endmodule
