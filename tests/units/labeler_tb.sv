// Labeler and accumulator unit testbench

`timescale 1ns/1ps

module labeler_tb;
  import ejs_pkg::OUTLINE_COLUMNS;
  import ejs_pkg::OUTLINE_WIDTH;

  localparam int OC = OUTLINE_COLUMNS;
  localparam int WIDTH = 2048;
  localparam int BUSY_LIMIT = 520;
  localparam int FILL_CYCLES = 7;

  // Clock, reset and time base
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] cycle_now = 16'd0;
  longint cycle_count = 0;
  always #3.499 clk = ~clk;
  always @(posedge clk) begin
    cycle_now <= cycle_now + 16'd1;
    cycle_count <= cycle_count + 1;
  end

  // Token side
  logic        tok_valid = 1'b0;
  logic        tok_ready;
  logic        tok_kind = 1'b0;
  logic [10:0] tok_line = '0;
  logic        tok_stale = 1'b0;
  logic [10:0] tok_start = '0;
  logic [10:0] tok_end = '0;
  logic [11:0] tok_count1 = '0;
  logic [11:0] tok_count2 = '0;
  logic [11:0] tok_count3 = '0;
  logic        line_tick = 1'b0;
  logic [10:0] line_now = '0;
  logic        extract_active = 1'b0;
  logic        decide_idle;
  logic        line_beats = 1'b0;
  logic        link_wait = 1'b0;
  logic        token_follows = 1'b0;
  logic        label_pool_ready;

  // Pair interface
  logic        op_valid;
  logic        op_ready;
  logic [1:0]  op_kind;
  logic [7:0]  op_label;
  logic [7:0]  op_other;
  logic        op_new;
  logic [10:0] op_line;
  logic [10:0] op_start;
  logic [10:0] op_end;
  logic [11:0] op_count1;
  logic [11:0] op_count2;
  logic [11:0] op_count3;
  logic        accum_active;
  logic [10:0] accum_line;
  logic        close_taken;
  logic        close_read;
  logic        release_valid;
  logic [7:0]  release_label;
  logic        backlog_high = 1'b0;
  logic        backlog_near = 1'b0;

  // Close side and figures
  logic        close_valid;
  logic        close_ready = 1'b1;
  logic [63:0] close_stats;
  logic [OUTLINE_WIDTH-1:0] close_outline;
  logic [10:0] close_y_last;
  logic        close_reserved;
  logic [15:0] close_issue_time;
  logic        close_no_window;
  logic        close_stale;
  logic [8:0]  decide_budget = 9'd256;
  logic        ev_label_exhausted;
  logic        perf_line_valid;
  logic [11:0] perf_line_busy;
  logic [11:0] perf_line_elapsed;
  logic        perf_close_wait_valid;
  logic [11:0] perf_close_wait;

  // Decision side: busy for decide_hold cycles after it takes a close with windows, and never ready
  // in the cycle after such a take. Its ready is drawn two cycles ahead, so that the wait it reports
  // can promise a ready within the next two cycles, as obj_decide's does. A close without windows
  // leaves it ready.
  int   decide_hold = 0;
  int   decide_left = 0;
  logic close_allowed;
  logic [5:0] decide_wait;
  logic ready_next1 = 1'b1;
  logic ready_next2 = 1'b1;

  always @(posedge clk) begin
    if (close_valid && close_ready) decide_left <= close_no_window ? 0 : decide_hold;
    else if (decide_left > 0) decide_left <= decide_left - 1;
  end
  assign close_allowed = decide_wait <= 6'd7;
  assign decide_wait = (!ready_next1 && !ready_next2) ? 6'd63 : (decide_left > 63) ? 6'd63 : 6'(decide_left);
  assign decide_idle = !close_valid && close_allowed;

  run_labeler u_run_labeler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .tok_valid            (tok_valid),
    .tok_ready            (tok_ready),
    .tok_kind             (tok_kind),
    .tok_line             (tok_line),
    .tok_stale            (tok_stale),
    .tok_start            (tok_start),
    .tok_end              (tok_end),
    .tok_count1           (tok_count1),
    .tok_count2           (tok_count2),
    .tok_count3           (tok_count3),
    .line_tick            (line_tick),
    .line_now             (line_now),
    .cycle_now            (cycle_now),
    .decide_idle          (decide_idle),
    .close_allowed        (close_allowed),
    .extract_active       (extract_active),
    .extract_waiting      (!line_beats || link_wait),
    .extract_held         (tok_valid && !tok_ready && token_follows),
    .backlog_high         (backlog_high),
    .backlog_near         (backlog_near),
    .budget_spent         (decide_budget == 9'd0),
    .label_pool_ready     (label_pool_ready),
    .op_valid             (op_valid),
    .op_ready             (op_ready),
    .op_kind              (op_kind),
    .op_label             (op_label),
    .op_other             (op_other),
    .op_new               (op_new),
    .op_line              (op_line),
    .op_start             (op_start),
    .op_end               (op_end),
    .op_count1            (op_count1),
    .op_count2            (op_count2),
    .op_count3            (op_count3),
    .accum_active         (accum_active),
    .accum_line           (accum_line),
    .close_taken          (close_taken),
    .close_read           (close_read),
    .release_valid        (release_valid),
    .release_label        (release_label),
    .ev_label_exhausted   (ev_label_exhausted),
    .perf_line_valid      (perf_line_valid),
    .perf_line_busy       (perf_line_busy),
    .perf_line_elapsed    (perf_line_elapsed),
    .perf_close_wait_valid(perf_close_wait_valid),
    .perf_close_wait      (perf_close_wait)
  );

  obj_accum u_obj_accum (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_kind         (op_kind),
    .op_label        (op_label),
    .op_other        (op_other),
    .op_new          (op_new),
    .op_line         (op_line),
    .op_start        (op_start),
    .op_end          (op_end),
    .op_count1       (op_count1),
    .op_count2       (op_count2),
    .op_count3       (op_count3),
    .close_taken     (close_taken),
    .close_read      (close_read),
    .release_valid   (release_valid),
    .release_label   (release_label),
    .close_valid     (close_valid),
    .close_ready     (close_ready),
    .decide_wait     (decide_wait),
    .decide_budget   (decide_budget),
    .close_stats     (close_stats),
    .close_outline   (close_outline),
    .close_y_last    (close_y_last),
    .close_reserved  (close_reserved),
    .close_issue_time(close_issue_time),
    .close_no_window (close_no_window),
    .close_stale     (close_stale),
    .accum_active    (accum_active),
    .accum_line      (accum_line)
  );

  // Test image: rows of class codes, each with its line number counted from reset, and the strobes
  // that pass after that number before its first token
  typedef byte unsigned row_t [WIDTH];
  row_t rows [$];
  int   row_line [$];
  int   row_late [$];

  // Expected close records
  typedef struct {
    int           y_last;
    logic [63:0]  stats;
    logic [OUTLINE_WIDTH-1:0] outline;
    logic [OC-1:0] slot_valid;
    bit           loose;
    bit           stale;
  } expect_t;
  expect_t expected [$];

  // Tokens
  typedef struct {
    bit kind;
    int line;
    int start;
    int stop;
    int c1;
    int c2;
    int c3;
    bit first;
    int row;
    int late;
  } token_t;
  token_t tokens [$];

  // Run settings and results
  int  errors = 0;
  int  idle_percent = 0;
  int  ready_percent = 100;
  int  line_pause = 30;
  int  reserved_seen = 0;
  int  exhaust_count = 0;
  int  closes_seen = 0;
  int  closes_total = 0;
  int  close_waits = 0;
  int  direct_closes = 0;
  int  busy_last = 0;
  int  busy_history [$];
  int  measured_history [$];
  longint line_first_cycle = 0;
  int  line_wait_cycles = 0;
  int  line_close_cycles = 0;
  int  close_cycle_history [$];
  longint own_first [2048];
  longint own_last [2048];
  int  own_wait [2048];
  int  own_close [2048];
  bit  own_open [2048];
  bit  own_ended [2048];
  int  own_history [$];
  bit  line_end_sent = 1'b0;
  bit  checking = 1'b1;
  int  next_line_number = 0;
  int  line_period = 0;
  bit  step_lines = 1'b0;
  int  line_count = 0;
  int  elapsed_history [$];
  longint next_tick_cycle = 0;
  longint tick_cycle = 0;
  localparam int LINK_CYCLES = 739;

  // Row whose runs shed labels, -1 for none, the first start that does not shed, the objects that
  // touch a shedding run, and the shedding runs
  int  shed_row = -1;
  int  shed_cut = 0;
  int  shed_objects = 0;
  int  shed_runs = 0;

  // Add one row of pixels on the next line number, its first token late by the given strobes
  task automatic add_row(input row_t r, input int gap = 0, input int late = 0);
    next_line_number = next_line_number + gap;
    rows.push_back(r);
    row_line.push_back(next_line_number);
    row_late.push_back(late);
    next_line_number = next_line_number + 1 + late;
  endtask

  // Tell whether row b continues row a: consecutive numbers, with b reaching the labeler fewer than
  // 1,024 strobes after a took its number
  function automatic bit rows_join(input int a, input int b);
    return row_line[b] == row_line[a] + 1 && row_line[b] + row_late[b] - row_line[a] < 1024;
  endfunction

  // Clear a row
  function automatic void clear_row(ref row_t r);
    for (int x = 0; x < WIDTH; x++) r[x] = 8'd0;
  endfunction

  // Set pixels start..stop with random classes
  function automatic void paint(ref row_t r, input int start, input int stop);
    for (int x = start; x <= stop; x++) r[x] = 8'($urandom_range(3, 1));
  endfunction

  // Cut a row to the first 256 runs, as the extractor drops the rest
  function automatic void limit_runs(ref row_t r);
    int runs = 0;
    for (int x = 0; x < WIDTH; x++) begin
      if (r[x] != 0 && (x == 0 || r[x-1] == 0)) runs++;
      if (runs > 256) r[x] = 8'd0;
    end
  endfunction

  // Turn the rows into tokens
  task automatic make_tokens();
    for (int y = 0; y < rows.size(); y++) begin
      token_t t;
      int x;
      bit first = 1'b1;
      limit_runs(rows[y]);
      x = 0;
      while (x < WIDTH) begin
        if (rows[y][x] != 0) begin
          t.kind = 1'b0;
          t.line = row_line[y];
          t.start = x;
          t.c1 = 0;
          t.c2 = 0;
          t.c3 = 0;
          while (x < WIDTH && rows[y][x] != 0) begin
            if (rows[y][x] == 1) t.c1++;
            if (rows[y][x] == 2) t.c2++;
            if (rows[y][x] == 3) t.c3++;
            x++;
          end
          t.stop = x - 1;
          t.first = first;
          t.row = y;
          t.late = row_late[y];
          first = 1'b0;
          tokens.push_back(t);
        end else begin
          x++;
        end
      end
      t.kind = 1'b1;
      t.line = row_line[y];
      t.start = 0;
      t.stop = 0;
      t.c1 = 0;
      t.c2 = 0;
      t.c3 = 0;
      t.first = first;
      t.row = y;
      t.late = row_late[y];
      tokens.push_back(t);
    end
  endtask

  // Reference: 8-connected flood fill over the rows, a row joining the next only on consecutive line numbers
  task automatic make_expected();
    int comp [][];
    int queue_y [$];
    int queue_x [$];
    int first_row [256];
    int last_row [256];
    comp = new[rows.size()];
    for (int y = 0; y < rows.size(); y++) begin
      comp[y] = new[WIDTH];
      for (int x = 0; x < WIDTH; x++) comp[y][x] = -1;
    end
    for (int y0 = 0; y0 < rows.size(); y0++) begin
      for (int x0 = 0; x0 < WIDTH; x0++) begin
        if (rows[y0][x0] != 0 && comp[y0][x0] < 0) begin
          int x_min = x0;
          int x_max = x0;
          int y_min = y0;
          int y_max = y0;
          int c [4] = '{0, 0, 0, 0};
          expect_t e;
          int height;
          bit oversize;
          bit shed_touched = 1'b0;
          for (int v = 0; v < 256; v++) begin
            first_row[v] = -1;
            last_row[v] = -1;
          end
          comp[y0][x0] = 1;
          queue_y.push_back(y0);
          queue_x.push_back(x0);
          while (queue_y.size() > 0) begin
            int y = queue_y.pop_front();
            int x = queue_x.pop_front();
            int v = x / 8;
            if (y == shed_row) begin
              automatic int start = x;
              while (start > 0 && rows[y][start - 1] != 0) start--;
              if (start < shed_cut) shed_touched = 1'b1;
            end
            c[rows[y][x]]++;
            if (x < x_min) x_min = x;
            if (x > x_max) x_max = x;
            if (y < y_min) y_min = y;
            if (y > y_max) y_max = y;
            if (first_row[v] < 0 || y < first_row[v]) first_row[v] = y;
            if (y > last_row[v]) last_row[v] = y;
            for (int dy = -1; dy <= 1; dy++) begin
              for (int dx = -1; dx <= 1; dx++) begin
                int ny = y + dy;
                int nx = x + dx;
                if (ny < 0 || ny >= rows.size() || nx < 0 || nx >= WIDTH) continue;
                if (dy == 1 && !rows_join(y, ny)) continue;
                if (dy == -1 && !rows_join(ny, y)) continue;
                if (rows[ny][nx] != 0 && comp[ny][nx] < 0) begin
                  comp[ny][nx] = 1;
                  queue_y.push_back(ny);
                  queue_x.push_back(nx);
                end
              end
            end
          end
          height = y_max - y_min + 1;
          oversize = ((x_max / 8) - (x_min / 8) > OC - 1) || (height >= 256);
          e.y_last = row_line[y_max];
          e.stats = {1'b0, 12'(c[3] > 4095 ? 4095 : c[3]), 12'(c[2] > 4095 ? 4095 : c[2]),
                     12'(c[1] > 4095 ? 4095 : c[1]), oversize, 8'(row_line[y_min]),
                     7'(x_max - x_min > 127 ? 127 : x_max - x_min), 11'(x_min)};
          e.outline = '0;
          e.slot_valid = '0;
          e.loose = height >= 256;
          e.stale = (y_max + 1 < rows.size())
                    && (row_line[y_max + 1] + row_late[y_max + 1] - row_line[y_max] >= 1024);
          if (!oversize) begin
            for (int v = x_min / 8; v <= x_max / 8; v++) begin
              e.outline[16 * (v % OC) +: 16] = {8'(row_line[first_row[v]]), 8'(row_line[last_row[v]])};
              e.slot_valid[v % OC] = 1'b1;
            end
          end
          if (shed_touched) shed_objects++;
          else expected.push_back(e);
        end
      end
    end

    // Count the runs of the shedding row left of the cut, each of which takes label 255 at its first step
    if (shed_row >= 0) begin
      for (int x = 0; x < shed_cut && x < WIDTH; x++)
        if (rows[shed_row][x] != 0 && (x == 0 || rows[shed_row][x-1] == 0)) shed_runs++;
    end
  endtask

  // Match a close record against the expected ones
  function automatic bit record_matches(input expect_t e);
    logic [63:0] mask;
    mask = e.loose ? 64'h7FFF_FFFF_FC03_FFFF : 64'hFFFF_FFFF_FFFF_FFFF;
    if (close_y_last != 11'(e.y_last)) return 1'b0;
    if (close_stale != e.stale) return 1'b0;
    if ((close_stats & mask) != (e.stats & mask)) return 1'b0;
    for (int s = 0; s < OC; s++) begin
      if (e.slot_valid[s] && close_outline[16*s +: 16] != e.outline[16*s +: 16]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Check each close as it is taken
  always @(posedge clk) begin
    if (rst_n && checking && close_valid && close_ready) begin
      closes_seen++;
      closes_total++;
      if (close_reserved) begin
        reserved_seen++;
      end else begin
        automatic int hit = -1;
        for (int i = 0; i < expected.size(); i++) begin
          if (record_matches(expected[i])) begin
            hit = i;
            break;
          end
        end
        if (hit < 0) begin
          errors++;
          $display("ERROR unexpected close: y_last %0d x_min %0d span %0d y_first %0d oversize %0d counts %0d %0d %0d stale %0d",
                   close_y_last, close_stats[10:0], close_stats[17:11], close_stats[25:18], close_stats[26],
                   close_stats[38:27], close_stats[50:39], close_stats[62:51], close_stale);
          for (int i = 0; i < expected.size(); i++) begin
            if (expected[i].stats[10:0] == close_stats[10:0] && expected[i].y_last == int'(close_y_last)) begin
              $display("      nearest expected: span %0d y_first %0d oversize %0d counts %0d %0d %0d",
                       expected[i].stats[17:11], expected[i].stats[25:18], expected[i].stats[26],
                       expected[i].stats[38:27], expected[i].stats[50:39], expected[i].stats[62:51]);
              for (int s = 0; s < OC; s++) begin
                if (expected[i].slot_valid[s])
                  $display("      slot %0d expected %04h got %04h", s, expected[i].outline[16*s +: 16],
                           close_outline[16*s +: 16]);
              end
            end
          end
        end else begin
          expected.delete(hit);
        end
      end
    end
  end

  // Check that a close carries the cycle in which it left the labeler, and comes out no sooner than
  // the operation register, the queue and the three read cycles allow
  logic close_valid_before = 1'b0;
  logic op_taken_before = 1'b1;
  always @(posedge clk) begin
    close_valid_before <= close_valid && !(close_valid && close_ready);
    op_taken_before <= !op_valid || op_ready;
    if (rst_n && checking && op_valid && op_taken_before && op_kind == 2'd2
        && {op_count2[3:0], op_count1} != 16'(cycle_now - 16'd1)) begin
      errors++;
      $display("ERROR close of label %0d left the labeler at %0d and carries %0d", op_label, cycle_now - 16'd1,
               {op_count2[3:0], op_count1});
    end
    if (rst_n && checking && close_valid && !close_valid_before && 16'(cycle_now - close_issue_time) < 16'd5) begin
      errors++;
      $display("ERROR close issued at %0d appears at %0d", close_issue_time, cycle_now);
    end
  end

  // Count the closes that may send windows between their issue and their read, and check the limit
  // that the pixel FIFO fill sets on them: two, one from the near level, none from the high level
  // unless both close maps hold earlier walks and the walk waits for room
  int windows_in_flight = 0;
  int flight_worst = 0;
  int backlog_issues = 0;
  always @(posedge clk) begin
    automatic int next = windows_in_flight;
    automatic bit issued = u_run_labeler.next_op_valid && u_run_labeler.next_op_kind == 2'd2
                           && u_run_labeler.op_slot_free;
    if (rst_n && issued && !u_run_labeler.next_op_new) next++;
    if (rst_n && u_obj_accum.issue && u_obj_accum.issue_step == 2'd2 && !u_obj_accum.head.fresh) next--;
    if (rst_n && checking && issued && !u_run_labeler.next_op_new
        && (windows_in_flight >= 2 || (windows_in_flight >= 1 && backlog_near))) begin
      errors++;
      $display("ERROR close of label %0d issued with %0d closes in flight before their read, near level %b",
               u_run_labeler.next_op_label, windows_in_flight, backlog_near);
    end
    if (rst_n && checking && issued && backlog_high) begin
      backlog_issues++;
      if (u_run_labeler.close_pending == '0 || u_run_labeler.close_queued == '0) begin
        errors++;
        $display("ERROR close of label %0d issued while the backlog is high and a close map is free",
                 u_run_labeler.next_op_label);
      end
    end
    windows_in_flight <= rst_n ? next : 0;
    if (next > flight_worst) flight_worst = next;
  end

  // Move the FIFO levels now and then while a case asks for it
  bit backlog_drive = 1'b0;
  always @(posedge clk) begin
    if (!backlog_drive) begin
      backlog_high <= #1ps 1'b0;
      backlog_near <= #1ps 1'b0;
    end else if ($urandom_range(39) == 0) begin
      automatic int level = $urandom_range(2);
      backlog_near <= #1ps level >= 1;
      backlog_high <= #1ps level == 2;
    end
  end

  // Shed labels on the shedding row left of the cut, as the labeler does behind a late line at the
  // backlog limit
  always @(negedge clk) begin
    if (shed_row >= 0 && ((u_run_labeler.c_valid && int'(u_run_labeler.c_line) == row_line[shed_row])
                          || (u_run_labeler.line_open && int'(u_run_labeler.cur_line) == row_line[shed_row]))) begin
      force u_run_labeler.shed = u_run_labeler.c_valid && !u_run_labeler.c_is_end
                                 && int'(u_run_labeler.c_start) < shed_cut;
    end else begin
      release u_run_labeler.shed;
    end
  end

  // Count the steps that finish a shedding run with the next previous run marked, and the merges of
  // marked runs at their pass
  int shed_cycles = 0;
  int touch_steps = 0;
  int touch_merges = 0;
  int touch_steps_total = 0;
  int touch_merges_total = 0;
  always @(posedge clk) begin
    if (rst_n && shed_row >= 0) begin
      if (u_run_labeler.shed) shed_cycles++;
      if (u_run_labeler.step && u_run_labeler.step_overlap && u_run_labeler.step_adv_p && u_run_labeler.step_final_c
          && u_run_labeler.touch_next && u_run_labeler.p_ends_first) begin
        touch_steps++;
        touch_steps_total++;
      end
      if (u_run_labeler.merge_now && u_run_labeler.touch_merge) begin
        touch_merges++;
        touch_merges_total++;
      end
    end
  end

  // Check that the closes of a line are all issued within its line period
  always @(posedge clk) begin
    if (rst_n && checking && line_period > 0 && line_tick
        && (u_run_labeler.close_pending != '0 || u_run_labeler.close_queued != '0)) begin
      errors++;
      $display("ERROR closes of the line before still waiting at the line tick at %0t", $time);
    end
  end

  // Count events and figures
  always @(posedge clk) begin
    if (rst_n) begin
      if (ev_label_exhausted) exhaust_count++;
      if (perf_line_valid) begin
        busy_last = int'(perf_line_busy);
        busy_history.push_back(int'(perf_line_busy));
        elapsed_history.push_back(int'(perf_line_elapsed));
        if (perf_line_elapsed < perf_line_busy) begin
          errors++;
          $display("ERROR line figures: elapsed %0d below busy %0d", perf_line_elapsed, perf_line_busy);
        end
      end
      if (perf_close_wait_valid && checking) close_waits++;
      if (u_run_labeler.step && u_run_labeler.close_direct && checking) direct_closes++;
    end
  end

  // Time each line from its first token until the pair is idle after its line end, leaving out closes
  // as the figure does
  always @(posedge clk) begin
    if (link_wait) line_wait_cycles++;
    if (u_run_labeler.step_close_held) line_close_cycles++;
    if (line_end_sent && !(op_valid && op_kind != 2'd2) && !accum_active && !tok_valid) begin
      measured_history.push_back(int'(cycle_count - line_first_cycle) - line_wait_cycles);
      close_cycle_history.push_back(line_close_cycles);
      line_end_sent = 1'b0;
    end
  end

  // Time each line on its own, from its first token until the operation register and the accumulator
  // hold no run or merge of its line, less the link waits and the close cycles of its own tokens or of
  // the tokens of earlier lines that its tokens wait behind
  function automatic bit own_work(input int line);
    bit found = (op_valid && op_kind != 2'd2 && int'(op_line) == line);
    for (int k = 0; k < int'(u_obj_accum.queue_count); k++) begin
      if (u_obj_accum.queue_entry[u_obj_accum.queue_read ^ 1'(k)].kind != 2'd2
          && int'(u_obj_accum.queue_entry[u_obj_accum.queue_read ^ 1'(k)].line) == line) found = 1'b1;
    end
    if (u_obj_accum.stage1.valid && u_obj_accum.stage1.step != 2'd2 && int'(u_obj_accum.stage1.line) == line) found = 1'b1;
    if (u_obj_accum.stage2.valid && u_obj_accum.stage2.step != 2'd2 && int'(u_obj_accum.stage2.line) == line) found = 1'b1;
    if (u_obj_accum.stage3.valid && u_obj_accum.stage3.step != 2'd2 && int'(u_obj_accum.stage3.line) == line) found = 1'b1;
    return found;
  endfunction

  always @(posedge clk) begin
    for (int line = 0; line < 2048; line++) begin
      if (own_open[line]) begin
        if (link_wait && int'(tok_line) == line) own_wait[line]++;
        if (u_run_labeler.step_close_held && u_run_labeler.c_valid
            && ((line - int'(u_run_labeler.c_line) + 2048) % 2048) < 1024) begin
          own_close[line]++;
        end
        if (own_work(line)) own_last[line] = cycle_count;
        if (u_run_labeler.step && u_run_labeler.step_line_end && int'(u_run_labeler.cur_line) == line) begin
          own_ended[line] = 1'b1;
          own_last[line] = cycle_count;
        end else if (own_ended[line] && !own_work(line)) begin
          own_history.push_back(int'(own_last[line] - own_first[line] + 1) - own_wait[line] - own_close[line]);
          own_open[line] = 1'b0;
        end
      end
    end
  end

  // Randomize the downstream ready
  always @(posedge clk) begin
    if (close_valid && close_ready) close_ready <= close_no_window;
    else close_ready <= close_ready || ready_next1;
    ready_next1 <= ready_next2;
    ready_next2 <= ($urandom_range(99) < ready_percent);
  end

  // Draw the run-free beats ahead of a token
  function automatic int draw_gap();
    int gap = 0;
    while ($urandom_range(99) < idle_percent) gap++;
    return gap;
  endfunction

  // Drive the tokens, with a line tick and a pause before each line
  // Drives land 1 ps after the clock edge, because Verilator gives a register on a gated clock the
  // new value of a drive made by a task at its edge, and the labeler then stored wrong token fields.
  // The extractor is modelled as working on a beat from the first token of a line until its line
  // end, as holding its next beat while a token waits that another follows at once, and as waiting
  // for beats while the link delivers the rest of the line.
  task automatic drive_tokens();
    int gap = draw_gap();
    while (tokens.size() > 0) begin
      token_t t = tokens.pop_front();
      if (t.first) begin
        if (line_period > 0) begin
          while (cycle_count < next_tick_cycle) @(posedge clk);
          next_tick_cycle = cycle_count + line_period;
          tick_cycle = cycle_count;
        end else begin
          repeat (line_pause) @(posedge clk);
        end

        // Strobe every line number on the way, up to the one at which the row's first token arrives
        if (step_lines) begin
          while (line_count + 1 < t.line + t.late) begin
            line_count++;
            line_tick <= #1ps 1'b1;
            line_now <= #1ps 11'(line_count);
            @(posedge clk);
            line_tick <= #1ps 1'b0;
            @(posedge clk);
          end
        end
        line_count = t.line + t.late;
        line_tick <= #1ps 1'b1;
        line_now <= #1ps 11'(line_count);
        @(posedge clk);
        line_tick <= #1ps 1'b0;
        repeat (2) @(posedge clk);
      end

      // Hold the line end until the link would have delivered the whole line
      if (line_period > 0 && t.kind && cycle_count < tick_cycle + LINK_CYCLES) begin
        link_wait <= #1ps 1'b1;
        while (cycle_count < tick_cycle + LINK_CYCLES) @(posedge clk);
        link_wait <= #1ps 1'b0;
      end

      repeat (gap) begin
        tok_valid <= #1ps 1'b0;
        @(posedge clk);
      end
      gap = draw_gap();
      token_follows <= #1ps !t.kind && gap == 0 && !(line_period > 0 && tokens.size() > 0 && tokens[0].kind);
      extract_active <= #1ps 1'b1;
      line_beats <= #1ps !t.kind;
      tok_valid <= #1ps 1'b1;
      if (t.first) begin
        line_first_cycle = cycle_count;
        line_wait_cycles = 0;
        line_close_cycles = 0;
        own_first[t.line % 2048] = cycle_count;
        own_wait[t.line % 2048] = 0;
        own_close[t.line % 2048] = 0;
        own_ended[t.line % 2048] = 1'b0;
        own_open[t.line % 2048] = 1'b1;
      end
      tok_kind <= #1ps t.kind;
      tok_line <= #1ps 11'(t.line);
      tok_stale <= #1ps t.late >= 1024;
      tok_start <= #1ps 11'(t.start);
      tok_end <= #1ps 11'(t.stop);
      tok_count1 <= #1ps 12'(t.c1);
      tok_count2 <= #1ps 12'(t.c2);
      tok_count3 <= #1ps 12'(t.c3);
      @(posedge clk);
      while (!tok_ready) @(posedge clk);
      tok_valid <= #1ps 1'b0;
      if (t.kind) begin
        extract_active <= #1ps 1'b0;
        line_end_sent = 1'b1;
      end
    end
  endtask

  // Wait until the pair is quiet
  task automatic settle();
    int quiet = 0;
    while (quiet < 400) begin
      @(posedge clk);
      if (accum_active || close_valid || tok_valid) quiet = 0;
      else quiet++;
    end
  endtask

  // Run the rows through the pair and check every close. Every run of the shedding row left of the cut
  // counts once as given label 255, and a run on a previous run that a shedding run marked does not.
  // Each other run that took the reserved label leaves exactly one object unmatched, since none of the
  // cases joins such a run to another object.
  task automatic run_case(input string name);
    int errors_before = errors;
    int exhaust_before = exhaust_count;
    int exhausted;
    row_t empty;
    clear_row(empty);

    // Close every object at the end with a line after a gap
    add_row(empty, 3);
    foreach (rows[y]) limit_runs(rows[y]);
    make_expected();
    make_tokens();
    reserved_seen = 0;
    closes_seen = 0;
    $display("[%0t] case %s: %0d rows, %0d tokens, %0d objects", $time, name, rows.size(), tokens.size(),
             expected.size());
    drive_tokens();
    settle();
    exhausted = exhaust_count - exhaust_before;
    if (expected.size() + shed_runs != exhausted) begin
      errors++;
      $display("ERROR case %s: %0d expected closes never seen and %0d shedding runs, %0d runs took the reserved label",
               name, expected.size(), shed_runs, exhausted);
      for (int i = 0; i < expected.size() && i < 5; i++) begin
        $display("      missing: y_last %0d x_min %0d span %0d counts %0d %0d %0d", expected[i].y_last,
                 expected[i].stats[10:0], expected[i].stats[17:11], expected[i].stats[38:27],
                 expected[i].stats[50:39], expected[i].stats[62:51]);
      end
    end
    if (shed_row >= 0) begin
      if ((reserved_seen != 0) != (shed_objects != 0)) begin
        errors++;
        $display("ERROR case %s: %0d reserved closes for %0d objects on the shedding row, %0d reserved runs",
                 name, reserved_seen, shed_objects, exhausted);
      end
      $display("[%0t] case %s: %0d objects and %0d shedding runs on the shedding row, %0d shedding cycles, %0d runs finished with the next previous run marked, %0d marked runs merged at their pass",
               $time, name, shed_objects, shed_runs, shed_cycles, touch_steps, touch_merges);
    end else if ((reserved_seen != 0) != (exhausted != 0)) begin
      errors++;
      $display("ERROR case %s: %0d reserved closes after %0d reserved runs", name, reserved_seen, exhausted);
    end
    $display("[%0t] case %s: %0d closes, %0d reserved, %0d runs took the reserved label, %s", $time, name,
             closes_seen, reserved_seen, exhausted, (errors == errors_before) ? "ok" : "FAILED");
    expected.delete();
    shed_row = -1;
    shed_objects = 0;
    shed_runs = 0;
    shed_cycles = 0;
    touch_steps = 0;
    touch_merges = 0;
    rows.delete();
    row_line.delete();
    row_late.delete();
  endtask

  // Bars of one-pixel runs under random joins, then a shedding row whose runs mostly lie between two
  // bars and touch both, a blank row and a few runs
  task automatic shed_image(input int bars);
    row_t r;
    clear_row(r);
    for (int b = 0; b < bars; b += 2) begin
      if ($urandom_range(99) < 30) paint(r, 4 * b, 4 * b + 2 + 4 * $urandom_range(1, 0));
    end
    add_row(r);
    clear_row(r);
    for (int b = 0; b < bars; b++) begin
      if ($urandom_range(99) < 90) paint(r, 4 * b, 4 * b);
      if ($urandom_range(99) < 90) paint(r, 4 * b + 2, 4 * b + 2);
    end
    add_row(r);
    add_row(r);
    clear_row(r);
    for (int b = 0; b < bars; b++) begin
      automatic int pick = $urandom_range(99);
      if (pick < 40) begin
        paint(r, 4 * b + 1, 4 * b + 1);
        paint(r, 4 * b + 3, 4 * b + 3);
      end else if (pick < 60) begin
        paint(r, 4 * b + 1, 4 * b + 1);
      end else if (pick < 75) begin
        paint(r, 4 * b + 3, 4 * b + 3);
      end else if (pick < 85) begin
        paint(r, 4 * b + 1, 4 * b + 3);
      end
    end
    shed_row = rows.size();
    shed_cut = ($urandom_range(1) == 0) ? WIDTH : $urandom_range(4 * bars, 0);
    add_row(r);
    clear_row(r);
    add_row(r);
    clear_row(r);
    paint(r, 2, 9);
    paint(r, 4 * bars - 6, 4 * bars + 3);
    add_row(r);
    add_row(r);
  endtask

  // Random image with blobs and noise
  task automatic random_image(input int width, input int height, input int blobs, input int noise_percent);
    row_t r;
    int bx [$];
    int by [$];
    int bw [$];
    int bh [$];
    for (int b = 0; b < blobs; b++) begin
      bx.push_back($urandom_range(width - 1));
      by.push_back($urandom_range(height - 1));
      bw.push_back($urandom_range(40, 1));
      bh.push_back($urandom_range(20, 1));
    end
    for (int y = 0; y < height; y++) begin
      clear_row(r);
      for (int x = 0; x < width; x++) begin
        if ($urandom_range(99) < noise_percent) r[x] = 8'($urandom_range(3, 1));
      end
      for (int b = 0; b < blobs; b++) begin
        if (y >= by[b] && y < by[b] + bh[b]) begin
          int wobble = $urandom_range(2);
          for (int x = bx[b] + wobble; x < bx[b] + bw[b] && x < width; x++) r[x] = 8'($urandom_range(3, 1));
        end
      end
      add_row(r);
    end
  endtask

  // Specks: one pixel in every eighth column, as many lines as asked
  task automatic specks(input int lines, input int offset, input int count = 256);
    row_t r;
    for (int y = 0; y < lines; y++) begin
      clear_row(r);
      for (int k = 0; k < count; k++) paint(r, 8 * k + offset, 8 * k + offset);
      add_row(r);
    end
  endtask

  // Check the busy figure of one row of the last case
  task automatic check_busy(input string name, input int first_report, input int first_measured, input int row);
    int busy;
    int measured;
    if (first_report + row >= busy_history.size() || first_measured + row >= measured_history.size()) begin
      errors++;
      $display("ERROR %s: no busy figure for row %0d", name, row);
      return;
    end
    busy = busy_history[first_report + row];
    measured = measured_history[first_measured + row];
    $display("FIGURE %s_busy_cycles %0d (testbench count %0d)", name, busy, measured);
    if (busy >= BUSY_LIMIT || busy == 0 || busy > measured + 2 || busy < measured - 2) begin
      errors++;
      $display("ERROR %s: busy %0d cycles, counted %0d, limit %0d", name, busy, measured, BUSY_LIMIT);
    end
  endtask

  // Check that every row gives one busy figure, and compare all but two with the row's own count
  // The closing row added by run_case has no line after it, so it is reported once its closes have been
  // taken, before the case settles. Its figure is not compared. Its only token is its line end, which
  // the labeler takes while the row before still counts, so its own count starts when that token
  // arrives and its figure when the row before is done. The blank row's line-end token waits in the
  // labeler for the walk end of the row before, which its own count takes in and its figure leaves out.
  task automatic check_own(input string name, input int first_report, input int first_own, input int blank_row);
    int lines = own_history.size() - first_own;
    int reports = busy_history.size() - first_report;
    if (reports != lines) begin
      errors++;
      $display("ERROR %s: %0d busy figures for %0d lines", name, reports, lines);
      return;
    end
    for (int row = 0; row < reports; row++) begin
      int busy = busy_history[first_report + row];
      int own = own_history[first_own + row];
      if (row == blank_row || row == lines - 1) continue;
      $display("FIGURE %s_row%0d_busy_cycles %0d (own count %0d)", name, row, busy, own);
      if (busy > own + 2 || busy < own - 2) begin
        errors++;
        $display("ERROR %s: row %0d busy %0d cycles, own count %0d", name, row, busy, own);
      end
    end
  endtask

  // Check the busy figure of a row whose runs wait on the close side
  // The figure counts the line as if the closes took no step, so it must match the testbench count
  // less the cycles in which the labeler marks its token as held by the close side alone. The walk
  // takes the given steps, and the figure stays within the pipeline fill of them.
  task automatic check_busy_closes(input string name, input int first_report, input int first_measured, input int row,
                                   input int steps);
    int busy;
    int measured;
    int close_cycles;
    if (first_report + row >= busy_history.size() || first_measured + row >= measured_history.size()) begin
      errors++;
      $display("ERROR %s: no busy figure for row %0d", name, row);
      return;
    end
    busy = busy_history[first_report + row];
    measured = measured_history[first_measured + row];
    close_cycles = close_cycle_history[first_measured + row];
    $display("FIGURE %s_busy_cycles %0d (%0d steps, testbench count %0d less %0d close cycles)", name, busy, steps,
             measured, close_cycles);
    if (busy > measured - close_cycles + 2 || busy < measured - close_cycles - 2 || busy > steps + FILL_CYCLES + 2
        || busy < steps - FILL_CYCLES) begin
      errors++;
      $display("ERROR %s: busy %0d cycles, counted %0d less %0d close cycles, %0d steps", name, busy, measured,
               close_cycles, steps);
    end
  endtask

  // Reset the pair and wait for the pool rebuild
  task automatic reset_pair();
    int wait_cycles = 0;
    rst_n <= #1ps 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= #1ps 1'b1;
    while (!label_pool_ready) begin
      @(posedge clk);
      wait_cycles++;
      if (tok_ready && !label_pool_ready) begin
        errors++;
        $display("ERROR token accepted during the pool rebuild at %0t, after %0d cycles", $time, wait_cycles);
      end
    end
    $display("[%0t] pool rebuilt after %0d cycles", $time, wait_cycles);
    if (wait_cycles < 256 || wait_cycles > 260) begin
      errors++;
      $display("ERROR pool rebuild took %0d cycles", wait_cycles);
    end
  endtask

  // Test sequence
  initial begin
    row_t r;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("[%0t] labeler unit test, seed %0d, %0d outline columns", $time, seed, OC);
    reset_pair();

    // Simple shapes: a U, a merge chain, a spiral
    clear_row(r);
    paint(r, 10, 12);
    paint(r, 30, 32);
    add_row(r);
    add_row(r);
    clear_row(r);
    paint(r, 10, 32);
    add_row(r);
    run_case("u_shape");

    for (int y = 0; y < 6; y++) begin
      clear_row(r);
      for (int k = 0; k < 20; k++) begin
        if (y < 3) paint(r, 6 * k + 100, 6 * k + 101);
      end
      if (y == 3) paint(r, 100, 100 + 6 * 19 + 1);
      if (y > 3) paint(r, 140, 150);
      add_row(r);
    end
    run_case("comb_merge");

    // Spiral: nested arms that join from the inside out
    begin
      string art [12];
      art[0]  = "#########################....";
      art[1]  = "#.......................#....";
      art[2]  = "#.#################.....#....";
      art[3]  = "#.#...............#.....#..##";
      art[4]  = "#.#.#########.....#.....#..#.";
      art[5]  = "#.#.#.......#.....#.....#..#.";
      art[6]  = "#.#.#..###..#.....#.....#..#.";
      art[7]  = "#.#.#..#.#..#.....#.....#..#.";
      art[8]  = "#.#.#..#.####.....#.....####.";
      art[9]  = "#.#.#..#..........#..........";
      art[10] = "#.#.####..........#..........";
      art[11] = "#.#################..........";
      for (int flip = 0; flip < 2; flip++) begin
        for (int y = 0; y < 12; y++) begin
          clear_row(r);
          for (int x = 0; x < art[y].len(); x++) begin
            if (art[flip ? 11 - y : y][x] == "#") r[200 + x] = 8'($urandom_range(3, 1));
          end
          add_row(r);
        end
        run_case(flip ? "spiral_up" : "spiral_down");
      end
    end

    // Many small random images with gaps in the line numbering
    for (int n = 0; n < 40; n++) begin
      idle_percent = (n % 3 == 0) ? 30 : 0;
      ready_percent = (n % 4 == 0) ? 20 : 100;
      random_image($urandom_range(300, 16), $urandom_range(30, 4), $urandom_range(12, 0), $urandom_range(45, 5));
      if (n % 5 == 4) begin
        clear_row(r);
        paint(r, 3, 50);
        add_row(r, 7);
        add_row(r);
      end
      run_case($sformatf("random_%0d", n));
    end
    idle_percent = 0;
    ready_percent = 100;

    // Rows whose runs shed labels, each touching up to two runs of the row before
    for (int n = 0; n < 30; n++) begin
      idle_percent = (n % 3 == 0) ? 30 : 0;
      ready_percent = (n % 4 == 0) ? 20 : 100;
      shed_image($urandom_range(60, 3));
      run_case($sformatf("shed_%0d", n));
    end
    if (touch_steps_total == 0 || touch_merges_total == 0) begin
      errors++;
      $display("ERROR shedding rows: %0d runs finished with the next previous run marked, %0d marked runs merged",
               touch_steps_total, touch_merges_total);
    end
    idle_percent = 0;
    ready_percent = 100;

    // Full width lines
    for (int n = 0; n < 4; n++) begin
      random_image(2048, 24, 80, 3);
      run_case($sformatf("wide_%0d", n));
    end

    // Line numbers wrapping past 2047
    next_line_number = 2040;
    random_image(400, 20, 10, 20);
    run_case("line_wrap");

    // Objects left open while the link pauses, with every strobe of the pause. An object whose next
    // line reaches the labeler 1,024 or more strobes after its own closes stale, and a line 2,048
    // strobes on does not continue it, although its number reads as the next one.
    step_lines = 1'b1;
    clear_row(r);
    paint(r, 1200, 1205);
    add_row(r);
    add_row(r);
    add_row(r);
    clear_row(r);
    add_row(r, 1330);
    run_case("pause_1330");

    clear_row(r);
    paint(r, 40, 50);
    add_row(r);
    clear_row(r);
    paint(r, 400, 410);
    add_row(r, 1022);
    clear_row(r);
    add_row(r, 1023);
    run_case("pause_1023_and_1024");

    clear_row(r);
    paint(r, 100, 110);
    add_row(r);
    add_row(r, 2048);
    run_case("pause_2048");

    // A line whose first token comes 2,049 strobes after it took its number, so that its number reads
    // one strobe old. The extractor marks its tokens stale. Each of the case's three lines is reported
    // once, in line order, so the late line's elapsed figure is the second of the case and must read 4,095.
    begin
      automatic int first_report = elapsed_history.size();
      automatic int late_figure = -1;
      clear_row(r);
      paint(r, 700, 720);
      add_row(r);
      add_row(r, 0, 2049);
      run_case("late_line");
      for (int i = first_report; i < elapsed_history.size(); i++)
        $display("[%0t] late_line: elapsed figure %0d of the case: %0d cycles", $time, i - first_report, elapsed_history[i]);
      if (elapsed_history.size() > first_report + 1) late_figure = elapsed_history[first_report + 1];
      $display("[%0t] late_line: %0d elapsed figures, the late line's %0d cycles", $time,
               elapsed_history.size() - first_report, late_figure);
      if (late_figure != 4095) begin
        errors++;
        $display("ERROR late_line: elapsed figure %0d cycles, expected 4,095", late_figure);
      end
    end
    step_lines = 1'b0;

    // Wide and tall objects that set oversize
    for (int y = 0; y < 300; y++) begin
      clear_row(r);
      paint(r, 50, 60);
      if (y < 40) paint(r, 300, 300 + 8 * OC + 4);
      if (y == 100) paint(r, 600, 700);
      add_row(r);
    end
    run_case("oversize");

    // Counts that saturate
    for (int y = 0; y < 5; y++) begin
      clear_row(r);
      for (int x = 0; x < 2048; x++) r[x] = 8'd1;
      add_row(r);
    end
    run_case("saturate");

    // 256 distinct specks on three lines, then a comb of 256 specks under one bar with 255 bridging runs
    line_pause = 700;
    reset_pair();
    begin
      automatic int first_report = busy_history.size();
      automatic int first_measured = measured_history.size();
      specks(3, 0);
      run_case("specks_256x3");
      check_busy("specks_line2", first_report, first_measured, 1);
      check_busy("specks_line3", first_report, first_measured, 2);
    end
    begin
      automatic int first_report = busy_history.size();
      automatic int first_measured = measured_history.size();
      clear_row(r);
      paint(r, 0, 2047);
      add_row(r, 5);
      specks(2, 0);
      clear_row(r);
      for (int k = 0; k < 255; k++) paint(r, 8 * k + 1, 8 * k + 7);
      add_row(r);
      run_case("comb_bridging");
      check_busy("comb_specks", first_report, first_measured, 2);
      check_busy("comb_bridging", first_report, first_measured, 3);
    end
    begin
      automatic int first_report = busy_history.size();
      automatic int first_measured = measured_history.size();
      specks(2, 0, 255);
      clear_row(r);
      for (int k = 0; k < 254; k++) paint(r, 8 * k + 1, 8 * k + 7);
      add_row(r, 0);
      run_case("specks_bridging");
      check_busy("bridging_255", first_report, first_measured, 2);
    end

    // Two disjoint 256-run lines
    reset_pair();
    specks(1, 0);
    specks(1, 4);
    begin
      automatic int first_report = busy_history.size();
      automatic int first_measured = measured_history.size();
      run_case("disjoint");
      check_busy_closes("disjoint", first_report, first_measured, 1, 512);
    end

    // The same with 16 runs a line
    // The spare register always holds a label here, so each run takes it in the step that passes the
    // previous run on its left, and the walk takes 16 steps.
    reset_pair();
    specks(1, 0, 16);
    specks(1, 4, 16);
    begin
      automatic int first_report = busy_history.size();
      automatic int first_measured = measured_history.size();
      run_case("disjoint_16");
      check_busy_closes("disjoint_16", first_report, first_measured, 1, 16);
    end

    // A 256-object line followed by one new run
    reset_pair();
    specks(1, 0);
    clear_row(r);
    paint(r, 2046, 2047);
    add_row(r);
    begin
      automatic int exhaust_before = exhaust_count;
      run_case("objects_then_one");
      if (exhaust_count - exhaust_before != 1) begin
        errors++;
        $display("ERROR objects_then_one: %0d exhaustions, expected 1 (the 256th object only)",
                 exhaust_count - exhaust_before);
      end
    end

    // Label exhaustion: 200 objects on the right, then 100 new ones on the left before the old ones close
    reset_pair();
    clear_row(r);
    for (int k = 0; k < 200; k++) paint(r, 800 + 4 * k, 800 + 4 * k);
    add_row(r);
    clear_row(r);
    for (int k = 0; k < 100; k++) paint(r, 4 * k, 4 * k + 1);
    add_row(r);
    add_row(r);

    // Join a labelled bar to the first reserved bar on its right, which must leave the pair reserved
    add_row(r);
    paint(r, 216, 221);
    add_row(r);
    begin
      automatic int exhaust_before = exhaust_count;
      run_case("exhaustion");
      $display("[%0t] exhaustion: %0d runs took the reserved label", $time, exhaust_count - exhaust_before);
      if (exhaust_count - exhaust_before != 45 || reserved_seen != 1) begin
        errors++;
        $display("ERROR exhaustion: expected 45 reserved runs in one reserved close");
      end
    end

    // Short lines that end while the closes of a full line are still going out, each with new objects
    // that take the labels as they come back
    reset_pair();
    line_pause = 4;
    specks(1, 0, 200);
    clear_row(r);
    add_row(r);
    for (int n = 0; n < 24; n++) begin
      clear_row(r);
      for (int k = 0; k < 6; k++) paint(r, 40 * k + 8 * (n % 5) + 2, 40 * k + 8 * (n % 5) + 3);
      add_row(r, 1);
    end
    begin
      automatic int first_report = busy_history.size();
      automatic int first_own = own_history.size();
      run_case("release_race");
      check_own("release_race", first_report, first_own, 1);
    end

    // Three short lines whose runs follow the closes of a line of specks without a gap in the
    // accumulator's work, each of which must report a busy figure of its own
    reset_pair();
    specks(1, 0, 40);
    clear_row(r);
    add_row(r);
    for (int n = 0; n < 3; n++) begin
      clear_row(r);
      for (int k = 0; k < 6; k++) paint(r, 40 * k + 8 * n + 2, 40 * k + 8 * n + 3);
      add_row(r, 1);
    end
    begin
      automatic int first_report = busy_history.size();
      automatic int first_own = own_history.size();
      run_case("busy_after_closes");
      check_own("busy_after_closes", first_report, first_own, 1);
    end
    line_pause = 700;

    // Groups of 120 pairs that join on their third line, a blank line apart, at the line rate. Every
    // object sends one window, which keeps the decision side busy for three cycles, and the closes of
    // each blank line must all go out before the next line tick.
    reset_pair();
    decide_hold = 3;
    idle_percent = 60;
    line_period = 1428;
    next_tick_cycle = cycle_count;
    for (int pass = 0; pass < 3; pass++) begin
      for (int group = 0; group < 4; group++) begin
        for (int y = 0; y < 3; y++) begin
          clear_row(r);
          for (int k = 0; k < 120; k++) begin
            if (y < 2) begin
              paint(r, 16 * k, 16 * k);
              paint(r, 16 * k + 4, 16 * k + 4);
            end else begin
              paint(r, 16 * k, 16 * k + 4);
            end
          end
          add_row(r);
        end
        clear_row(r);
        add_row(r);
      end
      run_case($sformatf("group_closes_%0d", pass));
    end
    line_period = 0;
    decide_hold = 0;
    idle_percent = 0;
    line_pause = 700;

    // The same groups with the window budget spent, so that every close goes without windows
    reset_pair();
    decide_hold = 3;
    decide_budget = 9'd0;
    for (int group = 0; group < 4; group++) begin
      for (int y = 0; y < 3; y++) begin
        clear_row(r);
        for (int k = 0; k < 120; k++) begin
          if (y < 2) begin
            paint(r, 16 * k, 16 * k);
            paint(r, 16 * k + 4, 16 * k + 4);
          end else begin
            paint(r, 16 * k, 16 * k + 4);
          end
        end
        add_row(r);
      end
      clear_row(r);
      add_row(r);
    end
    run_case("group_closes_spent");
    decide_budget = 9'd256;
    decide_hold = 0;

    // Pool still good after exhaustion
    random_image(500, 20, 15, 20);
    run_case("after_exhaustion");

    // Slow decisions under a moving FIFO level, so that closes wait for the limit and the backlog
    decide_hold = 12;
    backlog_drive = 1'b1;
    for (int n = 0; n < 3; n++) begin
      random_image(1200, 24, 40, 15);
      run_case($sformatf("backlog_%0d", n));
    end
    backlog_drive = 1'b0;
    decide_hold = 0;
    $display("[%0t] closes that may send windows in flight before their read: at most %0d; %0d issued while the backlog was high",
             $time, flight_worst, backlog_issues);

    // Reset in the middle of traffic
    random_image(300, 10, 8, 20);
    make_tokens();
    checking = 1'b0;
    fork
      drive_tokens();
      begin
        repeat (200) @(posedge clk);
        rst_n <= #1ps 1'b0;
      end
    join_any
    disable fork;
    tokens.delete();
    rows.delete();
    row_line.delete();
    row_late.delete();
    tok_valid <= #1ps 1'b0;
    extract_active <= #1ps 1'b0;
    link_wait <= #1ps 1'b0;
    line_beats <= #1ps 1'b0;
    reset_pair();
    checking = 1'b1;
    next_line_number = 100;
    random_image(300, 15, 10, 20);
    run_case("after_reset");

    // Expect a wait figure for every close but those sent straight from the walk, which wait no cycle
    $display("[%0t] %0d closes, %0d sent straight from the walk, %0d close wait figures", $time, closes_total,
             direct_closes, close_waits);
    if (close_waits + direct_closes != closes_total) begin
      errors++;
      $display("ERROR %0d close wait figures for %0d closes, %0d of them sent straight from the walk", close_waits,
               closes_total, direct_closes);
    end
    if (errors == 0) begin
      $display("PASS labeler");
    end else begin
      $fatal(1, "FAIL labeler: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "FAIL labeler: watchdog");
  end

endmodule
