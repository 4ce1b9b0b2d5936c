module task_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        intake_hold,

  input  logic        dec_valid,
  output logic        dec_ready,
  input  logic [95:0] dec_instr,
  output logic [15:0] dec_task_idle,

  input  logic [3:0]  rd_valid,
  input  logic [23:0] rd_id,
  input  logic [3:0]  cmp_valid,
  input  logic [23:0] cmp_id,
  input  logic [3:0]  output_done,
  input  logic [23:0] output_done_id,

  input  logic [1:0]  write_accept,
  input  logic [1:0]  write_pending,
  input  logic [15:0] write_row,
  input  logic [1:0]  write_done,
  output logic [1:0]  write_clear,

  input  logic        credit_ok,
  output logic        issue_valid,
  output logic [95:0] issue_instr,
  output logic [1:0]  issue_index,
  input  logic [43:0] issued_fields,

  output logic        drain_request,
  input  logic        drain_active,
  input  logic [8:0]  drain_row,
  input  logic        drain_end
);

  localparam logic [1:0] FileOutput = 2'b10;
  localparam logic [1:0] FileAttribute = 2'b10;
  localparam logic [1:0] FileMarker = 2'b11;

  function automatic logic reads_row(input logic [95:0] instr, input logic [7:0] row);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (instr[48 + 11 * i + 9 +: 2] == FileAttribute && instr[48 + 11 * i +: 8] == row) begin
        hit = 1'b1;
      end
    end
    return hit & (instr[91:90] != FileMarker);
  endfunction

  // instruction pool
  logic [15:0] pool_valid;
  logic [95:0] pool_instr [16];
  logic [4:0]  pool_tile [16];
  logic [1:0]  pool_block [16];
  logic [15:0] older_than [16];

  // task heads
  logic [15:0] head_valid;
  logic [15:0] head_entry [16];
  logic [43:0] head_fields [16];
  logic [4:0]  head_tile [16];
  logic [1:0]  head_block [16];
  logic [15:0] head_marker;

  // in-flight places, four for each task
  logic [63:0] flight_valid;
  logic [3:0]  flight_read [64];
  logic [3:0]  flight_written [64];
  logic [43:0] flight_fields [64];

  // pick stage
  logic [15:0] eligible;
  logic        pick_valid;
  logic [15:0] pick_entry;
  logic [15:0] pick_task;
  logic [3:0]  pick_task_code;
  logic        pick_marker;
  logic [1:0]  pick_index;
  logic [15:0] pick_task_last;

  // counters
  logic [4:0]  occupancy;
  logic [4:0]  open_tile;
  logic [4:0]  taken_count;
  logic [4:0]  tiles_done;

  // attribute write order
  logic [1:0]  order_pending;
  logic [15:0] wait_pool [2];
  logic [63:0] wait_flight [2];

  logic        accept;
  logic        in_valid;
  logic [95:0] in_instr;
  logic [3:0]  in_task;
  logic        in_marker;
  logic [1:0]  in_block;
  logic [15:0] alloc_entry;

  // port register, which holds one of the pool's places
  assign accept = dec_valid & dec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= accept;
    end
  end

  logic in_clk;

  clock_gate u_in_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .rst_n(rst_n),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_instr <= dec_instr;
  end

  assign in_task = in_instr[95:92];
  assign in_marker = in_instr[91:90] == FileMarker;

  always_comb begin
    alloc_entry = '0;
    for (int e = 15; e >= 0; e--) begin
      if (!pool_valid[e]) begin
        alloc_entry = 16'd1 << e;
      end
    end
  end

  // Compare with the writes queued before the instruction's transfer. A write accepted in the same
  // cycle as the instruction is ordered after it.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      in_block[q] = write_pending[q] & !order_pending[q] & reads_row(in_instr, write_row[8 * q +: 8]);
    end
  end

  // slice reports
  // rd_ and cmp_ are registered on arrival, before any compare, because they leave the slices late in
  // the cycle. A report therefore counts from the cycle after it.
  logic [3:0]  read_valid;
  logic [23:0] read_id;
  logic [3:0]  written_valid;
  logic [23:0] written_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      written_valid <= '0;
    end
    else begin
      read_valid <= rd_valid;
      written_valid <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_id <= rd_id;
    written_id <= cmp_id;
  end

  logic [3:0]  written_now [64];
  logic [3:0]  read_now [64];
  logic [63:0] written_all;
  logic [63:0] read_all;
  logic [63:0] retire;

  always_comb begin
    for (int g = 0; g < 64; g++) begin
      for (int k = 0; k < 4; k++) begin
        written_now[g][k] = flight_written[g][k]
                          | (written_valid[k] & written_id[6 * k +: 6] == 6'(g))
                          | (output_done[k] & output_done_id[6 * k +: 6] == 6'(g));
        read_now[g][k] = flight_read[g][k] | (read_valid[k] & read_id[6 * k +: 6] == 6'(g));
      end
      written_all[g] = &written_now[g];
      read_all[g] = &read_now[g];
      retire[g] = flight_valid[g] & written_all[g];
    end
  end

  // refill of the dequeued task
  logic [15:0] remaining;
  logic [15:0] next_head;
  logic        has_remaining;
  logic [43:0] refill_fields;
  logic [4:0]  refill_tile;
  logic [1:0]  refill_block;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      remaining[e] = pool_valid[e] & !pick_entry[e] & pool_instr[e][95:92] == pick_task_code;
    end
    for (int e = 0; e < 16; e++) begin
      next_head[e] = remaining[e] & !(|(remaining & older_than[e]));
    end
    has_remaining = |remaining;
    refill_fields = '0;
    refill_tile = '0;
    refill_block = '0;
    for (int e = 0; e < 16; e++) begin
      if (next_head[e]) begin
        refill_fields = refill_fields | pool_instr[e][91:48];
        refill_tile = refill_tile | pool_tile[e];
        refill_block = refill_block | pool_block[e];
      end
    end
  end

  logic        input_to_head;
  logic [15:0] refill_head;
  logic [15:0] input_head;

  assign input_to_head = in_valid & (!head_valid[in_task] | (pick_valid & pick_task_code == in_task & !has_remaining));

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      refill_head[s] = pick_valid & pick_task[s] & has_remaining;
      input_head[s] = input_to_head & in_task == 4'(s);
    end
  end

  // in-flight place, chosen with the pick
  logic        issue_now;
  logic [3:0]  place_select;
  logic [63:0] alloc_place;

  assign issue_now = pick_valid & !pick_marker;
  assign place_select = 4'd1 << pick_index;

  always_comb begin
    for (int g = 0; g < 64; g++) begin
      alloc_place[g] = issue_now & pick_task[g / 4] & place_select[g % 4];
    end
  end

  assign drain_request = pick_valid & pick_marker;

  // pool state
  logic [15:0] dequeue_entry;

  assign dequeue_entry = pick_valid ? pick_entry : 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_valid <= '0;
      occupancy <= '0;
      dec_ready <= 1'b0;
    end
    else begin
      pool_valid <= (pool_valid & ~dequeue_entry) | (in_valid ? alloc_entry : 16'd0);
      occupancy <= occupancy + 5'(accept) - 5'(pick_valid);
      dec_ready <= !intake_hold & (occupancy <= 5'd14);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (!rst_n) begin
        pool_block[e] <= '0;
      end
      else if (in_valid && alloc_entry[e]) begin
        pool_block[e] <= in_block & ~write_done;
      end
      else begin
        pool_block[e] <= pool_block[e] & ~write_done;
      end
    end
  end

  // every entry valid at allocation is older than the new one
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (in_valid && alloc_entry[e]) begin
        older_than[e] <= pool_valid;
      end
      else if (in_valid) begin
        older_than[e] <= older_than[e] & ~alloc_entry;
      end
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_pool
    logic gated_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(in_valid & alloc_entry[e]),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .gated_clk(gated_clk)
    );

    logic [95:0] instr;
    logic [4:0]  tile;

    always_ff @(posedge gated_clk) begin
      instr <= in_instr;
      tile <= open_tile;
    end

    assign pool_instr[e] = instr;
    assign pool_tile[e] = tile;
  end

  // head state
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n) begin
        head_valid[s] <= 1'b0;
        head_block[s] <= '0;
      end
      else if (refill_head[s]) begin
        head_block[s] <= refill_block & ~write_done;
        head_entry[s] <= next_head;
      end
      else if (input_head[s]) begin
        head_valid[s] <= 1'b1;
        head_block[s] <= in_block & ~write_done;
        head_entry[s] <= alloc_entry;
      end
      else begin
        if (pick_valid && pick_task[s]) begin
          head_valid[s] <= 1'b0;
        end
        head_block[s] <= head_block[s] & ~write_done;
      end
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_head
    logic gated_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(refill_head[s] | input_head[s]),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .gated_clk(gated_clk)
    );

    logic [43:0] fields;
    logic [4:0]  tile;

    always_ff @(posedge gated_clk) begin
      fields <= refill_head[s] ? refill_fields : in_instr[91:48];
      tile <= refill_head[s] ? refill_tile : open_tile;
    end

    assign head_fields[s] = fields;
    assign head_tile[s] = tile;
    assign head_marker[s] = fields[43:42] == FileMarker;
  end

  // in-flight state
  always_ff @(posedge clk) begin
    for (int g = 0; g < 64; g++) begin
      if (!rst_n) begin
        flight_valid[g] <= 1'b0;
        flight_read[g] <= '0;
        flight_written[g] <= '0;
      end
      else if (alloc_place[g]) begin
        flight_valid[g] <= 1'b1;
        flight_read[g] <= '0;
        flight_written[g] <= '0;
      end
      else begin
        flight_valid[g] <= flight_valid[g] & !retire[g];
        flight_read[g] <= read_now[g];
        flight_written[g] <= written_now[g];
      end
    end
  end

  for (genvar g = 0; g < 64; g++) begin : g_flight
    logic gated_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(alloc_place[g]),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .gated_clk(gated_clk)
    );

    logic [43:0] fields;

    always_ff @(posedge gated_clk) begin
      fields <= issued_fields;
    end

    assign flight_fields[g] = fields;
  end

  // tiles
  logic output_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_tile <= '0;
      taken_count <= '0;
      tiles_done <= '0;
    end
    else begin
      if (in_valid && in_marker) begin
        open_tile <= open_tile + 5'd1;
      end
      if (pick_valid && pick_marker) begin
        taken_count <= taken_count + 5'd1;
      end
      if (drain_end) begin
        tiles_done <= tiles_done + 5'd1;
      end
    end
  end

  // output writes of the oldest tile not yet closed, in the pool or in flight. An output write
  // issues only once every earlier tile is closed, and its own tile cannot close while it is in
  // flight, so every in-flight output write belongs to that tile and needs no tile number.
  always_comb begin
    output_pending = 1'b0;
    for (int e = 0; e < 16; e++) begin
      if (pool_valid[e] && pool_instr[e][91:90] == FileOutput && pool_tile[e] == taken_count) begin
        output_pending = 1'b1;
      end
    end
    for (int g = 0; g < 64; g++) begin
      if (flight_valid[g] && !written_all[g] && flight_fields[g][43:42] == FileOutput) begin
        output_pending = 1'b1;
      end
    end
  end

  // eligibility of every task head
  logic [15:0] eligible_next;

  for (genvar s = 0; s < 16; s++) begin : g_eligibility
    logic [175:0] task_fields;

    for (genvar p = 0; p < 4; p++) begin : g_fields
      assign task_fields[44 * p +: 44] = flight_fields[4 * s + p];
    end

    task_eligibility u_eligibility (
      .head_valid(head_valid[s]),
      .head_fields(head_fields[s]),
      .head_tile(head_tile[s]),
      .head_block(head_block[s]),
      .write_done(write_done),
      .flight_valid(flight_valid[4 * s +: 4]),
      .written_all(written_all[4 * s +: 4]),
      .read_all(read_all[4 * s +: 4]),
      .flight_fields(task_fields),
      .tiles_done(tiles_done),
      .taken_count(taken_count),
      .output_pending(output_pending),
      .drain_active(drain_active),
      .drain_row(drain_row),
      .eligible(eligible_next[s])
    );
  end

  // oldest eligible head
  // The pick works on pool entries, so that the winner's instruction and in-flight place come from
  // one select of the entry and are registered on the slice port together with the pick.
  logic [15:0] blocked_task;
  logic [15:0] ready_task;
  logic [15:0] ready_entry;
  logic [15:0] marker_entry;
  logic [1:0]  free_place [16];
  logic [1:0]  entry_place [16];
  logic [15:0] win_entry;
  logic [15:0] win_task;
  logic [3:0]  win_task_code;
  logic        win_marker;

  assign blocked_task = (pick_valid ? pick_task : 16'd0) | pick_task_last;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      ready_task[s] = eligible[s] & !blocked_task[s] & (head_marker[s] | credit_ok);
      free_place[s] = '0;
      for (int p = 3; p >= 0; p--) begin
        if (!flight_valid[4 * s + p]) begin
          free_place[s] = 2'(p);
        end
      end
    end
    for (int e = 0; e < 16; e++) begin
      ready_entry[e] = 1'b0;
      entry_place[e] = '0;
      for (int s = 0; s < 16; s++) begin
        ready_entry[e] = ready_entry[e] | (ready_task[s] & head_entry[s][e]);
        entry_place[e] = entry_place[e] | (head_valid[s] & head_entry[s][e] ? free_place[s] : 2'd0);
      end
      marker_entry[e] = pool_instr[e][91:90] == FileMarker;
    end
    for (int e = 0; e < 16; e++) begin
      win_entry[e] = ready_entry[e] & !(|(ready_entry & older_than[e]));
    end
    win_task_code = '0;
    for (int s = 0; s < 16; s++) begin
      win_task[s] = ready_task[s] & (|(win_entry & head_entry[s]));
      if (win_task[s]) begin
        win_task_code = win_task_code | 4'(s);
      end
    end
    win_marker = |(win_entry & marker_entry);
  end

  // the winning head leaves for the slices at the edge that registers the pick
  always_comb begin
    issue_instr = '0;
    issue_index = '0;
    for (int e = 0; e < 16; e++) begin
      if (win_entry[e]) begin
        issue_instr = issue_instr | pool_instr[e];
        issue_index = issue_index | entry_place[e];
      end
    end
  end

  assign issue_valid = |(win_entry & ~marker_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      pick_valid <= 1'b0;
      pick_task <= '0;
      pick_task_last <= '0;
      pick_marker <= 1'b0;
    end
    else begin
      eligible <= eligible_next;
      pick_valid <= |ready_task;
      pick_task <= win_task;
      pick_task_last <= pick_valid ? pick_task : 16'd0;
      pick_marker <= win_marker;
    end
  end

  always_ff @(posedge clk) begin
    pick_entry <= win_entry;
    pick_task_code <= win_task_code;
    pick_index <= issue_index;
  end

  // task idle
  logic [15:0] arriving;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      arriving[s] = (accept & dec_instr[95:92] == 4'(s)) | (in_valid & in_task == 4'(s));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n) begin
        dec_task_idle[s] <= 1'b1;
      end
      else begin
        dec_task_idle[s] <= !arriving[s] & !head_valid[s] & !(|flight_valid[4 * s +: 4]);
      end
    end
  end

  // attribute writes wait for every earlier reader of their row
  logic [7:0]  order_row;
  logic [15:0] pool_reader;
  logic [63:0] flight_reader;
  logic        in_reader;

  assign order_row = order_pending[1] ? write_row[15:8] : write_row[7:0];

  // the instruction in the port register was accepted in the cycle of the write, so it comes first
  assign in_reader = in_valid & reads_row(in_instr, order_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_pending <= '0;
    end
    else begin
      order_pending <= write_accept;
    end
  end

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      pool_reader[e] = pool_valid[e] & reads_row(pool_instr[e], order_row) | in_reader & alloc_entry[e];
    end
    for (int g = 0; g < 64; g++) begin
      flight_reader[g] = 1'b0;
      for (int i = 0; i < 3; i++) begin
        if (flight_fields[g][11 * i + 9 +: 2] == FileAttribute && flight_fields[g][11 * i +: 8] == order_row) begin
          flight_reader[g] = 1'b1;
        end
      end
      flight_reader[g] = flight_reader[g] & flight_valid[g] & !read_all[g];
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_order
    logic [15:0] pool_wait;
    logic [63:0] flight_wait;
    logic        moving;

    assign pool_wait = order_pending[q] ? pool_reader : wait_pool[q];
    assign flight_wait = order_pending[q] ? flight_reader : wait_flight[q];
    assign moving = |(dequeue_entry & pool_wait);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_pool[q] <= '0;
        wait_flight[q] <= '0;
      end
      else begin
        wait_pool[q] <= pool_wait & ~dequeue_entry;
        for (int g = 0; g < 64; g++) begin
          wait_flight[q][g] <= alloc_place[g] ? moving : flight_wait[g] & flight_valid[g] & !read_all[g];
        end
      end
    end

    assign write_clear[q] = !order_pending[q] & !(|wait_pool[q]) & !(|wait_flight[q]);
  end

endmodule
