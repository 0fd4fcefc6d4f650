// Object accumulator

module obj_accum
  import ejs_pkg::OUTLINE_COLUMNS;
  import ejs_pkg::OUTLINE_WIDTH;
  import ejs_pkg::OUTLINE_RAMS;
  import ejs_pkg::RESERVED_LABEL;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     op_valid,
  output logic                     op_ready,
  input  logic [1:0]               op_kind,
  input  logic [7:0]               op_label,
  input  logic [7:0]               op_other,
  input  logic                     op_new,
  input  logic [10:0]              op_line,
  input  logic [10:0]              op_start,
  input  logic [10:0]              op_end,
  input  logic [11:0]              op_count1,
  input  logic [11:0]              op_count2,
  input  logic [11:0]              op_count3,
  output logic                     close_taken,
  output logic                     close_read,
  output logic                     release_valid,
  output logic [7:0]               release_label,
  output logic                     close_valid,
  input  logic                     close_ready,
  input  logic [5:0]               decide_wait,
  input  logic [8:0]               decide_budget,
  output logic [63:0]              close_stats,
  output logic [OUTLINE_WIDTH-1:0] close_outline,
  output logic [10:0]              close_y_last,
  output logic                     close_reserved,
  output logic [15:0]              close_issue_time,
  output logic                     close_no_window,
  output logic                     close_stale,
  output logic                     accum_active,
  output logic [10:0]              accum_line
);

  localparam int OC = OUTLINE_COLUMNS;
  localparam int RAM_WIDTH = 64 * OUTLINE_RAMS;
  localparam logic [1:0] OP_RUN = 2'd0;
  localparam logic [1:0] OP_MERGE = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;
  localparam logic [1:0] STEP_UPDATE = 2'd0;
  localparam logic [1:0] STEP_MERGE = 2'd1;
  localparam logic [1:0] STEP_CLOSE = 2'd2;
  localparam logic [1:0] STEP_LOAD = 2'd3;

  typedef struct packed {
    logic [11:0]              count3;
    logic [11:0]              count2;
    logic [11:0]              count1;
    logic                     oversize;
    logic [7:0]               y_first;
    logic [6:0]               x_span;
    logic [10:0]              x_min;
    logic [OUTLINE_WIDTH-1:0] outline;
  } record_t;

  // A record with its right edge and valid outline slots, which the combine step needs at once
  typedef struct packed {
    record_t       record;
    logic [11:0]   right;
    logic [OC-1:0] slots;
  } held_t;

  // A run as the accumulator uses it, with the figures that depend on the run alone
  typedef struct packed {
    logic [10:0]   start;
    logic [10:0]   stop;
    logic [6:0]    span;
    logic [11:0]   count1;
    logic [11:0]   count2;
    logic [11:0]   count3;
    logic [OC-1:0] slots;
    logic          wide;
    logic [11:0]   right_limit;
    logic          left_valid;
    logic [7:0]    left_limit;
  } run_t;

  // Saturating class count
  function automatic logic [11:0] count_add(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    count_add = sum[12] ? 12'hFFF : sum[11:0];
  endfunction

  // Outline slots covered by the valve columns low to low + width
  function automatic logic [OC-1:0] slot_mask(input logic [7:0] low, input logic [8:0] width);
    logic [7:0] base;
    logic [7:0] distance;
    base = 8'(low % 8'(OC));
    for (int s = 0; s < OC; s++) begin
      distance = (8'(s) >= base) ? (8'(s) - base) : (8'(s) + 8'(OC) - base);
      slot_mask[s] = (width >= 9'(OC - 1)) || ({1'b0, distance} <= width);
    end
  endfunction

  // Span in pixels, saturating at 127
  function automatic logic [6:0] saturate(input logic [11:0] span);
    saturate = (span[11:7] != 5'd0) ? 7'd127 : span[6:0];
  endfunction

  // Valid outline slots of a stored record
  function automatic logic [OC-1:0] record_slots(input logic [10:0] x_min, input logic [6:0] x_span);
    record_slots = slot_mask(x_min[10:3], 9'((8'(x_min[2:0]) + 8'(x_span)) >> 3));
  endfunction

  // Prepare a run at issue
  function automatic run_t make_run(input logic [10:0] start, input logic [10:0] stop, input logic [11:0] c1,
                                    input logic [11:0] c2, input logic [11:0] c3);
    run_t r;
    logic [7:0] width;
    width = stop[10:3] - start[10:3];
    r.start = start;
    r.stop = stop;
    r.span = saturate({1'b0, stop - start});
    r.count1 = c1;
    r.count2 = c2;
    r.count3 = c3;
    r.slots = slot_mask(start[10:3], {1'b0, width});
    r.wide = width > 8'(OC - 1);
    r.right_limit = {9'({1'b0, start[10:3]} + 9'(OC)), 3'd0};
    r.left_valid = stop[10:3] >= 8'(OC);
    r.left_limit = stop[10:3] - 8'(OC);
    make_run = r;
  endfunction

  // Fold a run of line y into a record. Each of the four cases of left and right edge has its own
  // span, worked out side by side. A stored record that is wider than the outline is already
  // oversize, so only the reach of each range past the other one is checked.
  function automatic held_t fold_run(input held_t base, input logic base_valid, input run_t run, input logic [7:0] y8,
                                     input logic [7:0] y8_next);
    held_t h;
    record_t b;
    logic moves_left;
    logic grows_right;
    logic [6:0] span_right;
    logic [6:0] span_left;
    b = base.record;
    moves_left = run.start < b.x_min;
    grows_right = {1'b0, run.stop} > base.right;
    span_right = saturate({1'b0, run.stop} - {1'b0, b.x_min});
    span_left = saturate(base.right - {1'b0, run.start});
    h = base;
    if (base_valid) begin
      h.record.x_min = moves_left ? run.start : b.x_min;
      h.right = grows_right ? {1'b0, run.stop} : base.right;
      case ({moves_left, grows_right})
        2'b00: h.record.x_span = b.x_span;
        2'b01: h.record.x_span = span_right;
        2'b10: h.record.x_span = span_left;
        default: h.record.x_span = run.span;
      endcase
      h.slots = base.slots | run.slots;
      h.record.count1 = count_add(b.count1, run.count1);
      h.record.count2 = count_add(b.count2, run.count2);
      h.record.count3 = count_add(b.count3, run.count3);
      h.record.oversize = b.oversize || run.wide || (b.y_first == y8_next) || (base.right >= run.right_limit)
                          || (run.left_valid && b.x_min[10:3] <= run.left_limit);
    end else begin
      h.record.x_min = run.start;
      h.right = {1'b0, run.stop};
      h.record.x_span = run.span;
      h.slots = run.slots;
      h.record.y_first = y8;
      h.record.count1 = run.count1;
      h.record.count2 = run.count2;
      h.record.count3 = run.count3;
      h.record.oversize = run.wide;
      h.record.outline = '0;
    end
    for (int s = 0; s < OC; s++) begin
      if (run.slots[s]) begin
        h.record.outline[16*s +: 16] = {(base_valid && base.slots[s]) ? b.outline[16*s+8 +: 8] : y8, y8};
      end
    end
    fold_run = h;
  endfunction

  // Fold two records of one object in the same way
  function automatic held_t merge(input held_t a, input held_t b, input logic [7:0] y8, input logic [7:0] y8_next);
    held_t h;
    logic b_left;
    logic b_right;
    logic [11:0] limit_a;
    logic [11:0] limit_b;
    logic [7:0] first_a;
    logic [7:0] first_b;
    logic [7:0] last_a;
    logic [7:0] last_b;
    b_left = b.record.x_min < a.record.x_min;
    b_right = b.right > a.right;
    limit_a = {9'({1'b0, a.record.x_min[10:3]} + 9'(OC)), 3'd0};
    limit_b = {9'({1'b0, b.record.x_min[10:3]} + 9'(OC)), 3'd0};
    h = a;
    h.record.x_min = b_left ? b.record.x_min : a.record.x_min;
    h.right = b_right ? b.right : a.right;
    case ({b_left, b_right})
      2'b00: h.record.x_span = a.record.x_span;
      2'b01: h.record.x_span = saturate(b.right - {1'b0, a.record.x_min});
      2'b10: h.record.x_span = saturate(a.right - {1'b0, b.record.x_min});
      default: h.record.x_span = b.record.x_span;
    endcase
    h.slots = a.slots | b.slots;
    h.record.y_first = (8'(y8 - b.record.y_first) > 8'(y8 - a.record.y_first)) ? b.record.y_first : a.record.y_first;
    h.record.count1 = count_add(a.record.count1, b.record.count1);
    h.record.count2 = count_add(a.record.count2, b.record.count2);
    h.record.count3 = count_add(a.record.count3, b.record.count3);
    h.record.oversize = a.record.oversize || b.record.oversize || (a.record.y_first == y8_next)
                        || (b.record.y_first == y8_next) || (a.right >= limit_b) || (b.right >= limit_a);
    for (int s = 0; s < OC; s++) begin
      first_a = a.record.outline[16*s+8 +: 8];
      last_a = a.record.outline[16*s +: 8];
      first_b = b.record.outline[16*s+8 +: 8];
      last_b = b.record.outline[16*s +: 8];
      if (a.slots[s] && b.slots[s]) begin
        h.record.outline[16*s+8 +: 8] = (8'(y8 - first_b) > 8'(y8 - first_a)) ? first_b : first_a;
        h.record.outline[16*s +: 8] = (8'(y8 - last_b) < 8'(y8 - last_a)) ? last_b : last_a;
      end else if (b.slots[s]) begin
        h.record.outline[16*s +: 16] = b.record.outline[16*s +: 16];
      end
    end
    merge = h;
  endfunction

  // Choose between two results. The select comes in eight equal copies, one per field group, because
  // a single register steering all 350 bits costs most of a nanosecond in buffering.
  function automatic held_t pick(input logic [7:0] select, input held_t when_set, input held_t otherwise);
    held_t h;
    h.record.x_min = select[0] ? when_set.record.x_min : otherwise.record.x_min;
    h.record.x_span = select[0] ? when_set.record.x_span : otherwise.record.x_span;
    h.right = select[0] ? when_set.right : otherwise.right;
    h.record.y_first = select[1] ? when_set.record.y_first : otherwise.record.y_first;
    h.record.oversize = select[1] ? when_set.record.oversize : otherwise.record.oversize;
    h.slots = select[1] ? when_set.slots : otherwise.slots;
    h.record.count1 = select[2] ? when_set.record.count1 : otherwise.record.count1;
    h.record.count2 = select[2] ? when_set.record.count2 : otherwise.record.count2;
    h.record.count3 = select[2] ? when_set.record.count3 : otherwise.record.count3;
    for (int s = 0; s < OC; s++) begin
      h.record.outline[16*s +: 16] = select[3 + s % 5] ? when_set.record.outline[16*s +: 16]
                                                       : otherwise.record.outline[16*s +: 16];
    end
    pick = h;
  endfunction

  // Operation queue, a ring of two entries so that a pop moves only the read pointer
  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  label;
    logic [7:0]  other;
    logic        fresh;
    logic [10:0] line;
    logic [10:0] start;
    logic [10:0] stop;
    logic [11:0] count1;
    logic [11:0] count2;
    logic [11:0] count3;
  } op_t;
  op_t [1:0]   queue_entry;
  op_t         head;
  logic [1:0]  queue_count;
  logic        queue_read;
  logic        queue_write;
  logic        queue_pop;
  logic        queue_push;

  // Step issue
  logic        issue;
  logic [1:0]  issue_step;
  logic        issue_read;
  logic [7:0]  issue_read_label;
  logic        issue_base_cur;
  logic        issue_other_cur;
  logic        issue_evict;
  logic        issue_result_cur;
  logic        issue_pop;
  logic        head_is_cur;
  logic        other_is_cur;
  logic        read_blocked;
  logic        close_waits;
  logic        close_held;
  logic        close_light;
  logic        close_light_next;
  logic        close_no_window_next;
  logic        close_carry;
  logic [4:0]  close_columns;
  logic        close_over_budget;
  logic        budget_spent;
  logic        closes_pass;
  logic        close_fast;
  logic        read_last;
  logic        cur_known;
  logic        cur_dirty_next;
  logic [7:0]  cur_label_next;

  // Steps in flight: stage 1 waits for the RAM and prepares the run, stage 2 derives the RAM record,
  // stage 3 combines
  typedef struct packed {
    logic        valid;
    logic [1:0]  step;
    logic [7:0]  label;
    logic        base_valid;
    logic        base_cur;
    logic        other_cur;
    logic        evict;
    logic [7:0]  evict_label;
    logic        no_window;
    logic        stale;
    logic [10:0] line;
    logic [7:0]  line_next;
    run_t        run;
  } stage_t;
  stage_t      stage1;
  stage_t      stage2;
  stage_t      stage3;
  stage_t      issue_stage;
  logic [7:0]  base_select;

  // Record registers
  held_t       cur;
  logic [7:0]  cur_label;
  record_t     ram_record;
  held_t       ram_held;
  logic [11:0] ram_right;
  logic [OC-1:0] ram_slots;
  logic [11:0] stage3_unused;
  held_t       merged;
  held_t       folded_cur;
  held_t       folded_ram;
  held_t       result;
  record_t     close_record;

  // Record RAM port
  logic        ram_en;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] stats_wdata;
  logic [63:0] stats_rdata;
  logic [RAM_WIDTH-1:0] outline_wdata;
  logic [RAM_WIDTH-1:0] outline_rdata;
  logic        stats_spare_unused;

  sram_256x64 u_stats_ram (
    .clk   (clk),
    .test_enable(test_enable),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (stats_wdata),
    .rdata (stats_rdata)
  );

  for (genvar i = 0; i < OUTLINE_RAMS; i++) begin : g_outline
    sram_256x64 u_outline_ram (
      .clk   (clk),
      .test_enable(test_enable),
      .en    (ram_en),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (outline_wdata[64*i +: 64]),
      .rdata (outline_rdata[64*i +: 64])
    );
  end

  // Accept operations into the ring
  assign op_ready = queue_count != 2'd2;
  assign queue_push = op_valid && op_ready;
  assign head = queue_entry[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  // Write each queue entry on a clock of its own
  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    logic entry_clk;

    // Open the gates of reset banks in reset
    // A two-state simulation that starts with the reset already low sees no falling
    // edge, so a gated bank takes its reset value only from a clock edge in reset.
    clk_gate u_gate_queue (
      .clk(clk),
      .enable(~rst_n | (queue_push && queue_write == 1'(slot))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_entry[slot] <= '0;
      end else begin
        queue_entry[slot] <= '{kind: op_kind, label: op_label, other: op_other, fresh: op_new, line: op_line,
                               start: op_start, stop: op_end, count1: op_count1, count2: op_count2,
                               count3: op_count3};
      end
    end
  end

  // Split the head operation into steps of at most one RAM read each. A step reads at issue and
  // combines three cycles later, taking the record of the step just before from cur. cur is written
  // back only when a step moves it to another label, in the combine cycle of that step, so no read
  // issues in that cycle and none reads the evicted label before it. A read after a step that
  // combines waits one cycle, so that the wrapper holds the word through the combine. A close takes
  // its word a cycle earlier, so a read may follow it at once.
  assign head_is_cur = cur_known && (head.label == cur_label_next);
  assign other_is_cur = cur_known && (head.other == cur_label_next);

  always_comb begin
    issue_step = STEP_UPDATE;
    issue_read = 1'b0;
    issue_read_label = head.label;
    issue_base_cur = 1'b0;
    issue_other_cur = 1'b0;
    issue_evict = 1'b0;
    issue_result_cur = 1'b1;
    issue_pop = 1'b0;
    case (head.kind)
      OP_MERGE: begin
        if (head_is_cur) begin
          issue_step = STEP_MERGE;
          issue_base_cur = 1'b1;
          issue_read = 1'b1;
          issue_read_label = head.other;
          issue_pop = 1'b1;
        end else if (other_is_cur) begin
          issue_step = STEP_MERGE;
          issue_other_cur = 1'b1;
          issue_read = 1'b1;
          issue_pop = 1'b1;
        end else begin
          issue_step = STEP_LOAD;
          issue_read = 1'b1;
          issue_evict = cur_dirty_next;
        end
      end
      OP_CLOSE: begin
        issue_step = STEP_CLOSE;
        issue_other_cur = head_is_cur;
        issue_read = !head_is_cur;
        issue_result_cur = 1'b0;
        issue_pop = 1'b1;
      end
      default: begin
        issue_step = STEP_UPDATE;
        issue_base_cur = !head.fresh && head_is_cur;
        issue_read = !head.fresh && !head_is_cur;
        issue_evict = cur_dirty_next && !head_is_cur;
        issue_pop = 1'b1;
      end
    endcase
  end

  assign read_blocked = read_last || (stage3.valid && stage3.evict)
                        || (stage2.valid && stage2.evict && issue_read_label == stage2.evict_label)
                        || (stage1.valid && stage1.evict && issue_read_label == stage1.evict_label);
  assign close_waits = (head.kind == OP_CLOSE) && head_is_cur && stage1.valid && (stage1.step != STEP_CLOSE);

  // Hold a close until the close register is free when its record arrives and obj_decide can commit
  // it the cycle after. The record reaches obj_decide three cycles after the read, so a close may go
  // out behind one other close only when that one sends at most one window and is taken on arrival.
  // The close register is never overwritten because obj_decide reports a wait of two or less, in a
  // cycle without a take, only when it will be ready within the next two cycles.
  //
  // Closes that send no window stream at one a cycle. obj_decide stays ready while it holds nothing
  // or an object without windows, so a close may follow others at once while obj_decide is ready and
  // every close ahead is known to send none. A close read while the budget is spent, or one that the
  // labeler marked because the budget was spent at its issue, sends none, which is known before its
  // record arrives, so it need not wait for the window output either.
  assign budget_spent = decide_budget == 9'd0;
  assign closes_pass = close_ready && (!(stage1.valid && stage1.step == STEP_CLOSE) || stage1.no_window)
                       && (!(stage2.valid && stage2.step == STEP_CLOSE) || close_no_window_next)
                       && (!close_valid || close_no_window);
  assign close_fast = closes_pass && (budget_spent || decide_wait <= 6'd4);

  always_comb begin
    if (stage1.valid && stage1.step == STEP_CLOSE) begin
      close_held = 1'b1;
    end else if (stage2.valid && stage2.step == STEP_CLOSE) begin
      close_held = close_valid || !close_light_next || (decide_wait > 6'd2);
    end else if (close_valid) begin
      close_held = !(close_ready && close_light && decide_wait <= 6'd1);
    end else begin
      close_held = decide_wait > 6'd4;
    end
    close_held = close_held && !close_fast && (head.kind == OP_CLOSE);
  end

  assign issue = (queue_count != 2'd0) && !(issue_read && read_blocked) && !close_waits && !close_held;
  assign queue_pop = issue && issue_pop;

  // Fill the stage word of the issued step
  always_comb begin
    issue_stage.valid = 1'b1;
    issue_stage.step = issue_step;
    issue_stage.label = head.label;
    issue_stage.base_valid = !(head.kind == OP_RUN && head.fresh);
    issue_stage.base_cur = issue_base_cur;
    issue_stage.other_cur = issue_other_cur;
    issue_stage.evict = issue_evict;
    issue_stage.evict_label = cur_label_next;
    issue_stage.no_window = budget_spent || ((head.kind == OP_CLOSE) && head.fresh);
    issue_stage.stale = (head.kind == OP_CLOSE) && head.count3[0];
    issue_stage.line = head.line;
    issue_stage.line_next = head.line[7:0] + 8'd1;
    issue_stage.run = '0;
    issue_stage.run.start = head.start;
    issue_stage.run.stop = head.stop;
    issue_stage.run.count1 = head.count1;
    issue_stage.run.count2 = head.count2;
    issue_stage.run.count3 = head.count3;
  end

  // Drive the record RAMs: reads at issue, write-back of cur when a step evicts it
  assign stats_wdata = {1'b0, cur.record.count3, cur.record.count2, cur.record.count1, cur.record.oversize,
                        cur.record.y_first, cur.record.x_span, cur.record.x_min};
  assign outline_wdata = RAM_WIDTH'(cur.record.outline);
  always_comb begin
    ram_en = 1'b0;
    ram_we = 1'b0;
    ram_addr = issue_read_label;
    if (stage3.valid && stage3.evict) begin
      ram_en = 1'b1;
      ram_we = 1'b1;
      ram_addr = cur_label;
    end else if (issue && issue_read) begin
      ram_en = 1'b1;
    end
  end

  // Unpack the RAM word
  always_comb begin
    ram_record.x_min = stats_rdata[10:0];
    ram_record.x_span = stats_rdata[17:11];
    ram_record.y_first = stats_rdata[25:18];
    ram_record.oversize = stats_rdata[26];
    ram_record.count1 = stats_rdata[38:27];
    ram_record.count2 = stats_rdata[50:39];
    ram_record.count3 = stats_rdata[62:51];
    ram_record.outline = outline_rdata[OUTLINE_WIDTH-1:0];
  end
  assign stats_spare_unused = stats_rdata[63];
  assign stage3_unused = {stage3.base_cur, stage3.other_cur, stage3.evict_label, stage3.no_window, stage3.stale};

  // Step registers
  logic next_clk;

  clk_gate u_gate_next_label (
    .clk(clk),
    .enable(~rst_n | (issue && issue_result_cur)),
    .test_enable(test_enable),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_known <= 1'b0;
      cur_label_next <= 8'd0;
    end else begin
      cur_known <= 1'b1;
      cur_label_next <= head.label;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
      close_read <= 1'b0;
      cur_dirty_next <= 1'b0;
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      base_select <= 8'd0;
      ram_right <= 12'd0;
      ram_slots <= '0;
    end else begin
      read_last <= issue && issue_read && issue_step != STEP_CLOSE;

      // Report the read of each close that may send windows, so that the labeler can issue another
      close_read <= issue && issue_step == STEP_CLOSE && !head.fresh;

      stage1 <= issue ? issue_stage : '0;
      stage2 <= stage1;
      stage2.run <= make_run(stage1.run.start, stage1.run.stop, stage1.run.count1, stage1.run.count2,
                             stage1.run.count3);
      stage3 <= stage2;
      base_select <= {8{stage2.base_cur}};
      ram_right <= {1'b0, ram_record.x_min} + {5'd0, ram_record.x_span};
      ram_slots <= record_slots(ram_record.x_min, ram_record.x_span);
      if (issue && issue_result_cur) begin
        cur_dirty_next <= issue_step != STEP_LOAD;
      end else if (issue && head_is_cur) begin
        cur_dirty_next <= 1'b0;
      end
    end
  end

  // Read a closing record straight from the RAM word, or from cur when the step that wrote it has
  // finished, which the issue rule for closes makes sure of
  assign close_record = stage2.other_cur ? cur.record : ram_record;

  // Mark a record that sends at most one window
  assign close_light_next = (stage2.label == RESERVED_LABEL) || close_record.oversize
                            || ((close_record.x_span[6:3] == 4'd0)
                                && ({1'b0, close_record.x_min[2:0]} + {1'b0, close_record.x_span[2:0]} < 4'd8));

  // Mark a record that will send no window: reserved, oversize, or more windows than the budget has left.
  // Both sums of the window count are compared at once and the carry picks one, to keep the adder off
  // the issue path.
  assign close_carry = ({1'b0, close_record.x_min[2:0]} + {1'b0, close_record.x_span[2:0]}) > 4'd7;
  assign close_columns = {1'b0, close_record.x_span[6:3]};
  assign close_over_budget = (decide_budget[8:5] == 4'd0)
                             && (close_carry ? (close_columns + 5'd1 >= decide_budget[4:0])
                                             : (close_columns >= decide_budget[4:0]));
  assign close_no_window_next = stage2.no_window || (stage2.label == RESERVED_LABEL) || close_record.oversize
                                || close_over_budget;

  // Combine the records. A merge always joins cur with the RAM word, and gives the same record either
  // way round, so it needs no select. A run is folded into both and the select comes last, to keep
  // it off the adders.
  always_comb begin
    ram_held.record = ram_record;
    ram_held.right = ram_right;
    ram_held.slots = ram_slots;
    merged = merge(cur, ram_held, stage3.line[7:0], stage3.line_next);
    folded_cur = fold_run(cur, 1'b1, stage3.run, stage3.line[7:0], stage3.line_next);
    folded_ram = fold_run(ram_held, stage3.base_valid, stage3.run, stage3.line[7:0], stage3.line_next);
    case (stage3.step)
      STEP_MERGE: result = merged;
      STEP_LOAD: result = ram_held;
      default: result = pick(base_select, folded_cur, folded_ram);
    endcase
  end

  // Record and close registers
  logic record_load;
  logic close_load;
  logic record_clk;
  logic record_label_clk;
  logic close_clk;
  logic release_clk;

  assign record_load = stage3.valid && stage3.step != STEP_CLOSE;
  assign close_load = stage2.valid && stage2.step == STEP_CLOSE;

  clk_gate u_gate_record (
    .clk(clk),
    .enable(~rst_n | record_load),
    .test_enable(test_enable),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur <= '0;
    end else begin
      cur <= result;
    end
  end

  // Clock the labels apart from their records
  // The labels sit by the stats RAM and the labeler, below the top of the notch,
  // and most of the record sits above it, so one gate for both would drive
  // registers on both sides of the notch.
  clk_gate u_gate_record_label (
    .clk(clk),
    .enable(~rst_n | record_load),
    .test_enable(test_enable),
    .gated_clk(record_label_clk)
  );

  always_ff @(posedge record_label_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_label <= 8'd0;
    end else begin
      cur_label <= stage3.label;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      release_valid <= close_load;
      if (close_load) begin
        close_valid <= 1'b1;
      end else if (close_valid && close_ready) begin
        close_valid <= 1'b0;
      end
    end
  end

  clk_gate u_gate_close (
    .clk(clk),
    .enable(~rst_n | close_load),
    .test_enable(test_enable),
    .gated_clk(close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_stats <= 64'd0;
      close_outline <= '0;
      close_y_last <= 11'd0;
      close_reserved <= 1'b0;
      close_issue_time <= 16'd0;
      close_light <= 1'b0;
      close_no_window <= 1'b0;
    end else begin
      close_stats <= {1'b0, close_record.count3, close_record.count2, close_record.count1, close_record.oversize,
                      close_record.y_first, close_record.x_span, close_record.x_min};
      close_outline <= close_record.outline;
      close_y_last <= stage2.line;
      close_reserved <= stage2.label == RESERVED_LABEL;
      close_issue_time <= {stage2.run.count2[3:0], stage2.run.count1};  // issue time in the count fields
      close_light <= close_light_next;
      close_no_window <= close_no_window_next;
    end
  end

  // Pass the labeler's stale mark with the close record
  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_stale <= 1'b0;
    end else begin
      close_stale <= stage2.stale;
    end
  end

  clk_gate u_gate_release (
    .clk(clk),
    .enable(~rst_n | close_load),
    .test_enable(test_enable),
    .gated_clk(release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_label <= 8'd0;
    end else begin
      release_label <= stage2.label;
    end
  end

  // Report run work only: closes wait on the decision side and count apart
  assign close_taken = close_valid && close_ready;
  assign accum_active = ((queue_count != 2'd0) && (head.kind != OP_CLOSE))
                        || ((queue_count == 2'd2) && (queue_entry[!queue_read].kind != OP_CLOSE))
                        || (stage1.valid && stage1.step != STEP_CLOSE) || (stage2.valid && stage2.step != STEP_CLOSE)
                        || (stage3.valid && stage3.step != STEP_CLOSE);

  // Give the line of the oldest run work, so that the labeler can tell its line's work from the next one's
  always_comb begin
    if (stage3.valid && stage3.step != STEP_CLOSE) begin
      accum_line = stage3.line;
    end else if (stage2.valid && stage2.step != STEP_CLOSE) begin
      accum_line = stage2.line;
    end else if (stage1.valid && stage1.step != STEP_CLOSE) begin
      accum_line = stage1.line;
    end else if ((queue_count != 2'd0) && (head.kind != OP_CLOSE)) begin
      accum_line = head.line;
    end else begin
      accum_line = queue_entry[!queue_read].line;
    end
  end

endmodule
