module register_store_tb;

  import register_store_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         dec_valid = 1'b0;
  logic         dec_ready;
  logic [95:0]  dec_instr = '0;
  logic [15:0]  dec_task_idle;
  logic         attr_valid = 1'b0;
  logic         attr_ready;
  logic [7:0]   attr_addr = '0;
  logic [511:0] attr_data = '0;
  logic         tile_valid;
  logic         tile_ready = 1'b0;
  logic [255:0] tile_data;
  logic [8:0]   tile_addr;
  logic         tile_last;
  logic [3:0]   alu_valid;
  logic [3:0]   alu_ready = '0;
  logic [511:0] alu_src0;
  logic [511:0] alu_src1;
  logic [511:0] alu_src2;
  logic [191:0] alu_ctrl;
  logic [67:0]  alu_tag;
  logic [3:0]   res_valid = '0;
  logic [3:0]   res_ready;
  logic [511:0] res_data = '0;
  logic [15:0]  res_mask = '0;
  logic [67:0]  res_tag = '0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_clk_s0 = 1'b0;
  logic         scan_clk_s1 = 1'b0;
  logic         scan_clk_s2 = 1'b0;
  logic         scan_clk_s3 = 1'b0;
  logic         scan_clk_top = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  register_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_instr(dec_instr),
    .dec_task_idle(dec_task_idle),
    .attr_valid(attr_valid),
    .attr_ready(attr_ready),
    .attr_addr(attr_addr),
    .attr_data(attr_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .tile_addr(tile_addr),
    .tile_last(tile_last),
    .alu_valid(alu_valid),
    .alu_ready(alu_ready),
    .alu_src0(alu_src0),
    .alu_src1(alu_src1),
    .alu_src2(alu_src2),
    .alu_ctrl(alu_ctrl),
    .alu_tag(alu_tag),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_mask(res_mask),
    .res_tag(res_tag),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk_s0(scan_clk_s0),
    .scan_clk_s1(scan_clk_s1),
    .scan_clk_s2(scan_clk_s2),
    .scan_clk_s3(scan_clk_s3),
    .scan_clk_top(scan_clk_top),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // loop bounds kept as variables, so the simulator does not unroll the store-wide loops
  int row_count = 256;
  int register_count = 512;

  // run options
  real   period_ns = 0.938;
  string test_name = "workload";
  int    seed = 1;
  longint max_cycles = 400000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  // clocks
  initial begin
    #(period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is 100 MHz and has no phase relation to clk
  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // bench state
  longint cycle = 0;
  int     error_count = 0;
  bit     finished = 0;

  // architectural state in acceptance order
  logic [31:0] temp_value [512][16];
  bit          temp_known [512][16];
  int          temp_writer [512][16];
  longint      temp_checked [512];
  logic [31:0] attr_value [256][16];
  bit          attr_known [256][16];
  int          attr_reader_cut [256];
  bit          attr_confirmed [256];
  logic [31:0] out_value [256][16];
  bit          out_known [256][16];
  int          out_writer [256][16];

  // instruction records
  record_t records [MaxRecords];
  longint  reset_pin_cycles [$];
  longint  accept_cycle [MaxRecords];
  longint  return_cycle [MaxRecords][4];
  longint  dispatch_cycle [MaxRecords];
  longint  slice_dispatch_cycle [MaxRecords][4];
  int      record_count = 0;
  int      flush_base = 0;
  int      pending [4][16][$];
  int      alive [16][4];
  int      outstanding [16];
  longint  slot_accept_cycle [16];
  longint  slot_idle_cycle [16];

  // tiles awaiting their drain
  logic [31:0] snap_value [SnapshotPlaces][256][16];
  bit          snap_known [SnapshotPlaces][256][16];
  int          snap_head = 0;
  int          snap_count = 0;
  int          drain_row = 0;
  int          drain_beat = 0;
  int          markers_accepted = 0;
  int          tiles_drained = 0;
  int          beat_errors = 0;
  logic [31:0] tile_checksum = '0;
  logic [31:0] tile_checksums [$];

  // port queues
  dec_item_t   dec_queue [$];
  attr_item_t  attr_queue [$];
  int          dec_count = 0;
  int          attr_count = 0;
  int          dec_pushed = 0;
  int          attr_pushed = 0;
  alu_result_t alu_fifo [4][$];

  // backpressure knobs
  int dec_gap_pct = 0;
  int attr_gap_pct = 0;
  int alu_stall_pct = 0;
  int tile_stall_pct = 0;
  bit tile_hold = 0;
  logic [3:0] alu_hold = '0;

  // ready patterns of the alu lanes and the drain
  bit ready_toss = 0;
  bit ready_stretch = 0;
  int alu_stretch [4] = '{0, 0, 0, 0};
  int tile_stretch = 0;

  // bench counts for the counter registers
  int     issued_count = 0;
  int     stall_count = 0;
  longint last_progress = 0;
  longint last_result_cycle = 0;
  longint last_dec_cycle = 0;
  longint last_attr_cycle = 0;
  int     operand_errors = 0;
  int     transfer_count = 0;

  // core reset tracking
  bit     power_up = 1;
  bit     reset_episode = 1;
  bit     reset_flushed = 1;
  longint reset_first_low = 0;
  longint reset_last_low = 0;
  int     reset_count = 0;
  bit     first_attr_pending = 0;
  int     first_cycle_dec = 0;
  int     first_cycle_attr = 0;

  // bist start detector
  bit     previous_dec_ready = 0;
  int     bist_starts = 0;
  longint low_run_start = 0;
  bit     low_run = 0;
  int     low_run_length = 0;
  int     low_run_attr_errors = 0;

  // valid hold checks
  logic [3:0]   previous_alu_stall = '0;
  logic [448:0] previous_alu_payload [4];
  bit           previous_tile_stall = 0;
  logic [265:0] previous_tile_payload;

  // transfers counted apart from the scoreboard
  int alu_transfers [4] = '{0, 0, 0, 0};
  int beat_transfers = 0;
  int tile_beats = 0;
  int tile_lasts = 0;
  int unchecked_lanes = 0;

  // eight-task mix decoder
  bit     mix_active = 0;
  int     mix_tasks = 128;
  int     mix_next_task = 0;
  int     mix_live [$];
  int     mix_slot [256];
  int     mix_step [256];
  int     mix_block_target [256];
  bit     mix_block_queued [256];
  bit     mix_finished [256];
  int     mix_last_sent = -1;
  int     mix_tile_finished [8];
  int     mix_markers_pushed = 0;
  int     mix_marker_due [$];
  longint mix_first_cycle = -1;
  int     mix_instructions = 0;
  int     mix_initial_target = 0;
  bit     mix_free = 0;
  int     mix_wait_attribute = 0;
  int     mix_wait_slot = 0;
  int     mix_wait_tile = 0;

  // first acceptance of a measured stream
  bit     window_armed = 0;
  longint window_first_cycle = 0;

  // same-cycle observation for the directed cases
  longint dec_accept_of [MaxRecords];
  int     same_cycle_pairs = 0;

  function automatic void fail(string reason);
    error_count++;
    if (error_count <= 30) begin
      $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $time);
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d checks failed in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  // model reads
  function automatic void read_source(logic [10:0] spec, output logic [511:0] value, output logic [15:0] known);
    value = '0;
    known = '1;
    for (int lane = 0; lane < 16; lane++) begin
      case (spec[10:9])
        FileTemp: begin
          value[32*lane+:32] = temp_value[spec[8:0]][lane];
          known[lane] = temp_known[spec[8:0]][lane];
        end
        FileAttr: begin
          value[32*lane+:32] = attr_value[spec[7:0]][lane];
          known[lane] = attr_known[spec[7:0]][lane];
        end
        default: begin
        end
      endcase
    end
  endfunction

  // instruction accepted on dec
  function automatic void accept_instruction(logic [95:0] word);
    logic [3:0]   slot;
    logic [10:0]  destination;
    logic [15:0]  mask;
    logic [31:0]  constant;
    logic [511:0] value0;
    logic [511:0] value1;
    logic [511:0] value2;
    logic [15:0]  known0;
    logic [15:0]  known1;
    logic [15:0]  known2;
    logic [31:0]  result;
    int           serial;
    int           place;

    slot = word[95:92];
    destination = word[91:81];
    mask = word[15:0];
    constant = word[47:16];
    slot_accept_cycle[slot] = cycle;
    last_dec_cycle = cycle;

    // a marker freezes the tile as the output store holds it now
    if (destination[10:9] == FileMarker) begin
      if (snap_count == SnapshotPlaces) begin
        fail("more tile markers outstanding than the bench holds");
        return;
      end
      place = (snap_head + snap_count) % SnapshotPlaces;
      for (int row = 0; row < row_count; row++) begin
        for (int lane = 0; lane < 16; lane++) begin
          snap_value[place][row][lane] = out_value[row][lane];
          snap_known[place][row][lane] = out_known[row][lane];
        end
      end
      snap_count++;
      markers_accepted++;
      return;
    end

    if (record_count == MaxRecords) begin
      fail("record table full");
      finish_run();
      return;
    end
    serial = record_count;
    record_count++;

    read_source(word[58:48], value0, known0);
    read_source(word[69:59], value1, known1);
    read_source(word[80:70], value2, known2);

    // in-order effect
    for (int lane = 0; lane < 16; lane++) begin
      result = lane_sum(value0[32*lane+:32], value1[32*lane+:32], value2[32*lane+:32], constant);
      if (mask[lane]) begin
        case (destination[10:9])
          FileTemp: begin
            temp_writer[destination[8:0]][lane] = record_count - 1;
            temp_value[destination[8:0]][lane] = result;
            temp_known[destination[8:0]][lane] = known0[lane] & known1[lane] & known2[lane];
          end
          FileOutput: begin
            out_writer[destination[7:0]][lane] = record_count - 1;
            out_value[destination[7:0]][lane] = result;
            out_known[destination[7:0]][lane] = known0[lane] & known1[lane] & known2[lane];
          end
          default: begin
          end
        endcase
      end
    end

    records[serial] = '0;
    records[serial].slot = slot;
    records[serial].destination = destination;
    records[serial].control = word[47:0];
    records[serial].source0 = word[58:48];
    records[serial].source1 = word[69:59];
    records[serial].source2 = word[80:70];
    records[serial].expect0 = value0;
    records[serial].expect1 = value1;
    records[serial].expect2 = value2;
    records[serial].known0 = known0;
    records[serial].known1 = known1;
    records[serial].known2 = known2;
    accept_cycle[serial] = cycle;
    dec_accept_of[serial] = cycle;
    for (int k = 0; k < 4; k++) begin
      pending[k][slot].push_back(serial);
    end
    outstanding[slot]++;
    issued_count++;
    if (window_armed) begin
      window_armed = 0;
      window_first_cycle = cycle;
    end
    if (mix_active) begin
      if (mix_first_cycle < 0) begin
        mix_first_cycle = cycle;
      end
      mix_instructions++;
    end
  endfunction

  // attribute write accepted on attr, after an instruction of the same cycle
  function automatic void accept_attribute(logic [7:0] row, logic [511:0] data);
    for (int lane = 0; lane < 16; lane++) begin
      attr_value[row][lane] = data[32*lane+:32];
      attr_known[row][lane] = 1;
    end
    attr_reader_cut[row] = record_count;
    attr_confirmed[row] = 0;
    last_attr_cycle = cycle;
    if (last_dec_cycle == cycle) begin
      same_cycle_pairs++;
    end
  endfunction

  // operands at alu_* of one slice
  function automatic void check_dispatch(int k);
    logic [47:0]  control;
    logic [16:0]  tag;
    logic [3:0]   slot;
    logic [1:0]   index;
    logic [10:0]  destination;
    logic [10:0]  source;
    logic [127:0] operand [3];
    logic [127:0] result;
    int           serial;
    int           position;
    logic [511:0] expected;
    logic [15:0]  known;

    control = alu_ctrl[48*k+:48];
    tag = alu_tag[17*k+:17];
    slot = tag[16:13];
    index = tag[12:11];
    destination = tag[10:0];
    operand[0] = alu_src0[128*k+:128];
    operand[1] = alu_src1[128*k+:128];
    operand[2] = alu_src2[128*k+:128];

    position = -1;
    for (int i = 0; i < pending[k][slot].size(); i++) begin
      serial = pending[k][slot][i];
      if (records[serial].destination == destination && records[serial].control == control) begin
        position = i;
        break;
      end
    end

    if (position < 0) begin
      fail($sformatf("slice %0d sent operands that match no waiting instruction (slot %0d index %0d destination %03h control %012h)",
                     k, slot, index, destination, control));
    end
    else begin
      serial = pending[k][slot][position];
      pending[k][slot].delete(position);
      records[serial].dispatched[k] = 1;
      slice_dispatch_cycle[serial][k] = cycle;

      // in-flight index
      if (!records[serial].index_valid) begin
        if (alive[slot][index] >= 0) begin
          fail($sformatf("slot %0d in-flight index %0d given to a new instruction before the old one returned on every slice",
                         slot, index));
        end
        alive[slot][index] = serial;
        dispatch_cycle[serial] = cycle;
        records[serial].index = index;
        records[serial].index_valid = 1;
      end
      else if (records[serial].index != index) begin
        fail($sformatf("slice %0d tag index %0d differs from the other slices' %0d", k, index, records[serial].index));
      end

      // a reader accepted after an attribute write has seen that write land
      for (int i = 0; i < 3; i++) begin
        source = i == 0 ? records[serial].source0 : i == 1 ? records[serial].source1 : records[serial].source2;
        if (source[10:9] == FileAttr && serial >= attr_reader_cut[source[7:0]]) begin
          attr_confirmed[source[7:0]] = 1;
        end
      end

      // operands against acceptance order
      for (int i = 0; i < 3; i++) begin
        source = i == 0 ? records[serial].source0 : i == 1 ? records[serial].source1 : records[serial].source2;
        if (source[10:9] == FileTemp) begin
          temp_checked[source[8:0]] = cycle;
        end
        expected = i == 0 ? records[serial].expect0 : i == 1 ? records[serial].expect1 : records[serial].expect2;
        known = i == 0 ? records[serial].known0 : i == 1 ? records[serial].known1 : records[serial].known2;
        for (int l = 0; l < 4; l++) begin
          if (!known[4*k+l]) begin
            unchecked_lanes++;
          end
          if (known[4*k+l] && operand[i][32*l+:32] !== expected[32*(4*k+l)+:32]) begin
            operand_errors++;
            fail($sformatf("slot %0d destination %03h control %012h: source %0d lane %0d is %08h, expected %08h (accepted in cycle %0d)",
                           slot, destination, control, i, 4 * k + l, operand[i][32*l+:32], expected[32*(4*k+l)+:32],
                           accept_cycle[serial]));
            source = i == 0 ? records[serial].source0 : i == 1 ? records[serial].source1 : records[serial].source2;
            if (operand_errors <= 2 && source[10:9] == FileTemp) begin
              report_writer(temp_writer[source[8:0]][4*k+l]);
              $display("state: temporary %0d was read before, last in cycle %0d", source[8:0], temp_checked[source[8:0]]);
            end
          end
        end
      end
    end

    // alu
    for (int l = 0; l < 4; l++) begin
      result[32*l+:32] = lane_sum(operand[0][32*l+:32], operand[1][32*l+:32], operand[2][32*l+:32], control[47:16]);
    end
    alu_fifo[k].push_back('{cycle + 3, result, control[4*k+:4], tag});
  endfunction

  // result accepted on res
  function automatic void note_result(int k);
    logic [16:0] tag;
    int          serial;

    if (alu_fifo[k].size() == 0) begin
      return;
    end
    tag = alu_fifo[k][0].tag;
    void'(alu_fifo[k].pop_front());
    serial = alive[tag[16:13]][tag[12:11]];
    if (serial < 0) begin
      return;
    end
    records[serial].returned[k] = 1;
    return_cycle[serial][k] = cycle;
    last_result_cycle = cycle;
    if (records[serial].returned == 4'hF) begin
      alive[tag[16:13]][tag[12:11]] = -1;
      outstanding[tag[16:13]]--;
    end
  endfunction

  // drain beat on tile
  function automatic void check_beat();
    logic [31:0] lane_value;
    int          lane;
    int          place;

    if (snap_count == 0) begin
      fail("tile beat without an accepted tile marker");
      return;
    end
    place = snap_head;
    if (tile_addr !== {drain_row[7:0], drain_beat[0]}) begin
      fail($sformatf("tile_addr %03h, expected row %0d beat %0d", tile_addr, drain_row, drain_beat));
    end
    if (tile_last !== (drain_row == 255 && drain_beat == 1)) begin
      fail($sformatf("tile_last %0b at row %0d beat %0d", tile_last, drain_row, drain_beat));
    end
    for (int k = 0; k < 4; k++) begin
      for (int h = 0; h < 2; h++) begin
        lane = 4 * k + 2 * drain_beat + h;
        lane_value = tile_data[64*k+32*h+:32];
        tile_checksum += lane_value;
        if (!snap_known[place][drain_row][lane]) begin
          unchecked_lanes++;
        end
        if (snap_known[place][drain_row][lane] && lane_value !== snap_value[place][drain_row][lane]) begin
          beat_errors++;
          fail($sformatf("tile %0d row %0d lane %0d drained %08h, expected %08h", tiles_drained, drain_row, lane,
                         lane_value, snap_value[place][drain_row][lane]));
          if (beat_errors <= 2) begin
            report_writer(out_writer[drain_row][lane]);
          end
        end
      end
    end
    drain_beat++;
    if (drain_beat == 2) begin
      drain_beat = 0;
      drain_row++;
    end
    if (drain_row == 256) begin
      drain_row = 0;
      snap_head = (snap_head + 1) % SnapshotPlaces;
      snap_count--;
      tiles_drained++;
      tile_checksums.push_back(tile_checksum);
      tile_checksum = '0;
    end
  endfunction

  // core reset taken, so whatever had not settled before the pin fell is unknown
  function automatic void flush_for_reset();
    longint pin_low;
    logic [15:0] mask;
    bit settled;

    pin_low = reset_first_low;
    for (int serial = flush_base; serial < record_count; serial++) begin
      if (records[serial].abandoned) begin
        continue;
      end
      // A temporary is written in the cycle after its result. An output write has no such bound and counts as
      // written only once its slot was seen idle.
      mask = records[serial].control[15:0];
      for (int k = 0; k < 4; k++) begin
        if (records[serial].destination[10:9] == FileOutput) begin
          settled = slot_idle_cycle[records[serial].slot] > accept_cycle[serial] + 1;
        end
        else begin
          settled = records[serial].returned[k] && return_cycle[serial][k] + 3 < pin_low;
        end
        if (settled) begin
          continue;
        end
        for (int l = 0; l < 4; l++) begin
          if (mask[4*k+l]) begin
            case (records[serial].destination[10:9])
              FileTemp: temp_known[records[serial].destination[8:0]][4*k+l] = 0;
              FileOutput: out_known[records[serial].destination[7:0]][4*k+l] = 0;
              default: begin
              end
            endcase
          end
        end
      end
      if (records[serial].returned != 4'hF) begin
        records[serial].abandoned = 1;
      end
    end
    flush_base = record_count;
    for (int row = 0; row < row_count; row++) begin
      if (!attr_confirmed[row]) begin
        for (int lane = 0; lane < 16; lane++) begin
          attr_known[row][lane] = 0;
        end
      end
    end
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 4; k++) begin
        pending[k][s].delete();
        alive[s][k] = -1;
      end
      outstanding[s] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      alu_fifo[k].delete();
    end
    snap_count = 0;
    drain_row = 0;
    drain_beat = 0;
    tile_beats = 0;
    tile_checksum = '0;
    reset_flushed = 1;
    first_attr_pending = 1;
  endfunction

  function automatic void report_writer(int serial);
    $display("state: last writer accepted in cycle %0d, operands in cycle %0d, results in cycles %0d %0d %0d %0d, returned %04b, mask %04h, last core reset pin low in cycle %0d",
             accept_cycle[serial], dispatch_cycle[serial], return_cycle[serial][0], return_cycle[serial][1],
             return_cycle[serial][2], return_cycle[serial][3], records[serial].returned, records[serial].control[15:0],
             reset_first_low);
    $display("state: writer slot %0d destination %03h, core reset pins fell in cycles %p", records[serial].slot,
             records[serial].destination, reset_pin_cycles);
  endfunction

  function automatic void report_state();
    $display("state: dec_valid %0b dec_ready %0b attr_valid %0b attr_ready %0b queued %0d/%0d dec_task_idle %04h",
             dec_valid, dec_ready, attr_valid, attr_ready, dec_queue.size(), attr_queue.size(), dec_task_idle);
    $display("state: alu_valid %04b res_valid %04b res_ready %04b tile_valid %0b tiles waiting %0d",
             alu_valid, res_valid, res_ready, tile_valid, snap_count);
    for (int s = 0; s < 16; s++) begin
      if (outstanding[s] != 0 || pending[0][s].size() != 0) begin
        $display("state: slot %0d: %0d outstanding, %0d %0d %0d %0d waiting for operands", s, outstanding[s],
                 pending[0][s].size(), pending[1][s].size(), pending[2][s].size(), pending[3][s].size());
      end
    end
    if (mix_active) begin
      $display("state: mix task %0d next, %0d live, waits attribute %0d slot %0d marker %0d", mix_next_task,
               mix_live.size(), mix_wait_attribute, mix_wait_slot, mix_wait_tile);
    end
  endfunction

  // next level of a ready input
  // A stretch holds a level for 1 to 400 cycles, so that both long stalls and long runs of ready are seen.
  function automatic bit ready_level(bit level, inout int left, input int stall_pct);
    int pick;

    if (ready_stretch) begin
      if (left == 0) begin
        pick = $urandom_range(99);
        left = pick < 40 ? 1 + $urandom_range(7) : pick < 75 ? 9 + $urandom_range(55) : 65 + $urandom_range(335);
        level = $urandom_range(1);
      end
      left--;
      return level;
    end
    if (ready_toss) begin
      return $urandom_range(1);
    end
    return stall_pct == 0 || $urandom_range(99) >= stall_pct;
  endfunction

  // transfers that stopped short
  function automatic void report_lost();
    int shown;

    shown = 0;
    for (int serial = flush_base; serial < record_count && shown < 4; serial++) begin
      if (!records[serial].abandoned && records[serial].dispatched != 4'h0 && records[serial].dispatched != 4'hF) begin
        fail($sformatf("instruction accepted in cycle %0d (slot %0d destination %03h control %012h) reached the alu port of slices %04b only",
                       accept_cycle[serial], records[serial].slot, records[serial].destination, records[serial].control,
                       records[serial].dispatched));
        shown++;
      end
    end
    if (snap_count != 0) begin
      fail($sformatf("tile %0d stopped before row %0d beat %0d, tile_valid %0b", tiles_drained, drain_row, drain_beat,
                     tile_valid));
    end
  endfunction

  function automatic bit work_pending();
    if (dec_queue.size() != 0 || attr_queue.size() != 0 || dec_valid || attr_valid || res_valid != 0) begin
      return 1;
    end
    if (snap_count != 0) begin
      return 1;
    end
    for (int s = 0; s < 16; s++) begin
      if (outstanding[s] != 0) begin
        return 1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (alu_fifo[k].size() != 0) begin
        return 1;
      end
    end
    return mix_active;
  endfunction

  // program of one task of the eight-task mix
  function automatic logic [95:0] mix_instruction(int number, int slot, int step);
    int base;
    int block;
    int position;
    int first;
    logic [15:0] mask;

    base = 32 * slot;
    block = 8 * (number % 8);
    position = number % 64;
    if (step < 4) begin
      return instruction(slot, temp(base + step), attr(block + step), attr(block + step + 4), NoOperand,
                         32'h100 * number + step, 16'hFFFF);
    end
    if (step < 20) begin
      first = number % 8 == 7 ? step - 1 : step - 2;
      mask = step == 7 || step == 15 ? 16'h5A5A : 16'hFFFF;
      return instruction(slot, temp(base + step), temp(base + first), temp(base + step - 3), temp(base + step - 4),
                         32'h1000 * number + step, mask);
    end
    mask = step == 23 ? 16'h0FF0 : 16'hFFFF;
    return instruction(slot, out(4 * position + step - 20), temp(base + step - 4), temp(base + 39 - step), NoOperand,
                       32'h10000 * number + step - 20, mask);
  endfunction

  function automatic logic [511:0] mix_attribute(int row, int number);
    logic [511:0] data;
    logic [31:0]  base;

    base = number < 0 ? 32'hA000_0000 : 32'hB000_0000 + 32'h10000 * number;
    for (int lane = 0; lane < 16; lane++) begin
      data[32*lane+:32] = base + 32'h100 * row + lane;
    end
    return data;
  endfunction

  // decoder and iterator of the mix, one decision a cycle
  function automatic void mix_decode();
    int number;
    int chosen;
    int order [$];
    bit used [16];
    logic [95:0] word;
    logic [2:0] waits;

    if (!mix_active) begin
      return;
    end
    while (mix_live.size() < 8 && mix_next_task < mix_tasks) begin
      number = mix_next_task;
      mix_next_task++;
      mix_slot[number] = -1;
      mix_step[number] = 0;
      mix_block_queued[number] = mix_free || number < 8;
      mix_block_target[number] = mix_initial_target;
      mix_live.push_back(number);
    end
    foreach (mix_live[i]) begin
      number = mix_live[i];
      if (!mix_block_queued[number] && mix_finished[number - 8]) begin
        for (int row = 8 * (number % 8); row < 8 * (number % 8) + 8; row++) begin
          attr_queue.push_back('{row[7:0], mix_attribute(row, number), dec_pushed});
          attr_pushed++;
        end
        mix_block_queued[number] = 1;
        mix_block_target[number] = attr_pushed;
      end
    end
    if (dec_queue.size() != 0) begin
      return;
    end
    if (mix_marker_due.size() != 0) begin
      dec_queue.push_back('{tile_marker(mix_marker_due.pop_front()), 0});
      dec_pushed++;
      mix_markers_pushed++;
      return;
    end
    if (mix_live.size() == 0) begin
      if (mix_next_task == mix_tasks) begin
        mix_active = 0;
      end
      return;
    end

    // rotation by task number after the last one sent
    order = mix_live;
    order.sort();
    for (int i = 0; i < order.size(); i++) begin
      if (order[0] <= mix_last_sent) begin
        order.push_back(order.pop_front());
      end
    end
    foreach (used[s]) begin
      used[s] = 0;
    end
    foreach (mix_live[i]) begin
      if (mix_slot[mix_live[i]] >= 0) begin
        used[mix_slot[mix_live[i]]] = 1;
      end
    end
    chosen = -1;
    waits = 0;
    foreach (order[i]) begin
      number = order[i];
      if (!mix_block_queued[number] || attr_count < mix_block_target[number]) begin
        waits[0] = 1;
        continue;
      end
      if (!mix_free && mix_step[number] >= 20 && number / 64 > mix_markers_pushed) begin
        waits[2] = 1;
        continue;
      end
      if (mix_slot[number] < 0) begin
        for (int s = 0; s < 16; s++) begin
          if (dec_task_idle[s] && !used[s] && slot_accept_cycle[s] + 2 <= cycle) begin
            mix_slot[number] = s;
            break;
          end
        end
        if (mix_slot[number] < 0) begin
          waits[1] = 1;
          continue;
        end
      end
      chosen = number;
      break;
    end
    if (chosen < 0) begin
      mix_wait_attribute += int'(waits[0]);
      mix_wait_slot += int'(waits[1]);
      mix_wait_tile += int'(waits[2]);
      return;
    end
    if (mix_free) begin
      word = instruction(mix_slot[chosen], temp(32 * mix_slot[chosen] + 3 + 4 * (mix_step[chosen] % 8)),
                         temp(32 * mix_slot[chosen]), temp(32 * mix_slot[chosen] + 1), temp(32 * mix_slot[chosen] + 2),
                         32'h1000 * chosen + mix_step[chosen], 16'hFFFF);
    end
    else begin
      word = mix_instruction(chosen, mix_slot[chosen], mix_step[chosen]);
    end
    dec_queue.push_back('{word, 0});
    dec_pushed++;
    mix_last_sent = chosen;
    mix_step[chosen]++;
    if (mix_step[chosen] == 24) begin
      mix_finished[chosen] = 1;
      foreach (mix_live[i]) begin
        if (mix_live[i] == chosen) begin
          mix_live.delete(i);
          break;
        end
      end
      mix_tile_finished[chosen / 64]++;
      if (!mix_free && mix_tile_finished[chosen / 64] == 64) begin
        mix_marker_due.push_back(mix_slot[chosen]);
      end
    end
  endfunction

  initial begin
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 4; k++) begin
        alive[s][k] = -1;
      end
      outstanding[s] = 0;
      slot_accept_cycle[s] = -100;
      slot_idle_cycle[s] = -100;
    end
    for (int row = 0; row < row_count; row++) begin
      attr_reader_cut[row] = 0;
      attr_confirmed[row] = 1;
      for (int lane = 0; lane < 16; lane++) begin
        attr_known[row][lane] = 0;
        out_known[row][lane] = 0;
      end
    end
    for (int r = 0; r < register_count; r++) begin
      for (int lane = 0; lane < 16; lane++) begin
        temp_known[r][lane] = 0;
      end
    end
  end

  // monitor, scoreboard and drivers on the values sampled at one edge
  // They stand still while test_mode holds the store on its scan clocks, as the store does.
  always @(posedge clk iff !test_mode) begin
    bit progress;
    bit sure_in_reset;
    longint reset_hold_end;

    cycle++;
    progress = 0;

    // core reset
    if (!rst_n) begin
      if (!reset_episode) begin
        reset_episode = 1;
        reset_flushed = 0;
        reset_first_low = cycle;
        reset_count++;
        reset_pin_cycles.push_back(cycle);
      end
      reset_last_low = cycle;
    end
    sure_in_reset = 0;
    if (reset_episode) begin
      reset_hold_end = reset_first_low + 64 > reset_last_low + 2 ? reset_first_low + 64 : reset_last_low + 2;
      sure_in_reset = cycle >= reset_first_low + 8 && cycle <= reset_hold_end;
      if (!reset_flushed && cycle >= reset_first_low + 8) begin
        flush_for_reset();
      end
    end
    // From power-up the outputs mean nothing until the reset has reached every register.
    if (sure_in_reset) begin
      power_up = 0;
      if (dec_ready || attr_ready || res_ready != 0) begin
        fail($sformatf("ready high in core reset (dec %0b attr %0b res %04b)", dec_ready, attr_ready, res_ready));
      end
      if (alu_valid != 0 || tile_valid) begin
        fail($sformatf("valid high in core reset (alu %04b tile %0b)", alu_valid, tile_valid));
      end
    end

    // dec_task_idle, from the state of earlier edges
    if (!reset_episode) begin
      for (int s = 0; s < 16; s++) begin
        if (dec_task_idle[s]) begin
          slot_idle_cycle[s] = cycle;
        end
        if (dec_task_idle[s] && (outstanding[s] != 0 || slot_accept_cycle[s] == cycle - 1)) begin
          fail($sformatf("dec_task_idle[%0d] high with an instruction of the slot in the pool or in flight", s));
        end
      end
    end

    // end of a core reset episode
    if (first_attr_pending && rst_n && cycle > reset_first_low + 64 && cycle > reset_last_low + 2 && attr_ready) begin
      first_attr_pending = 0;
      if (attr_valid) begin
        first_cycle_attr++;
      end
    end
    if (reset_episode && reset_flushed && rst_n && cycle > reset_first_low + 64 && cycle > reset_last_low + 2) begin
      if (dec_ready) begin
        reset_episode = 0;
        if (dec_valid) begin
          first_cycle_dec++;
        end
        if (dec_task_idle !== 16'hFFFF) begin
          fail($sformatf("dec_task_idle %04h after core reset, expected ffff", dec_task_idle));
        end
      end
    end

    // instruction and attribute transfers, the instruction first
    if (dec_valid && dec_ready) begin
      accept_instruction(dec_instr);
      void'(dec_queue.pop_front());
      dec_count++;
      progress = 1;
    end
    if (attr_valid && attr_ready) begin
      accept_attribute(attr_addr, attr_data);
      void'(attr_queue.pop_front());
      attr_count++;
      progress = 1;
    end
    if (dec_valid && !dec_ready) begin
      stall_count++;
    end

    // operands
    for (int k = 0; k < 4; k++) begin
      if (!reset_episode && previous_alu_stall[k]) begin
        if (!alu_valid[k] ||
            {alu_src0[128*k+:128], alu_src1[128*k+:128], alu_src2[128*k+:128], alu_ctrl[48*k+:48], alu_tag[17*k+:17]}
            !== previous_alu_payload[k]) begin
          fail($sformatf("slice %0d dropped or changed alu operands before alu_ready", k));
        end
      end
      previous_alu_stall[k] = alu_valid[k] && !alu_ready[k];
      previous_alu_payload[k] = {alu_src0[128*k+:128], alu_src1[128*k+:128], alu_src2[128*k+:128],
                                 alu_ctrl[48*k+:48], alu_tag[17*k+:17]};
      if (alu_valid[k] && alu_ready[k] && !power_up) begin
        alu_transfers[k]++;
        check_dispatch(k);
        progress = 1;
      end
    end

    // results
    for (int k = 0; k < 4; k++) begin
      if (res_valid[k] && res_ready[k]) begin
        note_result(k);
        progress = 1;
      end
    end

    // drain
    if (!reset_episode && previous_tile_stall && (!tile_valid || {tile_data, tile_addr, tile_last} !== previous_tile_payload)) begin
      fail("tile beat dropped or changed before tile_ready");
    end
    previous_tile_stall = tile_valid && !tile_ready;
    previous_tile_payload = {tile_data, tile_addr, tile_last};
    if (tile_valid && tile_ready && !power_up) begin
      check_beat();
      progress = 1;

      // beats of one tile counted apart from their addresses
      beat_transfers++;
      tile_beats++;
      if (tile_last) begin
        tile_lasts++;
        if (tile_beats != 512) begin
          fail($sformatf("tile_last after %0d beats of a tile, expected 512", tile_beats));
        end
        tile_beats = 0;
      end
    end

    // bist runs seen as dec_ready low with nothing to do
    if (!reset_episode && previous_dec_ready && !dec_ready && !work_pending()) begin
      bist_starts++;
      low_run = 1;
      low_run_start = cycle;
    end
    if (low_run) begin
      if (dec_ready || reset_episode) begin
        low_run = 0;
        low_run_length = int'(cycle - low_run_start);
      end
      else if (attr_ready && cycle > low_run_start + 2) begin
        low_run_attr_errors++;
      end
    end
    previous_dec_ready = dec_ready;

    // progress watchdog
    if (progress) begin
      transfer_count++;
    end
    if (progress || reset_episode || low_run || !work_pending()) begin
      last_progress = cycle;
    end
    else if (cycle - last_progress > 6000) begin
      fail("no transfer on any port for 6000 cycles with work outstanding");
      report_lost();
      report_state();
      finish_run();
    end

    mix_decode();

    // instruction port
    if (!dec_valid || dec_ready) begin
      if (dec_queue.size() != 0 && dec_queue[0].attr_before <= attr_count &&
          (dec_gap_pct == 0 || $urandom_range(99) >= dec_gap_pct)) begin
        dec_valid <= 1'b1;
        dec_instr <= dec_queue[0].instruction;
      end
      else begin
        dec_valid <= 1'b0;
      end
    end

    // attribute port
    if (!attr_valid || attr_ready) begin
      if (attr_queue.size() != 0 && attr_queue[0].dec_before <= dec_count &&
          (attr_gap_pct == 0 || $urandom_range(99) >= attr_gap_pct)) begin
        attr_valid <= 1'b1;
        attr_addr <= attr_queue[0].row;
        attr_data <= attr_queue[0].data;
      end
      else begin
        attr_valid <= 1'b0;
      end
    end

    // alu lanes
    for (int k = 0; k < 4; k++) begin
      alu_ready[k] <= !alu_hold[k] && ready_level(alu_ready[k], alu_stretch[k], alu_stall_pct);
      if (!res_valid[k] || res_ready[k]) begin
        if (alu_fifo[k].size() != 0 && alu_fifo[k][0].due <= cycle) begin
          res_valid[k] <= 1'b1;
          res_data[128*k+:128] <= alu_fifo[k][0].data;
          res_mask[4*k+:4] <= alu_fifo[k][0].mask;
          res_tag[17*k+:17] <= alu_fifo[k][0].tag;
        end
        else begin
          res_valid[k] <= 1'b0;
        end
      end
    end
    if (reset_episode && reset_flushed) begin
      res_valid <= '0;
    end

    // tile write-back
    tile_ready <= !tile_hold && ready_level(tile_ready, tile_stretch, tile_stall_pct);

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      finish_run();
    end
  end

  // stream functions
  task automatic push_instruction(logic [95:0] word, bit ordered = 0);
    dec_queue.push_back('{word, ordered ? attr_pushed : 0});
    dec_pushed++;
  endtask

  task automatic push_attribute(int row, logic [511:0] data, bit ordered = 0);
    attr_queue.push_back('{row[7:0], data, ordered ? dec_pushed : 0});
    attr_pushed++;
  endtask

  function automatic logic [511:0] random_lanes();
    logic [511:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      data[32*lane+:32] = $urandom;
    end
    return data;
  endfunction

  function automatic logic [511:0] row_lanes(logic [31:0] base, int row);
    logic [511:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      data[32*lane+:32] = base + 32'h100 * row + lane;
    end
    return data;
  endfunction

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // wait until every queue, result and drain is done and every slot idle
  task automatic wait_quiet();
    int waited;
    do begin
      @(posedge clk);
    end while (work_pending() || reset_episode || low_run);
    clocks(4);
    waited = 0;
    while (dec_task_idle !== 16'hFFFF) begin
      @(posedge clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("dec_task_idle %04h 64 cycles after the last result", dec_task_idle));
        break;
      end
    end
  endtask

  task automatic forget_memories();
    for (int r = 0; r < register_count; r++) begin
      for (int lane = 0; lane < 16; lane++) begin
        temp_known[r][lane] = 0;
      end
    end
    for (int row = 0; row < row_count; row++) begin
      for (int lane = 0; lane < 16; lane++) begin
        attr_known[row][lane] = 0;
        out_known[row][lane] = 0;
      end
    end
  endtask

  // known contents in every row
  task automatic prologue(bit outputs);
    for (int row = 0; row < row_count; row++) begin
      push_attribute(row, row_lanes(32'hC000_0000, row), 1);
    end
    for (int x = 0; x < 32; x++) begin
      for (int s = 0; s < 16; s++) begin
        push_instruction(instruction(s, temp(32 * s + x), attr((32 * s + x) % 256), NoOperand, NoOperand,
                                     32'h5000_0000 + 32'h11 * (32 * s + x), 16'hFFFF), 1);
      end
    end
    if (outputs) begin
      for (int row = 0; row < row_count; row++) begin
        push_instruction(instruction(row % 16, out(row), attr(row), temp(32 * (row % 16) + row / 16), NoOperand,
                                     32'h6000_0000 + row, 16'hFFFF), 1);
      end
      push_instruction(tile_marker(0), 1);
    end
    wait_quiet();
  endtask

  // random legal traffic
  function automatic logic [15:0] random_mask();
    int pick;
    pick = $urandom_range(99);
    if (pick < 35) begin
      return 16'hFFFF;
    end
    if (pick < 45) begin
      return 16'h0000;
    end
    if (pick < 65) begin
      return 16'($urandom);
    end
    if (pick < 78) begin
      return 16'h1 << $urandom_range(15);
    end
    if (pick < 90) begin
      return 16'hF << (4 * $urandom_range(3));
    end
    return 16'hFFFF ^ (16'h1 << $urandom_range(15));
  endfunction

  int unique_constant = 0;

  int block_of [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};

  function automatic logic [10:0] random_source(int slot, int span, int attr_rows);
    int pick;
    pick = $urandom_range(99);
    if (pick < 12) begin
      return NoOperand;
    end
    if (pick < 16) begin
      return {FileReserved, 9'd0};
    end
    if (pick < 40) begin
      return attr($urandom_range(attr_rows - 1));
    end
    return temp(32 * block_of[slot] + $urandom_range(span - 1));
  endfunction

  function automatic logic [95:0] random_instruction(int slot, int span, int attr_rows);
    int pick;
    logic [10:0] destination;
    pick = $urandom_range(99);
    if (pick < 10) begin
      destination = NoOperand;
    end
    else if (pick < 30) begin
      destination = out(16 * $urandom_range(15) + slot);
    end
    else begin
      destination = temp(32 * block_of[slot] + $urandom_range(span - 1));
    end
    unique_constant++;
    return instruction(slot, destination, random_source(slot, span, attr_rows), random_source(slot, span, attr_rows),
                       random_source(slot, span, attr_rows), {unique_constant[19:0], 12'($urandom)}, random_mask());
  endfunction

  task automatic random_stream(int count, int attr_pct, int marker_pct, int span, int attr_rows, bit ordered);
    int pick;
    for (int i = 0; i < count; i++) begin
      pick = $urandom_range(999);
      if (pick < 10 * attr_pct) begin
        push_attribute($urandom_range(attr_rows - 1), random_lanes(), ordered);
      end
      else if (pick < 10 * attr_pct + marker_pct) begin
        push_instruction(tile_marker($urandom_range(15)), ordered);
      end
      else begin
        push_instruction(random_instruction($urandom_range(15), span, attr_rows), ordered);
      end
    end
  endtask

  // apb requester
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int access_cycles,
                            input bit back_to_back = 0);
    // a back-to-back transfer has its setup phase in the cycle after the last access phase
    if (!back_to_back) begin
      @(posedge pclk);
    end
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    access_cycles = 0;
    do begin
      @(posedge pclk);
      access_cycles++;
      if (access_cycles > 60) begin
        fail($sformatf("apb access to %03h not completed in 60 pclk cycles", address));
        break;
      end
    end while (!pready);
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    int access_cycles;
    apb_access(0, address, '0, data, error, access_cycles);
    if (error !== expect_error) begin
      fail($sformatf("apb read of %03h: pslverr %0b, expected %0b", address, error, expect_error));
    end
    if (address >= 12'h010 && address <= 12'h030 && !expect_error && access_cycles > 12) begin
      fail($sformatf("apb read of %03h took %0d access cycles", address, access_cycles));
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, input bit expect_error = 0);
    bit error;
    int access_cycles;
    logic [31:0] ignored;
    apb_access(1, address, data, ignored, error, access_cycles);
    if (error !== expect_error) begin
      fail($sformatf("apb write of %03h: pslverr %0b, expected %0b", address, error, expect_error));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s reads %08h, expected %08h", name, data, value));
    end
  endtask

  // transfers right behind the previous one
  task automatic apb_expect_next(logic [11:0] address, logic [31:0] value, string name, input bit expect_error = 0);
    logic [31:0] data;
    bit error;
    int access_cycles;
    apb_access(0, address, '0, data, error, access_cycles, 1);
    if (error !== expect_error || data !== value) begin
      fail($sformatf("%s back to back: reads %08h with pslverr %0b, expected %08h with %0b", name, data, error, value,
                     expect_error));
    end
    if (address >= 12'h010 && address <= 12'h030 && !expect_error && access_cycles > 12) begin
      fail($sformatf("%s back to back took %0d access cycles", name, access_cycles));
    end
  endtask

  task automatic apb_write_next(logic [11:0] address, logic [31:0] data, input bit expect_error = 0);
    logic [31:0] ignored;
    bit error;
    int access_cycles;
    apb_access(1, address, data, ignored, error, access_cycles, 1);
    if (error !== expect_error) begin
      fail($sformatf("apb write of %03h back to back: pslverr %0b, expected %0b", address, error, expect_error));
    end
  endtask

  // core-side access in core reset
  task automatic apb_core_in_reset(bit write, logic [11:0] address);
    logic [31:0] data;
    bit error;
    int access_cycles;
    apb_access(write, address, 32'h1, data, error, access_cycles);
    if (access_cycles != 1 || error !== 1'b1 || (!write && data !== 32'h0)) begin
      fail($sformatf("core-side %s of %03h in core reset: %0d access cycles, pslverr %0b, prdata %08h",
                     write ? "write" : "read", address, access_cycles, error, data));
    end
  endtask

  // core reset pin
  task automatic core_reset_pulse(real length_cycles);
    @(posedge clk);
    #(period_ns * 0.75);
    rst_n = 1'b0;
    #(period_ns * length_cycles);
    rst_n = 1'b1;
  endtask

  // store held on its scan clocks
  // test_mode moves every group root to its scan clock, which stays low, so the whole store stops and
  // goes on where it was. It is switched while clk and pclk are both low, so no root sees an edge.
  task automatic hold_in_test_mode(int cycles);
    @(negedge clk iff !pclk);
    test_mode = 1'b1;
    repeat (cycles) @(negedge clk);
    @(negedge clk iff !pclk);
    test_mode = 1'b0;
  endtask

  task automatic wait_reset_end();
    @(posedge clk);
    while (reset_episode) begin
      @(posedge clk);
    end
  endtask

  // bist run through apb
  task automatic run_bist(output logic [31:0] status, output logic [31:0] fail_low, output logic [31:0] fail_high);
    int starts;
    int polls;
    bit saw_busy;
    longint write_cycle;
    longint elapsed;

    starts = bist_starts;
    apb_expect(12'h010, 32'h0, "BIST_CTRL");
    write_cycle = cycle;
    apb_write(12'h010, 32'h1);
    polls = 0;
    saw_busy = 0;
    do begin
      apb_read(12'h014, status);
      saw_busy |= status[0];
      polls++;
    end while (!status[1] && polls < 400);
    if (!status[1]) begin
      fail("BIST_STATUS never showed done");
    end

    // The command and the status read each cross to the core and back, so allow four APB accesses
    // of 14 pclk cycles on top of the run itself.
    elapsed = cycle - write_cycle;
    if (elapsed < BistRunCycles || elapsed > BistRunCycles + longint'(56.0 * 10.0 / period_ns)) begin
      fail($sformatf("BIST_STATUS showed done %0d cycles after the BIST_CTRL write, for a run of %0d cycles", elapsed,
                     BistRunCycles));
    end
    if (status[0]) begin
      fail("BIST_STATUS busy together with done");
    end
    if (!saw_busy) begin
      $display("note: BIST_STATUS was never read as busy (run shorter than one poll)");
    end
    apb_read(12'h018, fail_low);
    apb_read(12'h01C, fail_high);
    if (fail_high[31:8] !== 24'h0) begin
      fail($sformatf("BIST_FAIL_HI bits 31:8 set: %08h", fail_high));
    end
    clocks(8);
    if (bist_starts != starts + 1) begin
      fail($sformatf("one BIST command gave %0d runs with dec_ready low", bist_starts - starts));
    end
    else if (low_run_length != BistRunCycles) begin
      fail($sformatf("dec_ready low for %0d cycles of a BIST run, expected %0d", low_run_length, BistRunCycles));
    end
    if (low_run_attr_errors != 0) begin
      fail("attr_ready high while BIST was running");
      low_run_attr_errors = 0;
    end
    $display("bist: run of %0d cycles, done read %0d cycles after the command, status %08h, fail %02h_%08h",
             low_run_length, elapsed, status, fail_high[7:0], fail_low);
    forget_memories();
  endtask

  task automatic mix_start(int tasks, bit free = 0);
    mix_free = free;
    for (int row = 0; row < 64 && !free; row++) begin
      push_attribute(row, mix_attribute(row, -1), 0);
    end
    for (int s = 0; s < 16; s++) begin
      slot_accept_cycle[s] = -100;
    end
    for (int n = 0; n < row_count; n++) begin
      mix_finished[n] = 0;
    end
    for (int t = 0; t < 8; t++) begin
      mix_tile_finished[t] = 0;
    end
    mix_live.delete();
    mix_marker_due.delete();
    mix_initial_target = attr_pushed;
    mix_tasks = tasks;
    mix_next_task = 0;
    mix_last_sent = -1;
    mix_markers_pushed = 0;
    mix_first_cycle = -1;
    mix_instructions = 0;
    mix_active = 1;
  endtask

  // every temporary and output row zero, the state the mix figures assume
  task automatic prologue_zero();
    for (int x = 0; x < 32; x++) begin
      for (int s = 0; s < 16; s++) begin
        push_instruction(instruction(s, temp(32 * s + x), NoOperand, NoOperand, NoOperand, 32'h0, 16'hFFFF));
      end
    end
    for (int row = 0; row < row_count; row++) begin
      push_instruction(instruction(row % 16, out(row), NoOperand, NoOperand, NoOperand, 32'h0, 16'hFFFF));
    end
    push_instruction(tile_marker(0));
    wait_quiet();
  endtask

  // sustained eight-task mix
  task automatic test_workload();
    real ipc;
    longint window;
    logic [31:0] expected_checksums [2] = '{32'hE59E_6BE0, 32'h4D43_6BE0};

    prologue_zero();
    tile_checksums.delete();
    $display("FIGURE mix_start_ns %0.1f", $realtime);
    mix_start(128);
    wait_quiet();
    window = last_result_cycle + 1 - mix_first_cycle + 1;
    ipc = real'(mix_instructions) / real'(window);
    if (mix_instructions != 128 * 24) begin
      fail($sformatf("mix accepted %0d instructions, expected %0d", mix_instructions, 128 * 24));
    end
    if (tile_checksums.size() != 2) begin
      fail($sformatf("%0d tiles of the mix drained, expected 2", tile_checksums.size()));
    end
    $display("workload: %0d instructions in %0d cycles, %0d stall cycles", mix_instructions, window, stall_count);
    $display("workload: decoder idle cycles waiting for attribute writes %0d, for a free slot %0d, for the marker %0d",
             mix_wait_attribute, mix_wait_slot, mix_wait_tile);
    foreach (tile_checksums[i]) begin
      $display("workload: tile %0d checksum %08h", i, tile_checksums[i]);
      if (i < 2 && tile_checksums[i] !== expected_checksums[i]) begin
        fail($sformatf("tile %0d checksum %08h, the reference model gives %08h", i, tile_checksums[i],
                       expected_checksums[i]));
      end
    end
    $display("FIGURE ipc %0.4f", ipc);
    $display("FIGURE cycles %0d", window);
  endtask

  // bank conflicts, write-through and lane masks
  task automatic test_conflicts();
    int slot;
    int bank;
    int target;
    longint start;
    real ipc;

    prologue(0);

    // several sources in one bank
    for (int i = 0; i < 96; i++) begin
      slot = i % 16;
      bank = (i / 16) % 4;
      unique_constant++;
      push_instruction(instruction(slot, temp(32 * slot + 16 + 4 * ((i / 16) % 4) + bank),
                                   temp(32 * slot + bank + 4 * $urandom_range(3)),
                                   temp(32 * slot + bank + 4 * $urandom_range(3)),
                                   i % 3 == 0 ? attr(i % 64) : temp(32 * slot + bank + 4 * $urandom_range(3)),
                                   {unique_constant[19:0], 12'h111}, random_mask()));
    end
    for (int i = 0; i < 32; i++) begin
      slot = i % 16;
      unique_constant++;
      push_instruction(instruction(slot, temp(32 * slot + 8 + i % 8), attr(i), attr(i + 64), attr(255 - i),
                                   {unique_constant[19:0], 12'h222}, 16'hFFFF));
    end
    wait_quiet();

    // three reads of one bank allocated while every other entry is still valid, with nothing behind them
    for (int bank = 0; bank < 5; bank++) begin
      for (int i = 0; i < 4; i++) begin
        unique_constant++;
        push_instruction(instruction(i, temp(32 * i + 20 + i), temp(32 * i + (bank + 1) % 4 + 4),
                                     temp(32 * i + (bank + 1) % 4 + 8), temp(32 * i + (bank + 1) % 4 + 12),
                                     {unique_constant[19:0], 12'h288}, 16'hFFFF));
      end
      unique_constant++;
      push_instruction(instruction(4, temp(32 * 4 + 21), bank == 4 ? attr(5) : temp(32 * 4 + 4 + bank),
                                   bank == 4 ? attr(6) : temp(32 * 4 + 8 + bank),
                                   bank == 4 ? attr(7) : temp(32 * 4 + 12 + bank),
                                   {unique_constant[19:0], 12'h289}, 16'hFFFF));
      wait_quiet();
    end

    // several banks to one operand position
    for (int i = 0; i < 160; i++) begin
      slot = i % 16;
      bank = i % 5;
      unique_constant++;
      push_instruction(instruction(slot, temp(32 * slot + 20 + i % 8),
                                   bank == 4 ? attr(i % 256) : temp(32 * slot + bank + 4 * (i % 3)),
                                   temp(32 * slot + (bank + 1) % 4 + 4 * (i % 2)),
                                   NoOperand, {unique_constant[19:0], 12'h333}, 16'hFFFF));
    end
    wait_quiet();

    // reader right behind its writer, 0 to 5 instructions apart
    for (int distance = 0; distance < 6; distance++) begin
      for (int variant = 0; variant < 6; variant++) begin
        slot = (distance * 6 + variant) % 16;
        target = 32 * slot + 9 + (variant % 4);
        unique_constant++;
        push_instruction(instruction(slot, temp(target), attr(variant), temp(32 * slot + 1), NoOperand,
                                     {unique_constant[19:0], 12'h444},
                                     variant == 0 ? 16'h00FF : variant == 1 ? 16'h5555 : variant == 2 ? 16'h8001 :
                                     variant == 3 ? 16'h0000 : random_mask()));
        if (variant >= 4) begin
          unique_constant++;
          push_instruction(instruction(slot, temp(target), temp(target), attr(variant + 8), NoOperand,
                                       {unique_constant[19:0], 12'h555}, random_mask()));
        end
        for (int f = 0; f < distance; f++) begin
          unique_constant++;
          push_instruction(instruction((slot + 1 + f) % 16, temp(32 * ((slot + 1 + f) % 16) + 28 + f % 4),
                                       attr(f), NoOperand, NoOperand, {unique_constant[19:0], 12'h666}, 16'hFFFF));
        end
        unique_constant++;
        push_instruction(instruction(slot, temp(target + 12), temp(target), temp(target), temp(target),
                                     {unique_constant[19:0], 12'h777}, 16'hFFFF));
      end
    end
    wait_quiet();

    // lane masks, no destination, reserved sources
    random_stream(400, 0, 0, 12, 32, 0);
    wait_quiet();

    // conflict-free stream
    mix_start(128, 1);
    wait_quiet();
    start = mix_first_cycle;
    ipc = real'(mix_instructions) / real'(last_result_cycle + 2 - start);
    $display("conflicts: conflict-free stream of %0d instructions in %0d cycles", mix_instructions,
             last_result_cycle + 2 - start);
    $display("FIGURE ipc_independent %0.4f", ipc);
  endtask

  // random ready and valid gaps on every port
  task automatic test_backpressure();
    prologue(1);
    dec_gap_pct = 25;
    attr_gap_pct = 30;
    alu_stall_pct = 35;
    tile_stall_pct = 45;
    random_stream(1200, 8, 4, 16, 64, 0);
    wait_quiet();
    alu_stall_pct = 80;
    dec_gap_pct = 5;
    random_stream(300, 5, 0, 8, 16, 0);
    wait_quiet();
    alu_stall_pct = 0;
    tile_stall_pct = 90;
    random_stream(300, 5, 6, 8, 16, 0);
    wait_quiet();
    dec_gap_pct = 0;
    attr_gap_pct = 0;
    tile_stall_pct = 0;
  endtask

  task automatic output_write(int row, logic [15:0] mask);
    unique_constant++;
    push_instruction(instruction(row % 16, out(row), attr(row % 64), temp(32 * (row % 16) + $urandom_range(31)),
                                 NoOperand, {unique_constant[19:0], 12'h999}, mask));
  endtask

  // tile ends, drains against the next tile, stalls in mid-drain
  task automatic test_tiles();
    int rows_before;
    int first_held;

    prologue(1);

    // the next tile writes rows that the drain has not read yet
    for (int i = 0; i < 64; i++) begin
      output_write(4 * i + i % 4, random_mask());
    end
    push_instruction(tile_marker(3));
    for (int row = 0; row < 4; row++) begin
      output_write(row, random_mask());
      output_write(255 - row, random_mask());
      output_write(128 + row, 16'hFFFF);
    end
    push_instruction(tile_marker(5));
    wait_quiet();

    // tile_ready low in mid-drain while the next tile's writes wait
    for (int i = 0; i < 32; i++) begin
      output_write($urandom_range(255), random_mask());
    end
    push_instruction(tile_marker(7));
    while (snap_count == 0 || drain_row < 70) begin
      @(posedge clk);
    end
    tile_hold = 1;
    first_held = record_count;
    for (int row = 0; row < 8; row++) begin
      output_write(row, random_mask());
      output_write(80 + row, random_mask());
      output_write(250 + row % 6, random_mask());
    end
    clocks(300);
    for (int serial = first_held; serial < record_count; serial++) begin
      if (records[serial].destination[10:9] == FileOutput && records[serial].destination[7:0] < 8 &&
          records[serial].returned != 4'hF) begin
        fail($sformatf("a next-tile write to drained row %0d waited for tile_ready (accepted in cycle %0d, operands sent by slices %04b, results returned by slices %04b, res_ready %04b)",
                       records[serial].destination[7:0], accept_cycle[serial], records[serial].dispatched,
                       records[serial].returned, res_ready));
      end
    end
    rows_before = drain_row;
    tile_hold = 0;
    if (rows_before < 70 || rows_before > 72) begin
      fail($sformatf("drain moved to row %0d while tile_ready was low", rows_before));
    end
    push_instruction(tile_marker(9));
    wait_quiet();

    // an empty tile between two, the third writing rows the first has not drained
    for (int i = 0; i < 40; i++) begin
      output_write($urandom_range(255), random_mask());
    end
    push_instruction(tile_marker(1));
    push_instruction(tile_marker(2));
    output_write(255, 16'hFFFF);
    output_write(254, 16'h0F0F);
    output_write(0, 16'hF00F);
    output_write(128, random_mask());
    push_instruction(tile_marker(4));
    output_write(3, 16'hFFFF);
    push_instruction(tile_marker(6));
    wait_quiet();

    // random tiles under random tile_ready
    tile_stall_pct = 30;
    alu_stall_pct = 10;
    random_stream(700, 6, 8, 16, 64, 0);
    wait_quiet();
    tile_stall_pct = 0;
    alu_stall_pct = 0;
    $display("tiles: %0d tiles drained", tiles_drained);
  endtask

  // drain rate with tile_ready high, from beat 64 to the end of the tile
  // An output write of the next tile goes out every period cycles (none for 0) to a row that the drain has
  // passed. A full-mask write must cost the drain nothing, and a partial-mask one at most one cycle.
  task automatic drain_rate(int period, logic [15:0] mask, string name);
    int     target;
    int     first;
    int     sent;
    int     taken;
    longint start;
    longint cycles;
    longint next_send;

    target = tiles_drained + 1;
    first = record_count;
    push_instruction(tile_marker(1));
    while (snap_count == 0 || drain_row < 16) begin
      @(negedge clk);
    end
    sent = 0;
    next_send = cycle;
    start = -1;
    while (tiles_drained < target) begin
      if (start < 0 && drain_row >= 32) begin
        start = cycle;
      end
      if (period > 0 && cycle >= next_send) begin
        output_write(sent % 256, mask);
        sent++;
        next_send += period;
      end
      @(negedge clk);
    end
    cycles = cycle - start;

    // writes whose results all returned while the beats were counted
    taken = 0;
    for (int serial = first; serial < record_count; serial++) begin
      if (records[serial].returned == 4'hF && last_return(serial) > start && last_return(serial) <= cycle) begin
        taken++;
      end
    end
    $display("drain: 448 beats in %0d cycles, %0d writes of mask %04h sent one every %0d cycles, %0d returned meanwhile",
             cycles, sent, mask, period, taken);
    $display("FIGURE drain_rate_%s %0.4f", name, 448.0 / real'(cycles));
    if (cycles - 448 > (mask == 16'hFFFF ? 0 : taken)) begin
      fail($sformatf("drain took %0d cycles for 448 beats with %0d writes of mask %04h", cycles, taken, mask));
    end
    wait_quiet();
  endtask

  // the drain against output writes of the next tile
  task automatic test_drain();
    int first;
    int target;
    int met;
    bit counted [64];

    prologue(1);

    // full-mask writes to drained rows, each granted while a later row is being taken
    first = record_count;
    target = tiles_drained + 1;
    push_instruction(tile_marker(2));
    for (int row = 0; row < 64; row++) begin
      output_write(row, 16'hFFFF);
      counted[row] = 0;
    end
    met = 0;
    while (tiles_drained < target) begin
      @(negedge clk);
      for (int i = 0; i < 64 && first + i < record_count; i++) begin
        if (!counted[i] && records[first + i].returned == 4'hF) begin
          counted[i] = 1;
          if (snap_count != 0 && drain_row > i + 1) begin
            met++;
          end
        end
      end
    end
    $display("drain: %0d of 64 full-mask writes of the next tile returned while the drain was on a later row", met);
    if (met < 32) begin
      fail($sformatf("only %0d of 64 next-tile writes met the drain of the tile before", met));
    end

    // the same with tile_ready low, so that rows wait in the beat buffer over the writes
    push_instruction(tile_marker(3));
    while (snap_count == 0 || drain_row < 40) begin
      @(negedge clk);
    end
    tile_hold = 1;
    for (int row = 0; row < 32; row++) begin
      output_write(row, 16'hFFFF);
    end
    clocks(200);
    tile_hold = 0;
    push_instruction(tile_marker(4));
    wait_quiet();

    // rates
    drain_rate(0, 16'hFFFF, "idle");
    drain_rate(8, 16'h7777, "partial8");
    drain_rate(4, 16'h7777, "partial4");
    drain_rate(4, 16'hFFFF, "full4");
    push_instruction(tile_marker(5));
    wait_quiet();
  endtask

  // core reset pulses at full issue rate
  task automatic test_reset_core();
    real lengths [7] = '{0.5, 1.0, 1.5, 2.0, 3.0, 0.5, 40.0};

    prologue(0);
    random_stream(2500, 12, 2, 16, 16, 0);
    foreach (lengths[i]) begin
      clocks(150 + 37 * i);
      core_reset_pulse(lengths[i]);
      wait_reset_end();
    end
    wait_quiet();
    $display("reset_core: %0d resets, first-cycle transfers after reset: dec %0d attr %0d",
             reset_count, first_cycle_dec, first_cycle_attr);
    if (first_cycle_dec == 0 || first_cycle_attr == 0) begin
      fail("no instruction or attribute write was accepted in the first ready cycle after a reset");
    end

    // the store works from known contents again
    prologue(1);
    random_stream(300, 10, 1, 16, 32, 0);
    wait_quiet();
  endtask

  // apb reset alone in mid-traffic
  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    int transfers;

    prologue(0);
    apb_write(12'h004, 32'hCAFE_F00D);
    apb_expect(12'h004, 32'hCAFE_F00D, "SCRATCH");
    random_stream(2500, 10, 2, 16, 32, 0);
    clocks(200);

    // presetn low with the core running
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    transfers = transfer_count;
    repeat (3) @(posedge pclk);
    psel <= 1'b1;
    pwrite <= 1'b1;
    paddr <= 12'h004;
    pwdata <= 32'h0BAD_0BAD;
    @(posedge pclk);
    penable <= 1'b1;
    repeat (4) begin
      @(posedge pclk);
      if (pready) begin
        fail("pready high while presetn is low");
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    @(posedge pclk);
    if (transfer_count == transfers) begin
      fail("no transfer on any core port while presetn was low");
    end
    #1;
    presetn = 1'b1;

    // first access right behind the reset
    apb_expect(12'h004, 32'h0, "SCRATCH after presetn");
    apb_expect(12'h000, 32'h5253_0100, "ID");
    apb_write(12'h004, 32'h1357_9BDF);
    apb_expect(12'h004, 32'h1357_9BDF, "SCRATCH");
    apb_expect(12'h008, 32'h0, "STATUS");
    apb_read(12'h028, data);
    if (data == 0) begin
      fail("COUNT_CYCLES reads 0 after presetn with the core running");
    end
    wait_quiet();

    // a BIST run goes on through presetn
    apb_write(12'h010, 32'h1);
    repeat (20) @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    do begin
      apb_read(12'h014, status);
    end while (!status[1] && !finished);
    apb_read(12'h018, fail_low);
    apb_read(12'h01C, fail_high);
    if (status[2:0] !== 3'b010 || fail_low !== 0 || fail_high !== 0) begin
      fail($sformatf("BIST across presetn: status %08h fail %08h_%08h", status, fail_high, fail_low));
    end
    clocks(8);
    if (bist_starts != 1) begin
      fail($sformatf("%0d BIST runs for one command across presetn", bist_starts));
    end

    // presetn taken on the setup edge of a core-side read alone
    // The internal reset then falls on one edge of the access phase, after the acknowledge has risen, and
    // the completer must restart the transfer only once that acknowledge has dropped.
    begin
      int access_cycles;

      @(posedge pclk);
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= 1'b0;
      paddr <= 12'h014;
      #8.0;
      presetn = 1'b0;
      @(posedge pclk);
      penable <= 1'b1;
      #2.0;
      presetn = 1'b1;
      access_cycles = 0;
      do begin
        @(posedge pclk);
        access_cycles++;
      end while (!pready && access_cycles < 60);
      data = prdata;
      if (!pready || pslverr !== 1'b0 || data !== status || access_cycles < 4 || access_cycles > 12) begin
        fail($sformatf("BIST_STATUS read with presetn on its setup edge: pready %0b pslverr %0b prdata %08h after %0d access cycles, expected %08h in 4 to 12",
                       pready, pslverr, data, access_cycles, status));
      end
      psel <= 1'b0;
      penable <= 1'b0;
      $display("reset_apb: BIST_STATUS read with presetn on its setup edge completed in %0d access cycles",
               access_cycles);
      apb_expect(12'h014, status, "BIST_STATUS right behind it");
    end
    forget_memories();
    prologue(0);
    random_stream(200, 10, 0, 16, 32, 0);
    wait_quiet();
  endtask

  // every register, reset interplay
  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] second;
    logic [31:0] scratch_patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0001, 32'h8000_0000};
    logic [11:0] unmapped [6] = '{12'h00C, 12'h034, 12'h038, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] core_registers [9] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030};
    longint start_cycle;
    longint elapsed;
    int stalls_before;
    int issued_before;
    int tiles_before;
    int delays [4] = '{1, 20, 45, 90};
    int starts;

    // pclk-side registers
    apb_expect(12'h000, 32'h5253_0100, "ID");
    apb_expect(12'h004, 32'h0, "SCRATCH");
    foreach (scratch_patterns[i]) begin
      apb_write(12'h004, scratch_patterns[i]);
      apb_expect(12'h004, scratch_patterns[i], "SCRATCH");
    end
    apb_expect(12'h008, 32'h0, "STATUS");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    apb_expect(12'h010, 32'h0, "BIST_CTRL");
    apb_expect(12'h014, 32'h0, "BIST_STATUS");

    // counters against the bench's own count
    prologue(1);
    apb_write(12'h020, 32'h1);
    clocks(4);
    stalls_before = stall_count;
    issued_before = issued_count;
    tiles_before = tiles_drained;
    apb_expect(12'h024, 32'h0, "COUNT_ISSUED after clear");
    apb_expect(12'h02C, 32'h0, "COUNT_STALLS after clear");
    apb_expect(12'h030, 32'h0, "COUNT_TILES after clear");
    for (int phase = 0; phase < 3; phase++) begin
      for (int i = 0; i < 24; i++) begin
        unique_constant++;
        push_instruction(instruction(phase, temp(32 * phase + 1 + (i + 1) % 8), temp(32 * phase + 1 + i % 8), attr(i),
                                     NoOperand, {unique_constant[19:0], 12'hABC}, 16'hFFFF));
      end
      random_stream(80, 0, 0, 8, 32, 0);
      for (int row = 0; row < 8; row++) begin
        output_write(8 * phase + row, 16'hFFFF);
      end
      push_instruction(tile_marker(2));
      if (phase == 2) begin
        push_instruction(tile_marker(3));
      end
      wait_quiet();

      // each counter three times, cycles apart
      for (int repeat_read = 0; repeat_read < 3; repeat_read++) begin
        apb_expect(12'h024, issued_count - issued_before, "COUNT_ISSUED");
        apb_expect(12'h02C, stall_count - stalls_before, "COUNT_STALLS");
        apb_expect(12'h030, tiles_drained - tiles_before, "COUNT_TILES");
        clocks(1 + repeat_read);
      end

      // writing 0 to COUNT_CTRL clears nothing
      if (phase == 1) begin
        apb_write(12'h020, 32'h0);
        apb_expect(12'h024, issued_count - issued_before, "COUNT_ISSUED after a write of 0 to COUNT_CTRL");
        apb_expect(12'h030, tiles_drained - tiles_before, "COUNT_TILES after a write of 0 to COUNT_CTRL");
      end
    end
    if (stall_count == stalls_before) begin
      fail("the counter case made no stall cycle");
    end
    start_cycle = cycle;
    apb_read(12'h028, data);
    clocks(500);
    apb_read(12'h028, second);
    elapsed = cycle - start_cycle;
    if (longint'(second - data) < elapsed - 160 || longint'(second - data) > elapsed + 160) begin
      fail($sformatf("COUNT_CYCLES advanced %0d over about %0d clk cycles", second - data, elapsed));
    end
    apb_write(12'h020, 32'h1);
    apb_read(12'h028, data);
    if (data > 200) begin
      fail($sformatf("COUNT_CYCLES %0d right after clear", data));
    end

    // back-to-back transfers
    // A core-side transfer right behind another starts while the acknowledge of the one before is still high.
    apb_write(12'h020, 32'h1);
    apb_expect_next(12'h024, 32'h0, "COUNT_ISSUED after clear");
    apb_expect_next(12'h02C, 32'h0, "COUNT_STALLS after clear");
    apb_write_next(12'h004, 32'h600D_F00D);
    apb_expect_next(12'h030, 32'h0, "COUNT_TILES after clear");
    apb_expect_next(12'h004, 32'h600D_F00D, "SCRATCH");
    apb_expect_next(12'h014, 32'h0, "BIST_STATUS");
    apb_write_next(12'h020, 32'h0);
    apb_write_next(12'h03C, 32'h1, 1);
    apb_expect_next(12'h010, 32'h0, "BIST_CTRL");
    apb_expect_next(12'h000, 32'h5253_0100, "ID");
    apb_expect_next(12'h024, 32'h0, "COUNT_ISSUED");

    // core reset against a back-to-back pair
    // The pin falls one clk cycle later in each round, so that the core reset reaches the completer in every
    // cycle of the second transfer, the one in which it waits for the first acknowledge to drop among them.
    for (int offset = 12; offset < 36; offset++) begin
      logic [31:0] first_data;
      logic [31:0] second_data;
      bit first_error;
      bit second_error;
      int first_cycles;
      int second_cycles;

      wait_quiet();
      fork
        begin
          apb_access(0, 12'h030, '0, first_data, first_error, first_cycles);
          apb_access(0, 12'h014, '0, second_data, second_error, second_cycles, 1);
        end
        begin
          @(posedge pclk iff penable);
          clocks(offset);
          core_reset_pulse(2.0);
        end
      join
      if (first_data !== 32'h0 || second_data !== 32'h0) begin
        fail($sformatf("back-to-back reads across a core reset %0d cycles in: %08h (pslverr %0b), %08h (pslverr %0b)",
                       offset, first_data, first_error, second_data, second_error));
      end
      wait_reset_end();
      repeat (3) @(posedge pclk);
      apb_expect(12'h014, 32'h0, "BIST_STATUS after a core reset against a back-to-back pair");
    end

    // core held in reset
    starts = bist_starts;
    @(posedge clk);
    rst_n = 1'b0;
    clocks(12);
    repeat (4) @(posedge pclk);
    apb_expect(12'h008, 32'h1, "STATUS in core reset");
    foreach (core_registers[i]) begin
      apb_core_in_reset(0, core_registers[i]);
      apb_core_in_reset(1, core_registers[i]);
    end
    apb_expect(12'h000, 32'h5253_0100, "ID in core reset");
    apb_write(12'h004, 32'h2468_ACE0);
    apb_expect(12'h004, 32'h2468_ACE0, "SCRATCH in core reset");
    apb_read(12'h040, data, 1);
    @(posedge clk);
    rst_n = 1'b1;
    start_cycle = cycle;
    do begin
      apb_read(12'h008, data);
    end while (data[0] && cycle < start_cycle + 2000);
    if (data !== 32'h0) begin
      fail($sformatf("STATUS %08h after the core left reset", data));
    end
    apb_read(12'h028, data);
    if (data > cycle - start_cycle + 20) begin
      fail($sformatf("COUNT_CYCLES %0d only %0d cycles after the reset pin rose", data, cycle - start_cycle));
    end
    apb_expect(12'h014, 32'h0, "BIST_STATUS after core reset");
    clocks(3500);
    if (bist_starts != starts) begin
      fail("BIST started after a BIST_CTRL write that was refused in core reset");
    end

    // core reset while a BIST command waits for its acknowledge
    foreach (delays[i]) begin
      wait_quiet();
      starts = bist_starts;
      fork
        begin
          logic [31:0] ignored;
          bit error;
          int access_cycles;
          apb_access(1, 12'h010, 32'h1, ignored, error, access_cycles);
        end
        begin
          @(posedge pclk);
          clocks(delays[i]);
          core_reset_pulse(2.0);
        end
      join
      wait_reset_end();
      clocks(4000);
      if (bist_starts > starts + 1) begin
        fail($sformatf("BIST started %0d times for one command with a core reset %0d cycles into its handshake",
                       bist_starts - starts, delays[i]));
      end
      do begin
        apb_read(12'h014, data);
      end while (data[0] && !finished);
      $display("apb: core reset %0d cycles into a BIST command: %0d run(s), BIST_STATUS %08h",
               delays[i], bist_starts - starts, data);
    end
    forget_memories();
    prologue(0);
    random_stream(200, 10, 0, 16, 32, 0);
    wait_quiet();
  endtask

  // march c- over all 40 macros
  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] fail_low;
    logic [31:0] fail_high;

    wait_quiet();
    for (int run = 0; run < 2; run++) begin
      run_bist(status, fail_low, fail_high);
      if (status[2:0] !== 3'b010 || fail_low !== 0 || fail_high !== 0) begin
        fail($sformatf("BIST run %0d: status %08h fail %08h_%08h", run, status, fail_high, fail_low));
      end
    end
    prologue(1);
    random_stream(300, 10, 2, 16, 32, 0);
    wait_quiet();
  endtask

  // stuck bits in single macros, then stuck-at-0 bits in one macro of every slice and in every output macro
  // The targets name RTL instances, so they must follow a rename in the slice or the output store.
  string       fault_target [5] = '{"u_slice2.g_temp[1].u_bank.u_lanes23.", "u_output_store.g_slice[3].u_macro.",
                                    "g_temp[0].u_bank.u_lanes01.", "u_output_store.", ""};
  int          fault_row [5] = '{37, 87, 101, 200, 0};
  int          fault_bit_index [5] = '{5, 22, 63, 127, 0};
  bit          fault_stuck [5] = '{1, 1, 0, 0, 1};
  logic [39:0] fault_bits [5] = '{40'h00_0020_0000, 40'h80_0000_0000, 40'h00_0804_0201, 40'hF0_0000_0000, 40'h0};

  task automatic test_bist_fault();
    logic [31:0] status;
    logic [31:0] fail_low;
    logic [31:0] fail_high;
    logic [39:0] expected;
    logic [39:0] seen;

    wait_quiet();
    foreach (fault_target[i]) begin
      macro_fault::target = fault_target[i];
      macro_fault::row = fault_row[i];
      macro_fault::bit_index = fault_bit_index[i];
      macro_fault::stuck_value = fault_stuck[i];
      run_bist(status, fail_low, fail_high);
      expected = fault_bits[i];
      seen = {fail_high[7:0], fail_low};
      if (seen !== expected || status[2] !== (expected != 0) || status[1] !== 1'b1) begin
        fail($sformatf("stuck-at-%0b bit in %s: status %08h fail bits %010h, expected %010h", fault_stuck[i],
                       fault_target[i], status, seen, expected));
      end
    end
    macro_fault::target = "";
    macro_fault::stuck_value = 1;
  endtask

  function automatic longint last_return(int serial);
    longint latest;
    latest = 0;
    for (int k = 0; k < 4; k++) begin
      if (return_cycle[serial][k] > latest) begin
        latest = return_cycle[serial][k];
      end
    end
    return latest;
  endfunction

  // review cases
  task automatic test_review();
    int reader;
    longint idle_seen;

    prologue(1);

    // attribute write one cycle after a reader stalled on a dependence
    for (int i = 0; i < 4; i++) begin
      unique_constant++;
      push_instruction(instruction(3 + i, temp(32 * (3 + i) + 0), temp(32 * (3 + i) + 4), attr(10 + i), NoOperand,
                                   {unique_constant[19:0], 12'h101}, 16'hFFFF), 1);
      unique_constant++;
      push_instruction(instruction(3 + i, temp(32 * (3 + i) + 1), temp(32 * (3 + i) + 0), attr(20 + i), attr(20 + i),
                                   {unique_constant[19:0], 12'h102}, 16'hFFFF), 1);
      reader = record_count + dec_queue.size() - 1;
      push_attribute(20 + i, row_lanes(32'hD000_0000 + 32'h10_0000 * i, 20 + i), 1);
      unique_constant++;
      push_instruction(instruction(8 + i, temp(32 * (8 + i) + 2), attr(20 + i), NoOperand, NoOperand,
                                   {unique_constant[19:0], 12'h103}, 16'hFFFF), 1);
      wait_quiet();
      $display("review: write %0d cycle(s) after its stalled reader", last_attr_cycle - dec_accept_of[reader]);
    end

    // attribute write behind issued readers that queue on the attribute bank
    for (int i = 0; i < 3; i++) begin
      alu_stall_pct = i == 2 ? 100 : 0;
      for (int j = 0; j < 8; j++) begin
        unique_constant++;
        push_instruction(instruction(j, temp(32 * j + 12 + i), attr(100 + j), attr(110 + j), attr(120 + i),
                                     {unique_constant[19:0], 12'h150}, 16'hFFFF), 1);
      end
      push_attribute(120 + i, row_lanes(32'hF000_0000 + 32'h10_0000 * i, 120 + i), 1);
      unique_constant++;
      push_instruction(instruction(9, temp(32 * 9 + 12 + i), attr(120 + i), NoOperand, NoOperand,
                                   {unique_constant[19:0], 12'h151}, 16'hFFFF), 1);
      clocks(60);
      alu_stall_pct = 0;
      wait_quiet();
    end

    // attribute write and reader in the same cycle
    for (int i = 0; i < 4; i++) begin
      int pairs;
      pairs = same_cycle_pairs;
      unique_constant++;
      push_attribute(30 + i, row_lanes(32'hE000_0000 + 32'h10_0000 * i, 30 + i), 0);
      push_instruction(instruction(i, temp(32 * i + 3), i == 1 ? NoOperand : attr(30 + i), attr(30 + i),
                                   i == 2 ? attr(30 + i) : NoOperand, {unique_constant[19:0], 12'h201}, 16'hFFFF), 0);
      unique_constant++;
      push_instruction(instruction(i + 4, temp(32 * (i + 4) + 3), attr(30 + i), NoOperand, NoOperand,
                                   {unique_constant[19:0], 12'h202}, 16'hFFFF), 1);
      wait_quiet();
      $display("review: same-cycle write and reader %s", same_cycle_pairs > pairs ? "seen" : "not seen");
      if (same_cycle_pairs == pairs) begin
        fail("the same-cycle attribute case was not exercised (both ports were not accepted together)");
      end
    end

    // latencies seen at the ports with an idle store
    begin
      int producer;
      producer = record_count;
      unique_constant++;
      push_instruction(instruction(2, temp(64 + 1), attr(3), NoOperand, NoOperand, {unique_constant[19:0], 12'h111},
                                   16'hFFFF));
      unique_constant++;
      push_instruction(instruction(2, temp(64 + 2), temp(64 + 1), NoOperand, NoOperand, {unique_constant[19:0], 12'h112},
                                   16'hFFFF));
      wait_quiet();
      $display("review: accepted to operands at the alu port in %0d cycles with an idle store",
               dispatch_cycle[producer] - accept_cycle[producer]);
      $display("review: dependent operands %0d cycles after the producer's last result transfer",
               dispatch_cycle[producer + 1] - last_return(producer));
    end

    // attribute row read right behind a write of the temporary with the same index
    // Each case runs behind a write of another temporary first, and the reader must reach the alu port
    // as soon behind the write of the temporary that shares the row's index.
    for (int s = 0; s < 16; s++) begin
      for (int p = 0; p < 3; p++) begin
        for (int i = 0; i < 3; i++) begin
          int row;
          int reader;
          longint latency [2];
          row = 16 * s + 4 * p + i;
          for (int same = 0; same < 2; same++) begin
            for (int f = 0; f < p; f++) begin
              unique_constant++;
              push_instruction(instruction(s, temp(32 * s + 24 + f), NoOperand, NoOperand, NoOperand,
                                           {unique_constant[19:0], 12'h601}, 16'hFFFF));
            end
            unique_constant++;
            push_instruction(instruction(s, temp(same == 1 ? row : row + 256), NoOperand, NoOperand, NoOperand,
                                         {unique_constant[19:0], 12'h602}, 16'hFFFF));
            reader = record_count + dec_queue.size();
            unique_constant++;
            push_instruction(instruction(s, temp(32 * s + 20), i == 0 ? attr(row) : NoOperand,
                                         i == 1 ? attr(row) : NoOperand, i == 2 ? attr(row) : NoOperand,
                                         {unique_constant[19:0], 12'h603}, 16'hFFFF));
            wait_quiet();
            latency[same] = dispatch_cycle[reader] - accept_cycle[reader];
          end
          if (latency[1] > latency[0]) begin
            fail($sformatf("slot %0d: reader of attribute row %0d at the alu port %0d cycles after acceptance behind a write of temporary %0d, %0d behind another temporary",
                           s, row, latency[1], row, latency[0]));
          end
        end
      end
    end

    // one slice's alu_ready held low, so a writer and a reader of the same task are done there last
    // Five instructions of other slots fill the held slice's output register and entries, so the task's
    // instructions wait in its issue queue with their sources unread.
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 16; s++) begin
        for (int p = 0; p < 4; p++) begin
          for (int variant = 0; variant < 2; variant++) begin
            int row;
            int other;
            int reader;
            int writer;
            if (variant == 1 && p == 3) begin
              continue;
            end
            row = 128 + 4 * s + p;
            alu_hold[k] = 1;
            for (int b = 0; b < 5; b++) begin
              other = (s + 1 + b) % 16;
              unique_constant++;
              push_instruction(instruction(other, temp(32 * other + 30), NoOperand, NoOperand, NoOperand,
                                           {unique_constant[19:0], 12'h701}, 16'hFFFF));
            end
            for (int f = 0; f < p; f++) begin
              unique_constant++;
              push_instruction(instruction(s, temp(32 * s + 24 + f), NoOperand, NoOperand, NoOperand,
                                           {unique_constant[19:0], 12'h702}, 16'hFFFF));
            end

            // attribute writes behind their reader, then a reader of the reader's result
            if (variant == 0) begin
              unique_constant++;
              push_instruction(instruction(s, temp(32 * s + 16), attr(row), attr(row + 64), NoOperand,
                                           {unique_constant[19:0], 12'h703}, 16'hFFFF));
              push_attribute(row, row_lanes(32'h7000_0000 + 32'h1_0000 * (4 * k + p), row), 1);
              push_attribute(row + 64, row_lanes(32'h7800_0000 + 32'h1_0000 * (4 * k + p), row + 64), 1);
              unique_constant++;
              push_instruction(instruction(s, temp(32 * s + 17), temp(32 * s + 16), temp(32 * s + 18), NoOperand,
                                           {unique_constant[19:0], 12'h704}, 16'hFFFF));
            end

            // a writer behind its reader, released once the reader is read in the held slice
            else begin
              reader = record_count + dec_queue.size();
              unique_constant++;
              push_instruction(instruction(s, temp(32 * s + 19), temp(32 * s + 18), NoOperand, NoOperand,
                                           {unique_constant[19:0], 12'h705}, 16'hFFFF));
              writer = reader + 1;
              unique_constant++;
              push_instruction(instruction(s, temp(32 * s + 18), NoOperand, NoOperand, NoOperand,
                                           {unique_constant[19:0], 12'h706}, 16'hFFFF));
            end
            clocks(50);
            alu_hold[k] = 0;
            wait_quiet();

            // The writer is eligible once its reader has left the held slice, and then takes no longer than in an
            // idle store.
            if (variant == 1 && dispatch_cycle[writer] > slice_dispatch_cycle[reader][k] + 8) begin
              fail($sformatf("slot %0d: writer at the alu port %0d cycles after its reader's operands left slice %0d",
                             s, dispatch_cycle[writer] - slice_dispatch_cycle[reader][k], k));
            end
          end
        end
      end
    end

    // register passed from slot 0 to slot 1 once slot 0 is idle
    unique_constant++;
    push_instruction(instruction(0, temp(5), attr(40), temp(6), NoOperand, {unique_constant[19:0], 12'h301}, 16'hFFFF));
    unique_constant++;
    push_instruction(instruction(0, temp(7), temp(5), temp(5), attr(41), {unique_constant[19:0], 12'h302}, 16'hFFFF));
    while (dec_queue.size() != 0 || dec_valid) begin
      @(posedge clk);
    end
    @(posedge clk);
    idle_seen = cycle;
    while (!dec_task_idle[0]) begin
      @(posedge clk);
    end
    $display("review: slot 0 idle %0d cycles after its last acceptance", cycle - idle_seen);
    unique_constant++;
    push_instruction(instruction(1, temp(5), attr(42), NoOperand, NoOperand, {unique_constant[19:0], 12'h303}, 16'h0FF0));
    unique_constant++;
    push_instruction(instruction(1, temp(32 + 9), temp(5), temp(7), NoOperand, {unique_constant[19:0], 12'h304}, 16'hFFFF));
    wait_quiet();

    // row 0's last result of the tile behind two partial writes
    for (int i = 0; i < 3; i++) begin
      unique_constant++;
      push_instruction(instruction(0, out(0), attr(50 + i), temp(10 + i), NoOperand, {unique_constant[19:0], 12'h401},
                                   i == 0 ? 16'h00FF : i == 1 ? 16'h0F0F : 16'h3C3C));
    end
    push_instruction(tile_marker(0));
    wait_quiet();

    // partial writes of four slots to disjoint lanes of one output row, back to back
    for (int i = 0; i < 4; i++) begin
      unique_constant++;
      push_instruction(instruction(4 * i + 1, out(16 * i + 1), attr(60 + i), NoOperand, NoOperand,
                                   {unique_constant[19:0], 12'h501}, 16'h1111 << i));
    end
    for (int i = 0; i < 4; i++) begin
      unique_constant++;
      push_instruction(instruction(4 * i + 1, out(1), attr(56 + i), NoOperand, NoOperand,
                                   {unique_constant[19:0], 12'h502}, 16'h1111 << i));
    end
    push_instruction(tile_marker(1));
    wait_quiet();

    // a fully dependent task among eight
    mix_start(16);
    wait_quiet();
    $display("review: 16 tasks of the mix, %0d instructions in %0d cycles", mix_instructions,
             last_result_cycle + 2 - mix_first_cycle);
  endtask

  // random legal stream in four epochs, with register blocks moved between slots once all slots are idle
  task automatic random_epochs(bit switch_ready, int marker_rate);
    int shift;
    int moved [16];

    for (int epoch = 0; epoch < 4; epoch++) begin
      if (switch_ready) begin
        ready_toss = epoch % 2 == 0;
        ready_stretch = epoch % 2 == 1;
      end
      random_stream(700, 8, marker_rate, 8 + $urandom_range(24), 8 + $urandom_range(120), 0);
      for (int hold = 0; hold < 3; hold++) begin
        clocks(40 + $urandom_range(150));
        hold_in_test_mode(4 + $urandom_range(24));
      end
      while (dec_queue.size() != 0 || dec_valid) begin
        @(posedge clk);
      end
      shift = 1 + $urandom_range(14);
      foreach (moved[s]) begin
        moved[s] = block_of[(s + shift) % 16];
      end
      clocks(2);
      while (dec_task_idle !== 16'hFFFF) begin
        @(posedge clk);
      end
      block_of = moved;
    end
    wait_quiet();
    block_of = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
  endtask

  task automatic test_random();
    prologue(1);
    alu_stall_pct = $urandom_range(20);
    tile_stall_pct = $urandom_range(40);
    dec_gap_pct = $urandom_range(10);
    random_epochs(0, 3);
    alu_stall_pct = 0;
    tile_stall_pct = 0;
  endtask

  // random stream with the ready inputs tossed or held
  task automatic test_ready();
    int first_serial;
    int first_markers;
    int first_tiles;
    int first_beats;
    int first_lasts;
    int first_transfers [4];
    int instructions;

    prologue(1);
    first_serial = record_count;
    first_markers = markers_accepted;
    first_tiles = tiles_drained;
    first_beats = beat_transfers;
    first_lasts = tile_lasts;
    first_transfers = alu_transfers;
    unchecked_lanes = 0;
    dec_gap_pct = $urandom_range(10);
    random_epochs(1, 12);
    ready_toss = 0;
    ready_stretch = 0;

    // each transfer exactly once
    instructions = record_count - first_serial;
    for (int k = 0; k < 4; k++) begin
      if (alu_transfers[k] - first_transfers[k] != instructions) begin
        fail($sformatf("slice %0d took %0d operand transfers for %0d instructions", k,
                       alu_transfers[k] - first_transfers[k], instructions));
      end
    end
    for (int serial = first_serial; serial < record_count; serial++) begin
      if (records[serial].dispatched != 4'hF || records[serial].returned != 4'hF) begin
        fail($sformatf("instruction accepted in cycle %0d: operands at slices %04b, results from slices %04b",
                       accept_cycle[serial], records[serial].dispatched, records[serial].returned));
        break;
      end
    end
    if (tiles_drained - first_tiles != markers_accepted - first_markers ||
        tile_lasts - first_lasts != tiles_drained - first_tiles ||
        beat_transfers - first_beats != 512 * (tiles_drained - first_tiles)) begin
      fail($sformatf("%0d markers gave %0d tiles, %0d tile_last beats and %0d beats", markers_accepted - first_markers,
                     tiles_drained - first_tiles, tile_lasts - first_lasts, beat_transfers - first_beats));
    end

    // no lane unchecked
    if (unchecked_lanes != 0) begin
      fail($sformatf("%0d operand or beat lanes had no known value to compare", unchecked_lanes));
    end
    $display("ready: %0d instructions, %0d tiles, %0d beats, operand transfers %0d %0d %0d %0d", instructions,
             tiles_drained - first_tiles, beat_transfers - first_beats, alu_transfers[0] - first_transfers[0],
             alu_transfers[1] - first_transfers[1], alu_transfers[2] - first_transfers[2],
             alu_transfers[3] - first_transfers[3]);
  endtask

  // main sequence
  initial begin
    presetn = 1'b0;
    rst_n = 1'b0;

    // presetn is held over three pclk edges, so that its synchronizer passes it on from any power-up state
    fork
      begin
        repeat (3) @(posedge pclk);
        #1;
        presetn = 1'b1;
      end
    join_none
    #(period_ns * 8.4);
    rst_n = 1'b1;
    wait_reset_end();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "backpressure": test_backpressure();
      "tiles": test_tiles();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "review": test_review();
      "drain": test_drain();
      "random": begin
        test_random();
        test_ready();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d instructions, %0d attribute writes, %0d tiles, %0d cycles", test_name, record_count,
             attr_count, tiles_drained, cycle);
    finish_run();
  end

endmodule
