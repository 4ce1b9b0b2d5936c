module store_slice_tb;

  localparam int CREDITS = 4;
  localparam int TEMP_COUNT = 512;
  localparam int ATTR_COUNT = 256;
  localparam int ID_COUNT = 64;
  localparam int ALU_LATENCY = 4;
  localparam int LATENCY_LIMIT = 5;
  localparam int PIPELINE_LATENCY = 4;
  localparam int STREAM_LENGTH = 400;
  localparam int PROGRESS_LIMIT = 3000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int RESET_CYCLES = 64;
  localparam int BIST_RUN_CYCLES = 2563;
  localparam int BIST_MAX_CYCLES = 40000;
  localparam int MACRO_COUNT = 9;
  localparam int ATTRIBUTE_MACRO = 8;
  localparam int WRITE_LATENCY = 2;
  localparam int RESET_SETTLE = 4;
  localparam int WRITE_SLOTS = 8;

  localparam logic [1:0] FILE_TEMP = 2'b01;
  localparam logic [1:0] FILE_ATTR = 2'b10;
  localparam logic [1:0] FILE_OUTPUT = 2'b10;
  localparam logic [1:0] FILE_RESERVED = 2'b11;
  localparam logic [10:0] NO_OPERAND = 11'd0;

  typedef struct packed {
    logic [16:0] tag;
    logic [127:0] data;
    logic [3:0] mask;
    logic [63:0] due;
  } result_t;

  typedef struct packed {
    logic [7:0] row;
    logic [127:0] data;
  } attr_write_t;

  logic clk;
  logic rst_n;
  logic slice_rst_n = 1'b0;
  bit   power_up = 1'b1;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic iss_valid;
  logic [95:0] iss_instr;
  logic [1:0] iss_index;
  logic iss_credit;
  logic rd_valid;
  logic [5:0] rd_id;
  logic cmp_valid;
  logic [5:0] cmp_id;
  logic aw_valid;
  logic aw_ready;
  logic [7:0] aw_addr;
  logic [127:0] aw_data;
  logic ow_valid;
  logic ow_ready;
  logic [7:0] ow_addr;
  logic [127:0] ow_data;
  logic [3:0] ow_mask;
  logic [5:0] ow_id;
  logic bist_start;
  logic bist_done;
  logic [8:0] bist_fail;
  logic alu_valid;
  logic alu_ready;
  logic [127:0] alu_src0;
  logic [127:0] alu_src1;
  logic [127:0] alu_src2;
  logic [47:0] alu_ctrl;
  logic [16:0] alu_tag;
  logic res_valid;
  logic res_ready;
  logic [127:0] res_data;
  logic [3:0] res_mask;
  logic [16:0] res_tag;

  store_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .iss_valid(iss_valid),
    .iss_instr(iss_instr),
    .iss_index(iss_index),
    .iss_credit(iss_credit),
    .rd_valid(rd_valid),
    .rd_id(rd_id),
    .cmp_valid(cmp_valid),
    .cmp_id(cmp_id),
    .aw_valid(aw_valid),
    .aw_ready(aw_ready),
    .aw_addr(aw_addr),
    .aw_data(aw_data),
    .ow_valid(ow_valid),
    .ow_ready(ow_ready),
    .ow_addr(ow_addr),
    .ow_data(ow_data),
    .ow_mask(ow_mask),
    .ow_id(ow_id),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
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
    .res_tag(res_tag)
  );

  // run control
  string test_name;
  int seed;
  real period_ns;
  longint cycle;
  longint last_progress;
  logic [31:0] random_state;

  // top side: credits and attribute writes
  int credits;
  attr_write_t aw_queue[$];
  bit aw_active;
  attr_write_t aw_current;
  longint aw_raise_cycle;
  int aw_wait_limit;
  int aw_wait_max;
  int aw_transfers;
  longint aw_last_transfer [ATTR_COUNT];
  int attr_write_count [ATTR_COUNT];

  // bank shadow
  logic [31:0] temp_value [TEMP_COUNT][4];
  bit temp_known [TEMP_COUNT][4];
  logic [31:0] attr_value [ATTR_COUNT][4];
  bit attr_known [ATTR_COUNT][4];

  // hazard counts
  int temp_writers [TEMP_COUNT];
  int temp_readers [TEMP_COUNT];
  int attr_readers [ATTR_COUNT];

  // in-flight table, by {task, index}
  bit flight_valid [ID_COUNT];
  logic [95:0] flight_instr [ID_COUNT];
  logic [127:0] flight_operand [ID_COUNT][3];
  logic [3:0] flight_known [ID_COUNT][3];
  longint flight_issue_cycle [ID_COUNT];
  longint flight_serial [ID_COUNT];
  bit flight_seen [ID_COUNT];
  bit flight_dispatched [ID_COUNT];
  bit flight_read [ID_COUNT];
  int flight_passed [ID_COUNT];
  bit flight_result [ID_COUNT];
  longint flight_result_cycle [ID_COUNT];
  logic [127:0] flight_result_data [ID_COUNT];
  logic [3:0] flight_result_mask [ID_COUNT];
  bit flight_done [ID_COUNT];
  longint flight_done_cycle [ID_COUNT];
  int flight_latency [ID_COUNT];

  // alu model
  result_t alu_queue[$];
  bit res_active;
  result_t res_current;
  int alu_ready_percent;
  int alu_extra_latency;
  bit alu_out_of_order;
  bit alu_hold;
  bit ready_toss;
  bit ready_stretch;
  bit ready_level;
  int ready_left;
  longint alu_transfers;
  longint unchecked_lanes;
  logic [127:0] alu_hold_src [3];
  logic [47:0] alu_hold_ctrl;
  logic [16:0] alu_hold_tag;

  // output store model
  int ow_ready_percent;
  bit ow_hold;
  logic [7:0] ow_hold_addr;
  logic [127:0] ow_hold_data;
  logic [3:0] ow_hold_mask;
  logic [5:0] ow_hold_id;

  // reset tracking
  int reset_edges;
  int reset_port_cycles;

  // statistics
  longint issued_count;
  bit order_check;
  longint order_next;
  int alu_latency_limit;
  int observed_latency_max;
  int temp_pool[$];
  int attr_pool[$];
  int task_next;

  // sequence requests
  bit request_pending;
  bit request_optional;
  logic [95:0] request_instr;
  int request_id;
  int random_remaining;
  int random_issue_percent;
  int random_write_percent;
  bit bench_busy;

  // macro accesses, numbered as the bits of bist_fail
  bit macros_found;
  bit access_armed;
  bit bist_window;
  int macro_place [MACRO_COUNT];
  int macro_reads [MACRO_COUNT];
  int macro_writes [MACRO_COUNT];
  longint reads_requested [MACRO_COUNT];
  longint reads_done [MACRO_COUNT];
  longint flight_read_mark [ID_COUNT][MACRO_COUNT];
  longint write_due [MACRO_COUNT][WRITE_SLOTS];
  int write_first [MACRO_COUNT];
  int write_count [MACRO_COUNT];
  int bist_reads [MACRO_COUNT];
  int bist_writes [MACRO_COUNT];
  longint access_total;

  // macros named for fault injection: bank 2 lanes 2 and 3 (bist_fail bit 5), and the attribute bank (bit 8)
  localparam string BIST_REGFILE_TARGET = "[2].u_bank.u_lanes23";
  localparam string BIST_RAM_TARGET = "u_attribute.u_macro";

  // only the first failure is printed, because $finish takes effect at the end of the time step
  bit failed;

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    end
    failed = 1;
    $finish;
  endfunction

  // random numbers
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // operand specifiers and instructions
  function automatic logic [10:0] temp_spec(int index);
    return {FILE_TEMP, 9'(index)};
  endfunction

  function automatic logic [10:0] attr_spec(int row);
    return {FILE_ATTR, 1'b0, 8'(row)};
  endfunction

  function automatic logic [10:0] output_spec(int row);
    return {FILE_OUTPUT, 1'b0, 8'(row)};
  endfunction

  function automatic logic [95:0] make_instr(int task_slot, logic [10:0] destination, logic [10:0] source0,
                                             logic [10:0] source1, logic [10:0] source2, logic [3:0] mask);
    logic [47:0] control;

    control = {random32(), 12'(random32()), mask};
    return {4'(task_slot), destination, source2, source1, source0, control};
  endfunction

  function automatic logic [10:0] source_of(logic [95:0] instr, int position);
    case (position)
      0: return instr[58:48];
      1: return instr[69:59];
      default: return instr[80:70];
    endcase
  endfunction

  function automatic int next_task();
    task_next = (task_next + 1) % 16;
    return task_next;
  endfunction

  // alu function
  function automatic logic [127:0] alu_result(logic [127:0] source0, logic [127:0] source1, logic [127:0] source2,
                                              logic [47:0] control);
    logic [127:0] result;

    for (int lane = 0; lane < 4; lane++) begin
      result[32*lane +: 32] = source0[32*lane +: 32] + source1[32*lane +: 32] + (source2[32*lane +: 32] ^ control[47:16]);
    end
    return result;
  endfunction

  // bench state
  function automatic void clear_flight(int id);
    flight_valid[id] = 0;
    flight_seen[id] = 0;
    flight_dispatched[id] = 0;
    flight_read[id] = 0;
    flight_result[id] = 0;
    flight_done[id] = 0;
  endfunction

  function automatic void clear_tracking();
    for (int id = 0; id < ID_COUNT; id++) begin
      clear_flight(id);
    end
    for (int index = 0; index < TEMP_COUNT; index++) begin
      temp_writers[index] = 0;
      temp_readers[index] = 0;
    end
    for (int row = 0; row < ATTR_COUNT; row++) begin
      attr_readers[row] = 0;
      attr_write_count[row] = 0;
    end
    aw_queue.delete();
    alu_queue.delete();
    aw_active = 0;
    res_active = 0;
    alu_hold = 0;
    ow_hold = 0;
    credits = CREDITS;
    order_check = 0;
  endfunction

  function automatic void forget_contents();
    for (int index = 0; index < TEMP_COUNT; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        temp_known[index][lane] = 0;
        temp_value[index][lane] = '0;
      end
    end
    for (int row = 0; row < ATTR_COUNT; row++) begin
      aw_last_transfer[row] = -1000;
      for (int lane = 0; lane < 4; lane++) begin
        attr_known[row][lane] = 0;
        attr_value[row][lane] = '0;
      end
    end
  endfunction

  function automatic void initialize_bench();
    cycle = 0;
    last_progress = 0;
    issued_count = 0;
    observed_latency_max = 0;
    alu_latency_limit = 0;
    aw_wait_limit = 0;
    aw_wait_max = 0;
    aw_transfers = 0;
    alu_ready_percent = 100;
    ow_ready_percent = 100;
    alu_extra_latency = 0;
    alu_out_of_order = 0;
    ready_toss = 0;
    ready_stretch = 0;
    ready_level = 1;
    ready_left = 0;
    alu_transfers = 0;
    unchecked_lanes = 0;
    order_next = 0;
    reset_edges = 0;
    reset_port_cycles = 0;
    task_next = 15;
    request_pending = 0;
    request_optional = 0;
    request_instr = '0;
    request_id = -1;
    random_remaining = 0;
    random_issue_percent = 0;
    random_write_percent = 0;
    bench_busy = 0;
    temp_pool.delete();
    attr_pool.delete();
    aw_current = '0;
    res_current = '0;
    alu_hold_src[0] = '0;
    alu_hold_src[1] = '0;
    alu_hold_src[2] = '0;
    alu_hold_ctrl = '0;
    alu_hold_tag = '0;
    ow_hold_addr = '0;
    ow_hold_data = '0;
    ow_hold_mask = '0;
    ow_hold_id = '0;
    for (int id = 0; id < ID_COUNT; id++) begin
      flight_instr[id] = '0;
      flight_issue_cycle[id] = 0;
      flight_serial[id] = 0;
      flight_result_cycle[id] = 0;
      flight_result_data[id] = '0;
      flight_result_mask[id] = '0;
      flight_done_cycle[id] = 0;
      flight_latency[id] = 0;
      for (int position = 0; position < 3; position++) begin
        flight_operand[id][position] = '0;
        flight_known[id][position] = '0;
      end
    end
    macros_found = 0;
    access_armed = 0;
    bist_window = 0;
    access_total = 0;
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      macro_place[macro] = -1;
      macro_reads[macro] = 0;
      macro_writes[macro] = 0;
      reads_requested[macro] = 0;
      reads_done[macro] = 0;
      bist_reads[macro] = 0;
      bist_writes[macro] = 0;
      write_first[macro] = 0;
      write_count[macro] = 0;
      for (int id = 0; id < ID_COUNT; id++) begin
        flight_read_mark[id][macro] = 0;
      end
    end
    clear_tracking();
    forget_contents();
  endfunction

  // expected operand
  function automatic void expect_operand(logic [10:0] specifier, output logic [127:0] value, output logic [3:0] known);
    value = '0;
    known = 4'hF;
    if (specifier[10:9] == FILE_TEMP) begin
      for (int lane = 0; lane < 4; lane++) begin
        value[32*lane +: 32] = temp_value[specifier[8:0]][lane];
        known[lane] = temp_known[specifier[8:0]][lane];
      end
    end
    else if (specifier[10:9] == FILE_ATTR) begin
      for (int lane = 0; lane < 4; lane++) begin
        value[32*lane +: 32] = attr_value[specifier[7:0]][lane];
        known[lane] = attr_known[specifier[7:0]][lane];
      end
    end
  endfunction

  function automatic int free_id(int task_slot);
    for (int index = 0; index < 4; index++) begin
      if (!flight_valid[4*task_slot + index]) begin
        return 4*task_slot + index;
      end
    end
    return -1;
  endfunction

  // eligibility as in the top
  function automatic bit issue_allowed(logic [95:0] instr);
    logic [10:0] destination;
    logic [10:0] source;

    if (credits == 0 || !rst_n || !slice_rst_n || reset_edges != 0) begin
      return 0;
    end
    if (free_id(int'(instr[95:92])) < 0) begin
      return 0;
    end
    for (int position = 0; position < 3; position++) begin
      source = source_of(instr, position);
      if (source[10:9] == FILE_TEMP && temp_writers[source[8:0]] != 0) begin
        return 0;
      end
      if (source[10:9] == FILE_ATTR && attr_write_count[source[7:0]] != 0) begin
        return 0;
      end
    end
    destination = instr[91:81];
    if (destination[10:9] == FILE_TEMP) begin
      if (temp_writers[destination[8:0]] != 0 || temp_readers[destination[8:0]] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // issue bookkeeping
  function automatic int start_issue(logic [95:0] instr);
    int id;
    longint first_request [MACRO_COUNT];
    logic [10:0] source;
    logic [10:0] destination;

    id = free_id(int'(instr[95:92]));
    first_request = reads_requested;
    iss_valid = 1;
    iss_instr = instr;
    iss_index = 2'(id);
    credits--;
    flight_valid[id] = 1;
    flight_instr[id] = instr;
    flight_issue_cycle[id] = cycle;
    flight_serial[id] = issued_count;
    flight_seen[id] = 0;
    flight_dispatched[id] = 0;
    flight_read[id] = 0;
    flight_passed[id] = 0;
    flight_result[id] = 0;
    flight_done[id] = 0;
    for (int position = 0; position < 3; position++) begin
      source = source_of(instr, position);
      expect_operand(source, flight_operand[id][position], flight_known[id][position]);
      if (source[10:9] == FILE_TEMP) begin
        temp_readers[source[8:0]]++;
        reads_requested[2*int'(source[1:0])]++;
        reads_requested[2*int'(source[1:0]) + 1]++;
      end
      if (source[10:9] == FILE_ATTR) begin
        attr_readers[source[7:0]]++;
        reads_requested[ATTRIBUTE_MACRO]++;
      end
    end
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      flight_read_mark[id][macro] = reads_requested[macro] != first_request[macro] ? reads_requested[macro] : 0;
    end
    destination = instr[91:81];
    if (destination[10:9] == FILE_TEMP) begin
      temp_writers[destination[8:0]]++;
    end
    issued_count++;
    return id;
  endfunction

  function automatic void release_reads(int id);
    logic [10:0] source;

    for (int position = 0; position < 3; position++) begin
      source = source_of(flight_instr[id], position);
      if (source[10:9] == FILE_TEMP) begin
        temp_readers[source[8:0]]--;
      end
      if (source[10:9] == FILE_ATTR) begin
        attr_readers[source[7:0]]--;
      end
    end
  endfunction

  function automatic bit busy();
    for (int id = 0; id < ID_COUNT; id++) begin
      if (flight_valid[id]) begin
        return 1;
      end
    end
    return aw_active || aw_queue.size() != 0 || alu_queue.size() != 0 || res_active || credits != CREDITS;
  endfunction

  function automatic string status();
    string text;
    int count;

    count = 0;
    text = "";
    for (int id = 0; id < ID_COUNT; id++) begin
      if (flight_valid[id]) begin
        count++;
        if (count <= 4) begin
          text = {text, $sformatf(" [id %0d issued %0d alu %0d rd %0d res %0d done %0d]", id, flight_issue_cycle[id],
                                  flight_seen[id], flight_read[id], flight_result[id], flight_done[id])};
        end
      end
    end
    return $sformatf("%0d in flight, credits %0d, attribute writes waiting %0d%s%s", count, credits,
                     aw_queue.size() + int'(aw_active), aw_active ? " (aw_valid high)" : "", text);
  endfunction

  // alu_ready of the next cycle
  // A stretch holds a level for 1 to 400 cycles, so that both long stalls and long runs of ready are seen.
  function automatic bit next_alu_ready();
    int choice;

    if (ready_stretch) begin
      if (ready_left == 0) begin
        choice = random_below(100);
        ready_left = choice < 40 ? 1 + random_below(8) : choice < 75 ? 9 + random_below(56) : 65 + random_below(336);
        ready_level = chance(50);
      end
      ready_left--;
      return ready_level;
    end
    if (ready_toss) begin
      return chance(50);
    end
    return chance(alu_ready_percent);
  endfunction

  // instruction lost at the alu port
  function automatic string lost();
    for (int id = 0; id < ID_COUNT; id++) begin
      if (flight_valid[id] && !flight_dispatched[id] && cycle - flight_issue_cycle[id] > PROGRESS_LIMIT) begin
        if (!flight_seen[id]) begin
          return $sformatf("; id %0d, issued in cycle %0d, never reached the alu port", id, flight_issue_cycle[id]);
        end
        if (!alu_valid || int'(alu_tag[16:11]) != id) begin
          return $sformatf("; id %0d, issued in cycle %0d, left the alu port without a transfer", id,
                           flight_issue_cycle[id]);
        end
      end
    end
    return "";
  endfunction

  // input agents
  function automatic void drive_alu();
    int pick;

    alu_ready = next_alu_ready();
    if (!slice_rst_n && reset_port_cycles > 0) begin
      // the alu is outside the slice, so it keeps offering a stale result in reset
      if (!res_active) begin
        res_active = 1;
        res_current.tag = 17'(random32());
        res_current.data = random128();
        res_current.mask = 4'(random32());
      end
    end
    else if (!res_active && alu_queue.size() != 0) begin
      pick = -1;
      if (alu_out_of_order) begin
        for (int index = 0; index < alu_queue.size(); index++) begin
          if (alu_queue[index].due <= 64'(cycle) && (pick < 0 || chance(40))) begin
            pick = index;
          end
        end
      end
      else if (alu_queue[0].due <= 64'(cycle)) begin
        pick = 0;
      end
      if (pick >= 0) begin
        res_current = alu_queue[pick];
        alu_queue.delete(pick);
        res_active = 1;
      end
    end
    res_valid = res_active;
    res_tag = res_active ? res_current.tag : 17'(random32());
    res_data = res_active ? res_current.data : random128();
    res_mask = res_active ? res_current.mask : 4'(random32());
  endfunction

  function automatic void drive_aw();
    if (!slice_rst_n && reset_port_cycles > 0) begin
      if (!aw_active) begin
        aw_active = 1;
        aw_current.row = 8'(random32());
        aw_current.data = random128();
        aw_raise_cycle = cycle;
      end
    end
    else if (!aw_active && aw_queue.size() != 0 && rst_n && slice_rst_n && reset_edges == 0) begin
      // wait for earlier readers of the row
      if (attr_readers[aw_queue[0].row] == 0) begin
        aw_current = aw_queue.pop_front();
        aw_active = 1;
        aw_raise_cycle = cycle;
      end
    end
    aw_valid = aw_active;
    aw_addr = aw_active ? aw_current.row : 8'(random32());
    aw_data = aw_active ? aw_current.data : random128();
  endfunction

  function automatic void drive_ow();
    ow_ready = chance(ow_ready_percent);
  endfunction

  function automatic void check_idle_outputs(string where);
    if (alu_valid || rd_valid || cmp_valid || ow_valid || iss_credit || aw_ready || res_ready) begin
      fail($sformatf("%s: alu_valid %0b rd_valid %0b cmp_valid %0b ow_valid %0b iss_credit %0b aw_ready %0b res_ready %0b",
                     where, alu_valid, rd_valid, cmp_valid, ow_valid, iss_credit, aw_ready, res_ready));
    end
  endfunction

  // alu operand port
  function automatic void observe_alu();
    int id;
    logic [127:0] source [3];
    logic [127:0] expected;
    logic [10:0] destination;
    result_t entry;

    source[0] = alu_src0;
    source[1] = alu_src1;
    source[2] = alu_src2;
    if (alu_hold) begin
      if (!alu_valid) begin
        fail("alu_valid fell before alu_ready took the operands");
      end
      if (alu_tag != alu_hold_tag || alu_ctrl != alu_hold_ctrl || source[0] != alu_hold_src[0] ||
          source[1] != alu_hold_src[1] || source[2] != alu_hold_src[2]) begin
        fail("alu_* changed while alu_valid waited for alu_ready");
      end
    end
    if (!alu_valid) begin
      alu_hold = 0;
      return;
    end

    id = int'(alu_tag[16:11]);
    if (!flight_valid[id] || flight_dispatched[id]) begin
      fail($sformatf("alu_tag %h names no instruction waiting for the alu", alu_tag));
    end
    if (flight_issue_cycle[id] >= cycle) begin
      fail($sformatf("alu_valid for id %0d in its own issue cycle", id));
    end
    destination = flight_instr[id][91:81];
    if (alu_tag[10:0] != destination) begin
      fail($sformatf("alu_tag destination %h, issued %h (id %0d)", alu_tag[10:0], destination, id));
    end
    if (alu_ctrl != flight_instr[id][47:0]) begin
      fail($sformatf("alu_ctrl %h, issued %h (id %0d)", alu_ctrl, flight_instr[id][47:0], id));
    end
    for (int position = 0; position < 3; position++) begin
      expected = flight_operand[id][position];
      for (int lane = 0; lane < 4; lane++) begin
        if (flight_known[id][position][lane] && source[position][32*lane +: 32] != expected[32*lane +: 32]) begin
          fail($sformatf("alu_src%0d lane %0d is %h, expected %h (id %0d, specifier %h, issued in cycle %0d)",
                         position, lane, source[position][32*lane +: 32], expected[32*lane +: 32], id,
                         source_of(flight_instr[id], position), flight_issue_cycle[id]));
        end
      end
    end

    // latency: cycle 0 is the cycle in which iss_valid is high and the port register takes the instruction, and
    // the figure is the first cycle in which alu_valid is high with its operands
    if (!flight_seen[id]) begin
      flight_seen[id] = 1;
      flight_latency[id] = int'(cycle - flight_issue_cycle[id]);
      if (flight_latency[id] > observed_latency_max) begin
        observed_latency_max = flight_latency[id];
      end
      if (alu_latency_limit > 0 && flight_latency[id] > alu_latency_limit) begin
        fail($sformatf("id %0d reached the alu port after %0d cycles, bound %0d in this phase", id, flight_latency[id],
                       alu_latency_limit));
      end
    end

    if (alu_ready) begin
      // An instruction reported on rd_ has been dispatched into the alu output register, so no more than
      // one other transfer can pass it before it reaches the port.
      for (int other = 0; other < ID_COUNT; other++) begin
        if (other != id && flight_valid[other] && flight_read[other] && !flight_seen[other]) begin
          flight_passed[other]++;
          if (flight_passed[other] > 1) begin
            fail($sformatf("id %0d was reported on rd_ and has not reached the alu port behind two later transfers",
                           other));
          end
        end
      end
      alu_transfers++;
      for (int position = 0; position < 3; position++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (!flight_known[id][position][lane]) begin
            unchecked_lanes++;
          end
        end
      end
      if (order_check) begin
        if (flight_serial[id] != order_next) begin
          fail($sformatf("dispatch out of order: instruction %0d before %0d", flight_serial[id], order_next));
        end
        order_next++;
      end
      flight_dispatched[id] = 1;
      entry.tag = alu_tag;
      entry.data = alu_result(source[0], source[1], source[2], alu_ctrl);
      entry.mask = alu_ctrl[3:0];
      entry.due = 64'(cycle + ALU_LATENCY + (alu_extra_latency > 0 ? random_below(alu_extra_latency + 1) : 0));
      alu_queue.push_back(entry);
      last_progress = cycle;
      alu_hold = 0;
    end
    else begin
      alu_hold = 1;
      alu_hold_tag = alu_tag;
      alu_hold_ctrl = alu_ctrl;
      alu_hold_src[0] = source[0];
      alu_hold_src[1] = source[1];
      alu_hold_src[2] = source[2];
    end
  endfunction

  // read, write and output reports
  function automatic void observe_reports();
    int id;
    logic [10:0] destination;
    logic [127:0] data;

    if (rd_valid) begin
      id = int'(rd_id);
      if (!flight_valid[id] || flight_read[id]) begin
        fail($sformatf("rd_id %0d names no instruction waiting to be read", id));
      end
      if (flight_issue_cycle[id] >= cycle) begin
        fail($sformatf("rd_ for id %0d in its own issue cycle", id));
      end
      check_reads_done(id);
      flight_read[id] = 1;
      release_reads(id);
      last_progress = cycle;
    end

    if (cmp_valid) begin
      id = int'(cmp_id);
      if (!flight_valid[id] || flight_done[id]) begin
        fail($sformatf("cmp_id %0d names no instruction waiting to be written", id));
      end
      destination = flight_instr[id][91:81];
      if (destination[10:9] == FILE_OUTPUT) begin
        fail($sformatf("cmp_ for id %0d, whose destination is an output", id));
      end
      if (!flight_result[id] || flight_result_cycle[id] >= cycle) begin
        fail($sformatf("cmp_ for id %0d before its result was taken on res_", id));
      end
      if (destination[10:9] == FILE_TEMP) begin
        data = flight_result_data[id];
        for (int lane = 0; lane < 4; lane++) begin
          if (flight_result_mask[id][lane]) begin
            temp_value[destination[8:0]][lane] = data[32*lane +: 32];
            temp_known[destination[8:0]][lane] = 1;
          end
        end
        temp_writers[destination[8:0]]--;
        if (flight_result_mask[id] != 0) begin
          expect_write(2*int'(destination[1:0]));
          expect_write(2*int'(destination[1:0]) + 1);
        end
      end
      flight_done[id] = 1;
      flight_done_cycle[id] = cycle;
      last_progress = cycle;
    end

    if (ow_hold) begin
      if (!ow_valid) begin
        fail("ow_valid fell before ow_ready took the result");
      end
      if (ow_addr != ow_hold_addr || ow_data != ow_hold_data || ow_mask != ow_hold_mask || ow_id != ow_hold_id) begin
        fail("ow_* changed while ow_valid waited for ow_ready");
      end
    end
    ow_hold = ow_valid && !ow_ready;
    ow_hold_addr = ow_addr;
    ow_hold_data = ow_data;
    ow_hold_mask = ow_mask;
    ow_hold_id = ow_id;
    if (ow_valid && ow_ready) begin
      id = int'(ow_id);
      if (!flight_valid[id] || flight_done[id]) begin
        fail($sformatf("ow_id %0d names no instruction waiting to be written", id));
      end
      destination = flight_instr[id][91:81];
      if (destination[10:9] != FILE_OUTPUT) begin
        fail($sformatf("ow_ for id %0d, whose destination %h is not an output", id, destination));
      end
      if (!flight_result[id] || flight_result_cycle[id] >= cycle) begin
        fail($sformatf("ow_ for id %0d before its result was taken on res_", id));
      end
      if (ow_addr != destination[7:0]) begin
        fail($sformatf("ow_addr %0d, destination row %0d (id %0d)", ow_addr, destination[7:0], id));
      end
      if (ow_mask != flight_result_mask[id]) begin
        fail($sformatf("ow_mask %b, result mask %b (id %0d)", ow_mask, flight_result_mask[id], id));
      end
      data = flight_result_data[id];
      for (int lane = 0; lane < 4; lane++) begin
        if (ow_mask[lane] && ow_data[32*lane +: 32] != data[32*lane +: 32]) begin
          fail($sformatf("ow_data lane %0d is %h, result %h (id %0d)", lane, ow_data[32*lane +: 32],
                         data[32*lane +: 32], id));
        end
      end
      flight_done[id] = 1;
      flight_done_cycle[id] = cycle;
      last_progress = cycle;
    end
  endfunction

  function automatic void observe_results();
    int id;

    if (!(res_valid && res_ready)) begin
      return;
    end
    id = int'(res_current.tag[16:11]);
    if (!flight_valid[id] || !flight_dispatched[id] || flight_result[id]) begin
      fail($sformatf("bench: result for id %0d that is not waiting", id));
    end
    flight_result[id] = 1;
    flight_result_cycle[id] = cycle;
    flight_result_data[id] = res_current.data;
    flight_result_mask[id] = res_current.mask;
    res_active = 0;
    last_progress = cycle;
  endfunction

  function automatic void observe_attributes();
    if (!(aw_valid && aw_ready)) begin
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      attr_value[aw_current.row][lane] = aw_current.data[32*lane +: 32];
      attr_known[aw_current.row][lane] = 1;
    end
    attr_write_count[aw_current.row]--;
    aw_last_transfer[aw_current.row] = cycle;
    expect_write(ATTRIBUTE_MACRO);
    if (int'(cycle - aw_raise_cycle) > aw_wait_max) begin
      aw_wait_max = int'(cycle - aw_raise_cycle);
    end
    if (aw_wait_limit > 0 && cycle - aw_raise_cycle > aw_wait_limit) begin
      fail($sformatf("attribute write to row %0d waited %0d cycles for aw_ready, bound %0d in this phase",
                     aw_current.row, cycle - aw_raise_cycle, aw_wait_limit));
    end
    aw_active = 0;
    aw_transfers++;
    last_progress = cycle;
  endfunction

  // macro models of the slice
  function automatic bit name_has(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int macro_of(string name);
    for (int bank = 0; bank < 4; bank++) begin
      if (name_has(name, $sformatf("[%0d].u_bank.u_lanes01", bank))) begin
        return 2*bank;
      end
      if (name_has(name, $sformatf("[%0d].u_bank.u_lanes23", bank))) begin
        return 2*bank + 1;
      end
    end
    if (name_has(name, "u_attribute.u_macro")) begin
      return ATTRIBUTE_MACRO;
    end
    return -1;
  endfunction

  function automatic void find_macros();
    int macro;

    if (macro_access::enrolled != MACRO_COUNT) begin
      fail($sformatf("%0d macro models enrolled, the slice has %0d", macro_access::enrolled, MACRO_COUNT));
      return;
    end
    for (int place = 0; place < MACRO_COUNT; place++) begin
      macro = macro_of(macro_access::names[place]);
      if (macro < 0 || macro_place[macro] >= 0) begin
        fail($sformatf("macro model %s has no place of its own in the slice", macro_access::names[place]));
        return;
      end
      macro_place[macro] = place;
    end
    macros_found = 1;
  endfunction

  function automatic string macro_name(int macro);
    return macro_access::names[macro_place[macro]];
  endfunction

  // A macro may be enabled only for a read that a source asked for, a write of a result or an attribute row,
  // or a BIST access. Reads of a bank go oldest first, so a request is matched by count.
  function automatic void observe_macros();
    int reads;
    int writes;
    int slack;
    longint due;

    if (!macros_found) begin
      find_macros();
      if (!macros_found) begin
        return;
      end
    end
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      reads = macro_access::reads[macro_place[macro]] - macro_reads[macro];
      writes = macro_access::writes[macro_place[macro]] - macro_writes[macro];
      macro_reads[macro] += reads;
      macro_writes[macro] += writes;
      if (!access_armed) begin
        continue;
      end
      access_total += reads + writes;
      if (bist_window) begin
        bist_reads[macro] += reads;
        bist_writes[macro] += writes;
        continue;
      end

      if (reads != 0) begin
        if (reads_done[macro] >= reads_requested[macro]) begin
          fail($sformatf("macro %s read with no source waiting for its bank", macro_name(macro)));
        end
        reads_done[macro]++;
      end

      // a result's write edge is the second after its cmp_, and an attribute row that loses to a read takes one more
      slack = macro == ATTRIBUTE_MACRO ? 1 : 0;
      due = write_due[macro][write_first[macro]];
      if (writes != 0) begin
        if (write_count[macro] == 0 || cycle < due || cycle > due + slack) begin
          fail($sformatf("macro %s written with no result or attribute row due", macro_name(macro)));
        end
        write_first[macro] = (write_first[macro] + 1) % WRITE_SLOTS;
        write_count[macro]--;
        due = write_due[macro][write_first[macro]];
      end
      if (slice_rst_n && write_count[macro] != 0 && cycle > due + slack) begin
        fail($sformatf("macro %s not written by cycle %0d", macro_name(macro), due + slack));
      end
    end
  endfunction

  function automatic void expect_write(int macro);
    if (write_count[macro] == WRITE_SLOTS) begin
      fail($sformatf("bench: more than %0d writes of macro %s waiting", WRITE_SLOTS, macro_name(macro)));
    end
    write_due[macro][(write_first[macro] + write_count[macro]) % WRITE_SLOTS] = cycle + WRITE_LATENCY;
    write_count[macro]++;
  endfunction

  // The reads of an instruction, and those of older ones in the same banks, are done by its rd_ report.
  function automatic void check_reads_done(int id);
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      if (access_armed && reads_done[macro] < flight_read_mark[id][macro]) begin
        fail($sformatf("rd_ for id %0d with %0d reads of macro %s outstanding", id,
                       flight_read_mark[id][macro] - reads_done[macro], macro_name(macro)));
      end
    end
  endfunction

  // A reset drops the reads and attribute writes that were waiting. The last access that it lets through is
  // the write of a result reported on cmp_ in its first cycle.
  function automatic void settle_macros();
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      reads_requested[macro] = reads_done[macro];
      write_count[macro] = 0;
    end
    access_armed = 1;
  endfunction

  // reset clears the flight table
  function automatic void enter_reset();
    logic [10:0] destination;

    for (int id = 0; id < ID_COUNT; id++) begin
      destination = flight_instr[id][91:81];
      if (flight_valid[id] && !flight_done[id] && destination[10:9] == FILE_TEMP) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (flight_instr[id][lane]) begin
            temp_known[destination[8:0]][lane] = 0;
          end
        end
      end
    end
    for (int row = 0; row < ATTR_COUNT; row++) begin
      if (cycle - aw_last_transfer[row] < 16) begin
        for (int lane = 0; lane < 4; lane++) begin
          attr_known[row][lane] = 0;
        end
      end
    end
    if (aw_active) begin
      for (int lane = 0; lane < 4; lane++) begin
        attr_known[aw_current.row][lane] = 0;
      end
    end
    clear_tracking();
  endfunction

  function automatic void observe();
    observe_macros();

    // From power-up the outputs mean nothing until the first reset has reached every register.
    if (reset_edges > (power_up ? 1 : 0)) begin
      check_idle_outputs("slice output active in reset");
    end

    if (!power_up) begin
      // a credit pulse in reset is no credit: the top restarts with four
      if (iss_credit && slice_rst_n) begin
        credits++;
        last_progress = cycle;
        if (credits > CREDITS) begin
          fail("iss_credit returned a fifth credit");
        end
      end

      observe_reports();
      observe_alu();
      observe_results();
      observe_attributes();
    end

    for (int id = 0; id < ID_COUNT; id++) begin
      if (flight_valid[id] && flight_read[id] && flight_done[id]) begin
        flight_valid[id] = 0;
      end
    end

    if (!slice_rst_n) begin
      if (reset_port_cycles == 0) begin
        enter_reset();
      end
      reset_port_cycles++;
      reset_edges++;
      if (reset_port_cycles >= RESET_SETTLE) begin
        settle_macros();
      end
    end
    else begin
      reset_port_cycles = 0;
      reset_edges = 0;
      power_up = 0;
    end
  endfunction

  // rst_n is registered at the slice port, so the slice enters and leaves reset one edge after it
  always @(posedge clk) begin
    slice_rst_n <= rst_n;
  end

  // The sequence drives its issue at the falling edge, and this process completes the inputs a quarter period later,
  // so nothing races the clock gates inside the slice.
  always begin
    @(negedge clk);
    #(period_ns / 4.0);

    // drop offers made in reset
    if (slice_rst_n && reset_port_cycles > 0) begin
      res_active = 0;
      aw_active = 0;
    end
    serve_requests();
    drive_alu();
    drive_aw();
    drive_ow();
    observe();
    bench_busy = busy();
    if (cycle > CYCLE_LIMIT) begin
      fail({"watchdog: cycle limit", lost()});
    end
    if (bench_busy && rst_n && cycle - last_progress > PROGRESS_LIMIT) begin
      fail({"watchdog: no progress, ", status(), lost()});
    end
    cycle++;
  end

  task automatic step();
    @(negedge clk);
    iss_valid = 0;
    iss_instr = {random32(), random32(), random32()};
    iss_index = 2'(random32());
    bist_start = 0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  task automatic issue(logic [95:0] instr, output int id);
    request_instr = instr;
    request_optional = 0;
    request_pending = 1;
    while (request_pending) begin
      step();
    end
    id = request_id;
  endtask

  // issue now or drop (id -1)
  task automatic try_issue(logic [95:0] instr, output int id);
    request_instr = instr;
    request_optional = 1;
    request_pending = 1;
    step();
    id = request_id;
  endtask

  task automatic issue_quiet(logic [95:0] instr);
    int id;

    issue(instr, id);
  endtask

  function automatic void attr_write(int row, logic [127:0] data);
    attr_write_t write;

    write.row = 8'(row);
    write.data = data;
    aw_queue.push_back(write);
    attr_write_count[row]++;
    bench_busy = 1;
  endfunction

  task automatic drain();
    longint start;

    start = cycle;
    while (bench_busy || request_pending) begin
      step();
      if (cycle - start > 20000) begin
        fail("drain did not finish");
      end
    end
  endtask

  task automatic wait_done(int id);
    while (flight_valid[id] && !flight_done[id]) begin
      step();
    end
  endtask

  task automatic wait_read(int id);
    while (flight_valid[id] && !flight_read[id]) begin
      step();
    end
  endtask

  // reset
  task automatic apply_reset(int cycles, bit with_issue);
    logic [95:0] instr;
    int id;

    // the top can still issue in the first reset cycle
    instr = make_instr(next_task(), NO_OPERAND, attr_spec(attr_pool[0]), NO_OPERAND, NO_OPERAND, 4'hF);
    if (with_issue && issue_allowed(instr)) begin
      id = start_issue(instr);
    end
    rst_n = 0;
    step();
    idle(cycles - 1);
    rst_n = 1;
    step();
  endtask

  // working sets
  function automatic int pick_temp();
    return temp_pool[random_below(temp_pool.size())];
  endfunction

  function automatic int pick_row();
    return temp_pool[4*random_below(temp_pool.size() / 4)] / 4;
  endfunction

  function automatic int pick_attr();
    return attr_pool[random_below(attr_pool.size())];
  endfunction

  function automatic void default_pools();
    int rows[10] = '{0, 1, 2, 3, 31, 50, 64, 100, 126, 127};
    int attr_rows[10] = '{0, 1, 2, 3, 7, 64, 128, 200, 254, 255};

    temp_pool.delete();
    attr_pool.delete();
    for (int row = 0; row < 10; row++) begin
      for (int bank = 0; bank < 4; bank++) begin
        temp_pool.push_back(4*rows[row] + bank);
      end
    end
    for (int row = 0; row < 10; row++) begin
      attr_pool.push_back(attr_rows[row]);
    end
  endfunction

  // fill the pools
  task automatic prepare();
    for (int index = 0; index < attr_pool.size(); index++) begin
      attr_write(attr_pool[index], random128());
    end
    for (int index = 0; index < temp_pool.size(); index++) begin
      issue_quiet(make_instr(next_task(), temp_spec(temp_pool[index]), attr_spec(attr_pool[index % attr_pool.size()]),
                             NO_OPERAND, NO_OPERAND, 4'hF));
    end
    drain();
  endtask

  function automatic logic [10:0] random_source();
    int choice;

    choice = random_below(100);
    if (choice < 45) begin
      return temp_spec(pick_temp());
    end
    if (choice < 70) begin
      return attr_spec(pick_attr());
    end
    if (choice < 95) begin
      return NO_OPERAND;
    end
    return {FILE_RESERVED, 9'd0};
  endfunction

  function automatic logic [95:0] random_instr();
    int choice;
    logic [10:0] destination;
    logic [3:0] mask;

    choice = random_below(100);
    if (choice < 60) begin
      destination = temp_spec(pick_temp());
    end
    else if (choice < 80) begin
      destination = output_spec(random_below(256));
    end
    else begin
      destination = NO_OPERAND;
    end
    mask = chance(50) ? 4'hF : 4'(random32());
    return make_instr(random_below(16), destination, random_source(), random_source(), random_source(), mask);
  endfunction

  task automatic random_traffic(int count, int issue_percent, int write_percent);
    random_issue_percent = issue_percent;
    random_write_percent = write_percent;
    random_remaining = count;
    while (random_remaining > 0) begin
      step();
    end
  endtask

  // one issue a cycle at most
  function automatic void serve_requests();
    logic [95:0] instr;

    if (iss_valid) begin
      return;
    end
    if (request_pending) begin
      if (issue_allowed(request_instr)) begin
        request_id = start_issue(request_instr);
        request_pending = 0;
      end
      else if (request_optional) begin
        request_id = -1;
        request_pending = 0;
      end
      return;
    end
    if (random_remaining > 0) begin
      if (chance(random_write_percent) && aw_queue.size() < 2) begin
        attr_write(pick_attr(), random128());
      end
      if (chance(random_issue_percent)) begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          instr = random_instr();
          if (issue_allowed(instr)) begin
            void'(start_issue(instr));
            random_remaining--;
            break;
          end
        end
      end
    end
  endfunction

  // tests
  task automatic test_latency();
    int id;
    int worst;
    logic [95:0] forms[$];
    longint first_issue;
    longint last_issue;
    int next_bank;
    int sources;
    logic [10:0] operand [3];
    logic [10:0] destination;

    default_pools();
    prepare();
    forms.push_back(make_instr(next_task(), temp_spec(9), NO_OPERAND, NO_OPERAND, NO_OPERAND, 4'hF));
    for (int bank = 0; bank < 4; bank++) begin
      forms.push_back(make_instr(next_task(), NO_OPERAND, temp_spec(4*100 + bank), NO_OPERAND, NO_OPERAND, 4'hF));
      forms.push_back(make_instr(next_task(), output_spec(bank), NO_OPERAND, temp_spec(4*31 + bank), NO_OPERAND, 4'hF));
      forms.push_back(make_instr(next_task(), temp_spec(4*64 + bank), NO_OPERAND, NO_OPERAND, temp_spec(4*127 + bank),
                                 4'hF));
    end
    forms.push_back(make_instr(next_task(), NO_OPERAND, attr_spec(7), NO_OPERAND, NO_OPERAND, 4'hF));
    forms.push_back(make_instr(next_task(), NO_OPERAND, temp_spec(0), temp_spec(5), temp_spec(10), 4'hF));
    forms.push_back(make_instr(next_task(), NO_OPERAND, attr_spec(255), temp_spec(7), temp_spec(4*126 + 1), 4'hF));
    forms.push_back(make_instr(next_task(), temp_spec(4*3 + 2), temp_spec(4*50 + 3), attr_spec(0), temp_spec(4*2), 4'hF));

    worst = 0;
    foreach (forms[index]) begin
      issue(forms[index], id);
      drain();
      idle(3);
      $display("latency: form %0d, %0d cycles", index, flight_latency[id]);
      // without conflicts the interface puts the operands at the port in cycle 4 for every bank
      if (flight_latency[id] != PIPELINE_LATENCY) begin
        fail($sformatf("form %0d reached the alu port in cycle %0d, the pipeline gives %0d", index, flight_latency[id],
                       PIPELINE_LATENCY));
      end
      if (flight_latency[id] > worst) begin
        worst = flight_latency[id];
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles without conflicts, limit %0d", worst, LATENCY_LIMIT));
    end

    // conflict-free stream
    first_issue = cycle;
    for (int count = 0; count < STREAM_LENGTH; count++) begin
      next_bank = random_below(5);
      sources = random_below(4);
      for (int position = 0; position < 3; position++) begin
        if (position < sources) begin
          operand[position] = next_bank == 4 ? attr_spec(pick_attr()) : temp_spec(4*pick_row() + next_bank);
        end
        else begin
          operand[position] = NO_OPERAND;
        end
        next_bank = (next_bank + 1) % 5;
      end
      destination = count % 3 == 0 ? output_spec(count % 256) : temp_spec(4*(10 + count % 20) + count % 4);
      issue(make_instr(count % 16, destination, operand[0], operand[1], operand[2], 4'(random32())), id);
      if (count == 0) begin
        first_issue = flight_issue_cycle[id];
      end
    end
    last_issue = flight_issue_cycle[id];
    drain();
    $display("stream: %0d instructions issued in %0d cycles", STREAM_LENGTH, last_issue - first_issue + 1);
    if (100*STREAM_LENGTH < 95*(last_issue - first_issue + 1)) begin
      fail($sformatf("conflict-free stream issued %0d instructions in %0d cycles, below 0.95 a cycle", STREAM_LENGTH,
                     last_issue - first_issue + 1));
    end
  endtask

  task automatic test_conflicts();
    int id;
    int held;
    longint quiet;
    int bank;

    default_pools();
    prepare();

    // three sources in one bank
    for (bank = 0; bank < 4; bank++) begin
      issue_quiet(make_instr(next_task(), NO_OPERAND, temp_spec(bank), temp_spec(4*64 + bank),
                             temp_spec(4*127 + bank), 4'hF));
    end
    issue_quiet(make_instr(next_task(), NO_OPERAND, attr_spec(0), attr_spec(255), attr_spec(128), 4'hF));
    issue_quiet(make_instr(next_task(), NO_OPERAND, temp_spec(4*50 + 2), temp_spec(4*50 + 2), temp_spec(4*50 + 2), 4'hF));
    issue_quiet(make_instr(next_task(), NO_OPERAND, attr_spec(64), attr_spec(64), attr_spec(64), 4'hF));
    drain();

    // Older requests hold two banks, so younger entries are granted together on one operand position.
    for (int gap = 0; gap < 4; gap++) begin
      issue_quiet(make_instr(next_task(), NO_OPERAND, temp_spec(4*1), temp_spec(4*2), temp_spec(4*3), 4'hF));
      issue_quiet(make_instr(next_task(), NO_OPERAND, temp_spec(4*1 + 1), temp_spec(4*2 + 1), temp_spec(4*3 + 1), 4'hF));
      for (int filler = 0; filler < gap; filler++) begin
        issue_quiet(make_instr(next_task(), NO_OPERAND, NO_OPERAND, NO_OPERAND, NO_OPERAND, 4'hF));
      end
      issue_quiet(make_instr(next_task(), NO_OPERAND, temp_spec(4*31), NO_OPERAND, NO_OPERAND, 4'hF));
      issue_quiet(make_instr(next_task(), NO_OPERAND, temp_spec(4*31 + 1), NO_OPERAND, NO_OPERAND, 4'hF));
      issue_quiet(make_instr(next_task(), NO_OPERAND, attr_spec(1), temp_spec(4*64 + 1), NO_OPERAND, 4'hF));
      issue_quiet(make_instr(next_task(), NO_OPERAND, temp_spec(4*64 + 2), temp_spec(4*64), NO_OPERAND, 4'hF));
      issue_quiet(make_instr(next_task(), NO_OPERAND, NO_OPERAND, temp_spec(4*100 + 3), temp_spec(4*100 + 2), 4'hF));
    end
    drain();

    // leftover requests alone
    // Three reads hold one bank while a later instruction asks the same bank for two or three reads, and
    // nothing is issued behind them, so the later reads are served from leftover requests alone. The
    // bank takes one read a cycle, oldest first, so the later operands reach the alu port by cycle
    // 6 + reads after the first instruction's issue, or 3 + reads after their own.
    for (bank = 0; bank < 5; bank++) begin
      for (int fillers = 0; fillers < 4; fillers++) begin
        for (int form = 0; form < 3; form++) begin
          int first;
          int later;
          int reads;
          longint bound;
          logic [10:0] operand [3];

          for (int position = 0; position < 3; position++) begin
            operand[position] = bank == 4 ? attr_spec(pick_attr()) : temp_spec(4*pick_row() + bank);
          end
          issue(make_instr(next_task(), NO_OPERAND, operand[0], operand[1], operand[2], 4'hF), first);
          for (int filler = 0; filler < fillers; filler++) begin
            issue_quiet(make_instr(next_task(), NO_OPERAND, NO_OPERAND, NO_OPERAND, NO_OPERAND, 4'hF));
          end
          for (int position = 0; position < 3; position++) begin
            operand[position] = bank == 4 ? attr_spec(pick_attr()) : temp_spec(4*pick_row() + bank);
          end
          reads = form == 2 ? 3 : 2;
          if (form == 0) begin
            operand[2] = NO_OPERAND;
          end
          if (form == 1) begin
            operand[0] = NO_OPERAND;
          end
          issue(make_instr(next_task(), NO_OPERAND, operand[0], operand[1], operand[2], 4'hF), later);
          drain();
          bound = flight_issue_cycle[first] + 6 + reads;
          if (flight_issue_cycle[later] + 3 + reads > bound) begin
            bound = flight_issue_cycle[later] + 3 + reads;
          end
          if (flight_issue_cycle[later] + flight_latency[later] > bound) begin
            fail($sformatf("bank %0d: reads left over behind %0d fillers reached the alu port in cycle %0d, bound %0d",
                           bank, fillers, flight_issue_cycle[later] + flight_latency[later], bound));
          end
        end
      end
    end

    // burst on few banks
    for (int count = 0; count < 80; count++) begin
      issue_quiet(make_instr(random_below(16), chance(50) ? output_spec(random_below(256)) : NO_OPERAND,
                             chance(30) ? attr_spec(pick_attr()) : temp_spec(4*pick_row() + 1 + random_below(2)),
                             chance(30) ? attr_spec(pick_attr()) : temp_spec(4*pick_row() + 1 + random_below(2)),
                             chance(30) ? attr_spec(pick_attr()) : temp_spec(4*pick_row() + 1 + random_below(2)),
                             4'(random32())));
    end
    drain();

    // full issue queue
    alu_ready_percent = 0;
    held = 0;
    quiet = cycle;
    order_check = 1;
    order_next = issued_count;
    while (cycle - quiet < 40) begin
      if (credits > 0) begin
        bank = held % 5;
        issue(make_instr(next_task(), NO_OPERAND, bank == 4 ? attr_spec(pick_attr()) : temp_spec(4*pick_row() + bank),
                         NO_OPERAND, NO_OPERAND, 4'hF), id);
        held++;
        quiet = cycle;
      end
      else begin
        step();
      end
    end
    $display("conflicts: the slice holds %0d instructions with the alu stopped", held);
    if (held < 2*CREDITS) begin
      fail($sformatf("only %0d instructions entered with the alu stopped", held));
    end
    alu_ready_percent = 100;
    drain();
    order_check = 0;

    // three-source traffic
    for (int count = 0; count < 150; count++) begin
      issue_quiet(make_instr(random_below(16), chance(40) ? temp_spec(pick_temp()) : output_spec(random_below(256)),
                             chance(80) ? temp_spec(pick_temp()) : attr_spec(pick_attr()),
                             chance(80) ? temp_spec(pick_temp()) : attr_spec(pick_attr()),
                             chance(80) ? temp_spec(pick_temp()) : attr_spec(pick_attr()), 4'(random32())));
    end
    drain();
  endtask

  task automatic test_writethrough();
    int writer;
    int reader;
    int target;
    int other;
    longint written;
    logic [10:0] sources [3];
    int first;
    int second;
    int third;
    int id [3];

    default_pools();
    prepare();

    // reader right after cmp_
    for (int mask = 1; mask < 15; mask++) begin
      target = temp_pool[2*mask + 1];
      other = temp_pool[2*mask + 8];
      issue(make_instr(next_task(), temp_spec(target), attr_spec(pick_attr()), temp_spec(other), NO_OPERAND, 4'(mask)),
            writer);
      wait_done(writer);
      written = flight_done_cycle[writer];
      for (int position = 0; position < 3; position++) begin
        sources[position] = position == mask % 3 ? temp_spec(target) : (position == 2 ? attr_spec(pick_attr()) : temp_spec(other));
      end
      issue(make_instr(next_task(), NO_OPERAND, sources[0], sources[1], sources[2], 4'hF), reader);
      if (flight_issue_cycle[reader] != written + 1) begin
        fail($sformatf("bench: reader issued in cycle %0d, writer reported in %0d", flight_issue_cycle[reader], written));
      end
      issue_quiet(make_instr(next_task(), NO_OPERAND, temp_spec(target), temp_spec(target), temp_spec(target), 4'hF));
      issue_quiet(make_instr(next_task(), output_spec(mask), temp_spec(target), NO_OPERAND, temp_spec(target), 4'hF));

      // writer right after rd_
      wait_read(reader);
      issue(make_instr(next_task(), temp_spec(target), temp_spec(target), attr_spec(pick_attr()), NO_OPERAND,
                       4'(~mask)), writer);
      wait_done(writer);
      issue_quiet(make_instr(next_task(), NO_OPERAND, NO_OPERAND, temp_spec(target), NO_OPERAND, 4'hF));
    end
    drain();

    // back-to-back results in one bank
    for (int round = 0; round < 16; round++) begin
      first = temp_pool[4*(round % 10) + round % 4];
      second = temp_pool[4*((round + 3) % 10) + round % 4];
      third = temp_pool[4*(round % 10) + (round + 1) % 4];
      issue(make_instr(next_task(), temp_spec(first), attr_spec(pick_attr()), NO_OPERAND, NO_OPERAND,
                       round % 2 == 0 ? 4'hF : 4'(round)), id[0]);
      issue(make_instr(next_task(), temp_spec(second), attr_spec(pick_attr()), NO_OPERAND, NO_OPERAND, 4'(round + 1)),
            id[1]);
      if (round % 2 == 1) begin
        issue(make_instr(next_task(), temp_spec(third), attr_spec(pick_attr()), NO_OPERAND, NO_OPERAND, 4'hF), id[2]);
      end
      else begin
        id[2] = id[1];
      end
      wait_done(id[0]);
      wait_done(id[1]);
      wait_done(id[2]);
      issue_quiet(make_instr(next_task(), NO_OPERAND, temp_spec(second), temp_spec(first), temp_spec(third), 4'hF));
      issue_quiet(make_instr(next_task(), NO_OPERAND, temp_spec(first), temp_spec(third), temp_spec(second), 4'hF));
      issue_quiet(make_instr(next_task(), NO_OPERAND, temp_spec(third), temp_spec(second), temp_spec(first), 4'hF));
      drain();
    end

    // dependent chain
    target = temp_pool[5];
    for (int link = 0; link < 24; link++) begin
      issue(make_instr(next_task(), temp_spec(target), temp_spec(target), attr_spec(pick_attr()), NO_OPERAND,
                       4'(link % 15 + 1)), writer);
      wait_done(writer);
    end
    drain();
  endtask

  task automatic test_backpressure();
    default_pools();
    prepare();
    alu_out_of_order = 1;
    alu_extra_latency = 6;
    for (int burst = 0; burst < 24; burst++) begin
      case (burst % 6)
        0: begin
          alu_ready_percent = 50;
          ow_ready_percent = 50;
        end
        1: begin
          alu_ready_percent = 20;
          ow_ready_percent = 90;
        end
        2: begin
          alu_ready_percent = 90;
          ow_ready_percent = 10;
        end
        3: begin
          alu_ready_percent = 0;
          ow_ready_percent = 0;
        end
        4: begin
          alu_ready_percent = 100;
          ow_ready_percent = 100;
        end
        default: begin
          alu_ready_percent = 70;
          ow_ready_percent = 70;
        end
      endcase
      if (burst % 6 == 3) begin
        // both stores stopped
        random_issue_percent = 100;
        random_write_percent = 5;
        random_remaining = 30;
        idle(60);
        alu_ready_percent = 100;
        ow_ready_percent = 100;
        while (random_remaining > 0) begin
          step();
        end
      end
      else begin
        random_traffic(20 + random_below(40), 100, 5);
      end
      idle(random_below(20));
    end
    alu_ready_percent = 60;
    ow_ready_percent = 60;
    drain();
  endtask

  task automatic test_attributes();
    int id;
    int reader;
    int row;
    longint start;
    int transfers;
    logic [95:0] instr;

    default_pools();
    for (row = 0; row < 16; row++) begin
      attr_pool.push_back(row + 8);
    end
    prepare();

    // every row and position
    foreach (attr_pool[index]) begin
      issue_quiet(make_instr(next_task(), NO_OPERAND, attr_spec(attr_pool[index]), NO_OPERAND, NO_OPERAND, 4'hF));
      issue_quiet(make_instr(next_task(), NO_OPERAND, NO_OPERAND, attr_spec(attr_pool[index]), NO_OPERAND, 4'hF));
      issue_quiet(make_instr(next_task(), NO_OPERAND, NO_OPERAND, NO_OPERAND, attr_spec(attr_pool[index]), 4'hF));
    end
    drain();

    // readers around a write
    for (int round = 0; round < 12; round++) begin
      row = attr_pool[round % attr_pool.size()];
      issue_quiet(make_instr(next_task(), NO_OPERAND, attr_spec(row), temp_spec(pick_temp()), attr_spec(row), 4'hF));
      attr_write(row, random128());
      issue(make_instr(next_task(), NO_OPERAND, temp_spec(pick_temp()), attr_spec(row), NO_OPERAND, 4'hF), reader);
      if (flight_issue_cycle[reader] != aw_last_transfer[row] + 1) begin
        fail($sformatf("bench: reader issued in cycle %0d, write taken in %0d", flight_issue_cycle[reader],
                       aw_last_transfer[row]));
      end
      issue_quiet(make_instr(next_task(), NO_OPERAND, attr_spec(row), attr_spec(row), attr_spec(row), 4'hF));
    end
    drain();

    // writes to an idle bank
    aw_wait_limit = 8;
    for (int count = 0; count < 24; count++) begin
      attr_write(8 + count % 16, random128());
    end
    drain();
    aw_wait_limit = 0;

    // reads against writes
    aw_wait_limit = 24;
    alu_latency_limit = 96;
    start = cycle;
    transfers = aw_transfers;
    while (cycle - start < 600) begin
      if (aw_queue.size() < 2 && chance(30)) begin
        attr_write(attr_pool[random_below(attr_pool.size())], random128());
      end
      instr = make_instr(random_below(16), chance(50) ? temp_spec(pick_temp()) : NO_OPERAND, attr_spec(pick_attr()),
                         attr_spec(pick_attr()), chance(50) ? attr_spec(pick_attr()) : temp_spec(pick_temp()),
                         4'(random32()));
      try_issue(instr, id);
    end
    drain();
    $display("attributes: %0d writes during the read stream, longest wait for aw_ready %0d cycles, longest issue to alu %0d",
             aw_transfers - transfers, aw_wait_max, observed_latency_max);
    if (aw_transfers - transfers < 20) begin
      fail($sformatf("only %0d attribute writes taken in 600 cycles of reads", aw_transfers - transfers));
    end
    aw_wait_limit = 0;
    alu_latency_limit = 0;

    // final row reads
    foreach (attr_pool[index]) begin
      issue_quiet(make_instr(next_task(), NO_OPERAND, attr_spec(attr_pool[index]), NO_OPERAND, NO_OPERAND, 4'hF));
    end
    drain();
  endtask

  task automatic test_outputs();
    int id;
    int target;

    default_pools();
    prepare();

    // every mask
    for (int mask = 0; mask < 16; mask++) begin
      issue_quiet(make_instr(next_task(), output_spec(mask == 0 ? 0 : (mask == 15 ? 255 : mask * 16 + 3)),
                             temp_spec(pick_temp()), attr_spec(pick_attr()), temp_spec(pick_temp()), 4'(mask)));
    end
    drain();

    // output store stopped
    ow_ready_percent = 0;
    for (int count = 0; count < 24; count++) begin
      issue_quiet(make_instr(random_below(16), output_spec(random_below(256)), temp_spec(pick_temp()),
                             temp_spec(pick_temp()), NO_OPERAND, 4'(random32())));
    end
    idle(80);
    ow_ready_percent = 30;
    for (int count = 0; count < 60; count++) begin
      issue_quiet(make_instr(random_below(16), chance(60) ? output_spec(random_below(256)) : temp_spec(pick_temp()),
                             temp_spec(pick_temp()), attr_spec(pick_attr()), chance(50) ? temp_spec(pick_temp()) : NO_OPERAND,
                             4'(random32())));
    end
    ow_ready_percent = 100;
    drain();

    // empty masks, no destination
    for (int round = 0; round < 8; round++) begin
      target = pick_temp();
      issue(make_instr(next_task(), temp_spec(target), attr_spec(pick_attr()), temp_spec(pick_temp()), NO_OPERAND, 4'h0),
            id);
      wait_done(id);
      issue_quiet(make_instr(next_task(), NO_OPERAND, temp_spec(target), NO_OPERAND, NO_OPERAND, 4'hF));
      issue_quiet(make_instr(next_task(), NO_OPERAND, attr_spec(pick_attr()), NO_OPERAND, temp_spec(target), 4'(round)));
      issue_quiet(make_instr(next_task(), NO_OPERAND, NO_OPERAND, NO_OPERAND, NO_OPERAND, 4'(round + 5)));
      issue_quiet(make_instr(next_task(), NO_OPERAND, {FILE_RESERVED, 9'd0}, temp_spec(target), {FILE_RESERVED, 9'd0},
                             4'hF));
    end
    drain();

    ow_ready_percent = 50;
    random_traffic(200, 80, 3);
    ow_ready_percent = 100;
    drain();
  endtask

  task automatic run_bist(logic [8:0] expected);
    longint start;
    int words;

    bist_window = 1;
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      bist_reads[macro] = 0;
      bist_writes[macro] = 0;
    end
    bist_start = 1;
    step();
    start = cycle;
    while (bist_done) begin
      step();
      if (cycle - start > 8) begin
        fail("bist_done stayed high after bist_start");
      end
    end
    while (!bist_done) begin
      step();
      if (cycle - start > BIST_MAX_CYCLES) begin
        fail("bist_done did not rise");
      end
    end
    $display("bist: run of %0d cycles, bist_fail %b, expected %b", cycle - start, bist_fail, expected);
    // ten accesses to each of 256 addresses, plus the start and the last compare
    if (cycle - start != BIST_RUN_CYCLES) begin
      fail($sformatf("BIST took %0d cycles, the specification gives %0d", cycle - start, BIST_RUN_CYCLES));
    end
    if (bist_fail != expected) begin
      fail($sformatf("bist_fail %b, expected %b", bist_fail, expected));
    end
    for (int count = 0; count < 8; count++) begin
      step();
      if (!bist_done || bist_fail != expected) begin
        fail("bist_done or bist_fail moved after the end of the run");
      end
    end

    // March C- reads and writes each word five times, and a regfile macro holds the lower 128 addresses
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      words = macro == ATTRIBUTE_MACRO ? 256 : 128;
      if (bist_reads[macro] != 5*words || bist_writes[macro] != 5*words) begin
        fail($sformatf("macro %s took %0d reads and %0d writes in a BIST run, March C- gives %0d of each",
                       macro_name(macro), bist_reads[macro], bist_writes[macro], 5*words));
      end
    end
    bist_window = 0;
  endtask

  task automatic test_bist();
    run_bist(9'd0);
    forget_contents();

    macro_fault::target = BIST_REGFILE_TARGET;
    macro_fault::row = 37;
    macro_fault::bit_index = 21;
    run_bist(9'b0_0010_0000);

    macro_fault::target = BIST_RAM_TARGET;
    macro_fault::row = 200;
    macro_fault::bit_index = 100;
    run_bist(9'b1_0000_0000);

    // every bank at once
    macro_fault::target = "u_lanes01";
    macro_fault::row = 0;
    macro_fault::bit_index = 0;
    run_bist(9'b0_0101_0101);

    macro_fault::target = "u_lanes23";
    macro_fault::row = 127;
    macro_fault::bit_index = 63;
    run_bist(9'b0_1010_1010);

    macro_fault::target = BIST_RAM_TARGET;
    macro_fault::row = 255;
    macro_fault::bit_index = 127;
    run_bist(9'b1_0000_0000);
    macro_fault::target = "";
    run_bist(9'd0);

    // traffic after bist
    default_pools();
    prepare();
    random_traffic(150, 80, 5);
    drain();
  endtask

  task automatic test_reset();
    int id;
    logic [95:0] instr;

    default_pools();
    prepare();
    for (int round = 0; round < 3; round++) begin
      alu_ready_percent = 70;
      ow_ready_percent = 70;
      alu_out_of_order = round == 2;
      random_traffic(100 + 37*round, 100, 8);
      if (round == 1) begin
        // fill the slice
        alu_ready_percent = 0;
        ow_ready_percent = 0;
        random_issue_percent = 100;
        random_write_percent = 0;
        random_remaining = 40;
        idle(50);
        random_remaining = 0;
        attr_write(attr_pool[9], random128());
        idle(2);
      end
      apply_reset(RESET_CYCLES + 3*round, 1);
      alu_ready_percent = 70;
      ow_ready_percent = 70;

      // first cycle after reset, which the slice leaves one edge after rst_n
      step();
      instr = make_instr(next_task(), temp_spec(temp_pool[round]), temp_spec(temp_pool[10 + round]),
                         attr_spec(attr_pool[round]), temp_spec(temp_pool[20 + round]), 4'hF);
      attr_write(attr_pool[round + 3], random128());
      try_issue(instr, id);
      if (id < 0) begin
        fail("bench: no issue possible in the first cycle after reset");
      end
      random_traffic(60, 100, 8);
      drain();

      // read back the pools
      alu_ready_percent = 100;
      ow_ready_percent = 100;
      foreach (temp_pool[index]) begin
        if (index % 3 == 0) begin
          issue_quiet(make_instr(next_task(), NO_OPERAND, temp_spec(temp_pool[index]),
                                 temp_spec(temp_pool[(index + 1) % temp_pool.size()]),
                                 temp_spec(temp_pool[(index + 2) % temp_pool.size()]), 4'hF));
        end
      end
      drain();
    end
  endtask

  task automatic test_random();
    default_pools();
    prepare();
    alu_out_of_order = 1;
    alu_extra_latency = 3;
    for (int phase = 0; phase < 10; phase++) begin
      alu_ready_percent = 40 + random_below(61);
      ow_ready_percent = 40 + random_below(61);

      // capture mode, macros in use
      test_mode = phase == 4;
      random_traffic(150, 50 + random_below(51), random_below(10));
    end
    test_mode = 0;
    drain();
  endtask

  // random traffic with alu_ready tossed or held
  task automatic test_ready();
    longint first_issued;
    longint first_transfers;

    default_pools();
    prepare();
    first_issued = issued_count;
    first_transfers = alu_transfers;
    unchecked_lanes = 0;
    alu_out_of_order = 1;
    alu_extra_latency = 3;
    for (int phase = 0; phase < 8; phase++) begin
      ready_toss = phase % 2 == 0;
      ready_stretch = phase % 2 == 1;
      ow_ready_percent = 40 + random_below(61);
      random_traffic(300, 50 + random_below(51), random_below(10));
    end
    drain();
    ready_toss = 0;
    ready_stretch = 0;

    // no lane unchecked
    if (unchecked_lanes != 0) begin
      fail($sformatf("%0d operand lanes had no known value to compare", unchecked_lanes));
    end
    $display("ready: %0d instructions, %0d operand transfers", issued_count - first_issued,
             alu_transfers - first_transfers);
  endtask

  // clock
  initial begin
    period_ns = 0.938;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // sequence
  initial begin
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed * 747796405);
    if (random_state == 0) begin
      random_state = 1;
    end
    failed = 0;
    initialize_bench();
    rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    iss_valid = 0;
    iss_instr = '0;
    iss_index = '0;
    aw_valid = 0;
    aw_addr = '0;
    aw_data = '0;
    ow_ready = 0;
    bist_start = 0;
    alu_ready = 0;
    res_valid = 0;
    res_data = '0;
    res_mask = '0;
    res_tag = '0;
    macro_fault::target = "";
    @(negedge clk);

    // power-up reset
    idle(RESET_CYCLES);
    rst_n = 1;
    step();

    case (test_name)
      "latency": test_latency();
      "conflicts": test_conflicts();
      "writethrough": test_writethrough();
      "backpressure": test_backpressure();
      "attributes": test_attributes();
      "outputs": test_outputs();
      "bist": test_bist();
      "reset": test_reset();
      "random": test_random();
      "ready": test_ready();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    idle(16);
    if (busy()) begin
      fail({"activity after the end, ", status()});
    end
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      if (reads_done[macro] != reads_requested[macro] || write_count[macro] != 0) begin
        fail($sformatf("macro %s: %0d of %0d reads and %0d writes left at the end", macro_name(macro),
                       reads_requested[macro] - reads_done[macro], reads_requested[macro], write_count[macro]));
      end
    end
    $display("macros: %0d accesses, each a requested read, a write or a BIST access", access_total);
    $display("test %s seed %0d: %0d instructions, %0d cycles, longest issue to alu %0d cycles", test_name, seed,
             issued_count, cycle, observed_latency_max);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
