// Object decision and fire windows

module obj_decide
  import ejs_pkg::OUTLINE_COLUMNS;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        close_valid,
  output logic                        close_ready,
  input  logic [63:0]                 close_stats,
  input  logic [16*OUTLINE_COLUMNS-1:0] close_outline,
  input  logic [10:0]                 close_y_last,
  input  logic                        close_reserved,
  input  logic [15:0]                 close_issue_time,
  input  logic                        close_no_window,
  input  logic                        close_stale,
  input  logic                        line_tick,
  input  logic [10:0]                 eject_delay,
  input  logic [15:0]                 area_min,
  input  logic [15:0]                 area_max,
  input  logic [3:0]                  aspect_max,
  input  logic [1:0]                  share_class,
  input  logic [7:0]                  share_min,
  output logic                        win_valid,
  input  logic                        win_ready,
  output logic [7:0]                  win_valve,
  output logic [10:0]                 win_start,
  output logic [10:0]                 win_end,
  output logic                        win_last,
  output logic [15:0]                 win_issue_time,
  output logic                        win_stale,
  output logic                        decide_idle_part,
  output logic [5:0]                  decide_wait,
  output logic [8:0]                  decide_budget,
  output logic                        ev_object_closed,
  output logic                        ev_object_ejected,
  output logic                        ev_oversize,
  output logic                        ev_window_dropped,
  output logic [4:0]                  windows_dropped_add
);

  localparam int COLUMNS = OUTLINE_COLUMNS;
  localparam int SLOT_BITS = $clog2(COLUMNS);

  // Stats record fields
  logic [10:0] x_min;
  logic [6:0]  x_span;
  logic [7:0]  y_first8;
  logic        oversize;
  logic [11:0] count1;
  logic [11:0] count2;
  logic [11:0] count3;

  assign x_min = close_stats[10:0];
  assign x_span = close_stats[17:11];
  assign y_first8 = close_stats[25:18];
  assign oversize = close_stats[26];
  assign count1 = close_stats[38:27];
  assign count2 = close_stats[50:39];
  assign count3 = close_stats[62:51];

  // Measure the object in the transfer cycle
  logic [7:0]  height_less_one;
  logic [13:0] area;
  logic [7:0]  first_valve;
  logic [7:0]  last_valve;
  logic [11:0] share_count;

  assign height_less_one = close_y_last[7:0] - y_first8;
  assign area = {2'd0, count1} + {2'd0, count2} + {2'd0, count3};
  assign first_valve = x_min[10:3];
  assign last_valve = 8'(({1'b0, x_min} + {5'd0, x_span}) >> 3);

  always_comb begin
    case (share_class)
      2'd1: share_count = count1;
      2'd2: share_count = count2;
      2'd3: share_count = count3;
      default: share_count = 12'd0;
    endcase
  end

  // Object held for the decision and its windows
  logic                          busy;
  logic                          held_reserved;
  logic                          held_oversize;
  logic [13:0]                   held_area;
  logic [7:0]                    held_width;
  logic [8:0]                    held_height;
  logic [11:0]                   held_share_count;
  logic [7:0]                    held_first_valve;
  logic [7:0]                    held_last_valve;
  logic [4:0]                    held_windows;
  logic [SLOT_BITS-1:0]          held_first_slot;
  logic [10:0]                   held_base;
  logic [7:0]                    held_y_first8;
  logic [16*OUTLINE_COLUMNS-1:0] held_outline;
  logic [15:0]                   held_issue;
  logic                          held_no_window;
  logic                          held_stale;
  logic                          load;

  // Take the next close while a held object that sends no window is decided
  assign close_ready = ~busy | held_no_window;
  assign load = close_valid & close_ready;

  logic held_clk;

  // Open the gates of reset banks in reset
  // A two-state simulation that starts with the reset already low sees no falling
  // edge, so a gated bank takes its reset value only from a clock edge in reset.
  clk_gate u_gate_held (
    .clk(clk),
    .enable(~rst_n | load),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_reserved <= 1'b0;
      held_oversize <= 1'b0;
      held_area <= 14'd0;
      held_width <= 8'd0;
      held_height <= 9'd0;
      held_share_count <= 12'd0;
      held_first_valve <= 8'd0;
      held_last_valve <= 8'd0;
      held_windows <= 5'd0;
      held_first_slot <= '0;
      held_base <= 11'd0;
      held_y_first8 <= 8'd0;
      held_outline <= '0;
      held_issue <= 16'd0;
      held_no_window <= 1'b0;
      held_stale <= 1'b0;
    end else begin
      held_reserved <= close_reserved;
      held_oversize <= oversize;
      held_area <= area;
      held_width <= {1'b0, x_span} + 8'd1;
      held_height <= {1'b0, height_less_one} + 9'd1;
      held_share_count <= share_count;
      held_first_valve <= first_valve;
      held_last_valve <= last_valve;
      held_windows <= 5'(last_valve - first_valve) + 5'd1;
      held_first_slot <= SLOT_BITS'(first_valve % 8'(COLUMNS));
      held_base <= close_y_last + eject_delay - {3'd0, height_less_one};
      held_y_first8 <= y_first8;
      held_outline <= close_outline;
      held_issue <= close_issue_time;
      held_no_window <= close_no_window;
      held_stale <= close_stale;
    end
  end

  // Test size, aspect and class share
  logic        area_ok;
  logic        aspect_ok;
  logic        share_ok;
  logic        eject;
  logic [12:0] aspect_width;
  logic [12:0] aspect_height;
  logic [21:0] share_needed;

  assign aspect_width = {9'd0, aspect_max} * {5'd0, held_width};
  assign aspect_height = {9'd0, aspect_max} * {4'd0, held_height};
  assign share_needed = {14'd0, share_min} * {8'd0, held_area};

  assign area_ok = ({2'd0, held_area} >= area_min) & ({2'd0, held_area} <= area_max);
  assign aspect_ok = (aspect_max == 4'd0) |
                     (({5'd0, held_width} <= aspect_height) & ({4'd0, held_height} <= aspect_width));
  assign share_ok = (share_class == 2'd0) | ({2'd0, held_share_count, 8'd0} >= share_needed);
  assign eject = ~held_reserved & ~held_oversize & area_ok & aspect_ok & share_ok;

  // Hold the windows of a line period to 256
  // An object that obj_accum marked as sending no window is dropped even when a line_tick has renewed
  // the budget since its record was read, because the close behind it may already be on its way.
  logic [8:0] budget_left;
  logic [8:0] budget_base;
  logic       fits;

  assign budget_base = line_tick ? 9'd256 : budget_left;
  assign fits = ({4'd0, held_windows} <= budget_base) & ~held_no_window;
  assign decide_budget = budget_left;

  // Window generator: follows the holding registers while idle and keeps the
  // object from its decision on, so the next close can be taken meanwhile
  logic                          generating;
  logic [16*OUTLINE_COLUMNS-1:0] generator_outline;
  logic [10:0]                   generator_base;
  logic [7:0]                    generator_y_first8;
  logic [15:0]                   generator_issue;
  logic [7:0]                    generator_valve;
  logic [SLOT_BITS-1:0]          generator_slot;
  logic [7:0]                    generator_last_valve;
  logic                          generator_stale;

  // Pick one outline column
  function automatic logic [15:0] column(input logic [16*OUTLINE_COLUMNS-1:0] outline,
                                         input logic [SLOT_BITS-1:0] slot);
    column = 16'd0;
    for (int s = 0; s < COLUMNS; s++) begin
      if (slot == SLOT_BITS'(s)) begin
        column = outline[16*s +: 16];
      end
    end
  endfunction

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    next_slot = (slot == SLOT_BITS'(COLUMNS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // Window of the first valve, from the holding registers
  logic [15:0] first_column;
  logic [10:0] first_start;
  logic [10:0] first_end;

  assign first_column = column(held_outline, held_first_slot);
  assign first_start = held_base + {3'd0, 8'(first_column[15:8] - held_y_first8)};
  assign first_end = held_base + {3'd0, 8'(first_column[7:0] - held_y_first8)};

  // Window of the next valve, from the generator
  logic [15:0] next_column;
  logic [10:0] next_start;
  logic [10:0] next_end;
  logic        next_final;

  assign next_column = column(generator_outline, generator_slot);
  assign next_start = generator_base + {3'd0, 8'(next_column[15:8] - generator_y_first8)};
  assign next_end = generator_base + {3'd0, 8'(next_column[7:0] - generator_y_first8)};
  assign next_final = (generator_valve == generator_last_valve);

  // Decide, then hand the object to the generator
  logic decided;
  logic commit;
  logic single;

  assign commit = busy & eject & fits & ~win_valid & ~generating;
  assign decided = busy & (~eject | ~fits | commit);
  assign single = (held_first_valve == held_last_valve);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (decided) begin
      busy <= 1'b0;
    end
  end

  logic generator_clk;
  logic step_clk;

  clk_gate u_gate_generator (
    .clk(clk),
    .enable(~rst_n | ~generating),
    .test_enable(test_enable),
    .gated_clk(generator_clk)
  );

  always_ff @(posedge generator_clk or negedge rst_n) begin
    if (!rst_n) begin
      generator_outline <= '0;
      generator_base <= 11'd0;
      generator_y_first8 <= 8'd0;
      generator_issue <= 16'd0;
      generator_last_valve <= 8'd0;
      generator_stale <= 1'b0;
    end else begin
      generator_outline <= held_outline;
      generator_base <= held_base;
      generator_y_first8 <= held_y_first8;
      generator_issue <= held_issue;
      generator_last_valve <= held_last_valve;
      generator_stale <= held_stale;
    end
  end

  clk_gate u_gate_generator_step (
    .clk(clk),
    .enable(~rst_n | (~generating | ~win_valid)),
    .test_enable(test_enable),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      generating <= 1'b0;
      generator_valve <= 8'd0;
      generator_slot <= '0;
    end else if (~generating) begin
      generating <= commit & ~single;
      generator_valve <= held_first_valve + 8'd1;
      generator_slot <= next_slot(held_first_slot);
    end else begin
      generating <= ~next_final;
      generator_valve <= generator_valve + 8'd1;
      generator_slot <= next_slot(generator_slot);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget_left <= 9'd256;
    end else begin
      budget_left <= commit ? budget_base - {4'd0, held_windows} : budget_base;
    end
  end

  // Window output, at most one every two cycles
  logic window_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else if (commit | (generating & ~win_valid)) begin
      win_valid <= 1'b1;
    end else if (win_ready) begin
      win_valid <= 1'b0;
    end
  end

  clk_gate u_gate_window (
    .clk(clk),
    .enable(~rst_n | ~win_valid),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valve <= 8'd0;
      win_start <= 11'd0;
      win_end <= 11'd0;
      win_last <= 1'b0;
      win_issue_time <= 16'd0;
      win_stale <= 1'b0;
    end else if (generating) begin
      win_valve <= generator_valve;
      win_start <= next_start;
      win_end <= next_end;
      win_last <= next_final;
      win_issue_time <= generator_issue;
      win_stale <= generator_stale;
    end else begin
      win_valve <= held_first_valve;
      win_start <= first_start;
      win_end <= first_end;
      win_last <= single;
      win_issue_time <= held_issue;
      win_stale <= held_stale;
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_object_closed <= 1'b0;
      ev_object_ejected <= 1'b0;
      ev_oversize <= 1'b0;
      ev_window_dropped <= 1'b0;
      windows_dropped_add <= 5'd0;
    end else begin
      ev_object_closed <= decided & ~held_reserved;
      ev_object_ejected <= commit;
      ev_oversize <= decided & ~held_reserved & held_oversize;
      ev_window_dropped <= decided & eject & ~fits;
      windows_dropped_add <= (decided & eject & ~fits) ? held_windows : 5'd0;
    end
  end

  assign decide_idle_part = ~busy & ~generating & ~win_valid;

  // Count the cycles until the window output is free for the next object
  // A held object is counted as if it ejects, because its decision is too deep for this count and for
  // the close issue. A rejected object therefore leaves a count that is too long, which only delays
  // the next close. An object that the line's window budget drops is known early and counts as none,
  // so that the closes past the budget go at the accumulator's pace.
  logic [5:0] free_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_wait <= 6'd0;
    end else if (busy & fits & ~win_valid & ~generating) begin
      free_wait <= {held_windows, 1'b0} - 6'd1;
    end else if (~(win_valid & ~win_ready) && free_wait != 6'd0) begin
      free_wait <= free_wait - 6'd1;
    end
  end

  // Add a cycle while the queue takes a window, because an object committed four cycles on would have
  // its first window wait a cycle for the queue's next read slot
  assign decide_wait = free_wait + ((busy & fits) ? {held_windows, win_ready} : {5'd0, win_ready});

endmodule
