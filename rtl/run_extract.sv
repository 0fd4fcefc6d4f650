// Run extractor

module run_extract (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [8:0]  beat_index,
  input  logic [7:0]  beat_data,
  input  logic [10:0] line_now,
  input  logic        pipe_ready,
  output logic        tok_valid,
  input  logic        tok_ready,
  output logic        tok_kind,
  output logic [10:0] tok_line,
  output logic        tok_stale,
  output logic [10:0] tok_start,
  output logic [10:0] tok_end,
  output logic [11:0] tok_count1,
  output logic [11:0] tok_count2,
  output logic [11:0] tok_count3,
  output logic        extract_active,
  output logic        extract_waiting,
  output logic        extract_held,
  output logic        front_open,
  output logic [10:0] front_line,
  output logic        front_stale,
  output logic [11:0] front_start,
  output logic        ev_beat_lost,
  output logic [9:0]  beats_lost_add,
  output logic        ev_run_dropped
);

  localparam logic [1:0] PHASE_HEAD = 2'd0;
  localparam logic [1:0] PHASE_INNER = 2'd1;
  localparam logic [1:0] PHASE_TAIL = 2'd2;
  localparam logic TOKEN_RUN = 1'b0;
  localparam logic TOKEN_LINE_END = 1'b1;

  // Beat split on arrival
  logic [3:0] pixel_set;
  logic [3:0] pixel_class1;
  logic [3:0] pixel_class2;
  logic [3:0] pixel_class3;
  logic [2:0] prefix_length;
  logic [3:0] prefix_range;
  logic [1:0] suffix_length;
  logic [3:0] suffix_range;
  logic [3:0] inner_set;
  logic [1:0] inner_first;
  logic [1:0] inner_last;
  logic [8:0] previous_index;
  logic       held_release;
  logic       beat_load;

  // Held beat
  logic        held_valid;
  logic [8:0]  held_index;
  logic        held_first;
  logic        held_final;
  logic        held_restart;
  logic        held_gap;
  logic [9:0]  held_gap_count;
  logic [2:0]  held_prefix_length;
  logic [2:0]  held_prefix_count1;
  logic [2:0]  held_prefix_count2;
  logic [2:0]  held_prefix_count3;
  logic        held_inner;
  logic [1:0]  held_inner_first;
  logic [1:0]  held_inner_last;
  logic [1:0]  held_inner_count1;
  logic [1:0]  held_inner_count2;
  logic [1:0]  held_inner_count3;
  logic        held_suffix;
  logic [1:0]  held_suffix_first;
  logic [1:0]  held_suffix_count1;
  logic [1:0]  held_suffix_count2;
  logic [1:0]  held_suffix_count3;

  // Line and run state
  logic        resync;
  logic        line_open;
  logic [8:0]  last_index;
  logic [10:0] line_number;
  logic        line_stale;
  logic        line_aged;
  logic [8:0]  run_total;
  logic        run_open;
  logic [10:0] run_start;
  logic [11:0] run_count1;
  logic [11:0] run_count2;
  logic [11:0] run_count3;
  logic [1:0]  phase;

  // Step of this cycle
  logic        output_free;
  logic        dropping;
  logic        all_set;
  logic        index_restart;
  logic        index_gap;
  logic        head_close_run;
  logic        head_line_end;
  logic        pixel_step;
  logic        line_begins;
  logic        close_prefix;
  logic        emit_prefix;
  logic        emit_inner;
  logic        finish_pixels;
  logic        tail_close_run;
  logic        tail_line_end;
  logic        emit_run;
  logic        emit_line_end;
  logic        run_limit;
  logic        emit_token;
  logic        step_fire;
  logic        beat_done;
  logic [8:0]  step_run_total;
  logic [10:0] step_line;
  logic [9:0]  lost_before;
  logic [9:0]  lost_after;
  logic [11:0] joined_count1;
  logic [11:0] joined_count2;
  logic [11:0] joined_count3;
  logic [10:0] prefix_start;
  logic [10:0] prefix_end;
  logic [10:0] next_start;
  logic [10:0] next_end;
  logic [11:0] next_count1;
  logic [11:0] next_count2;
  logic [11:0] next_count3;

  // Count set pixels
  function automatic logic [2:0] pixel_count(input logic [3:0] pixels);
    return {2'd0, pixels[0]} + {2'd0, pixels[1]} + {2'd0, pixels[2]} + {2'd0, pixels[3]};
  endfunction

  // Decode pixels
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    assign pixel_set[pixel] = |beat_data[2*pixel+1:2*pixel];
    assign pixel_class1[pixel] = (beat_data[2*pixel+1:2*pixel] == 2'd1);
    assign pixel_class2[pixel] = (beat_data[2*pixel+1:2*pixel] == 2'd2);
    assign pixel_class3[pixel] = (beat_data[2*pixel+1:2*pixel] == 2'd3);
  end

  // Split the beat into prefix, inner run and suffix
  // Four pixels hold at most one run that neither touches pixel 0 nor pixel 3.
  always_comb begin
    if (!pixel_set[0]) begin
      prefix_length = 3'd0;
    end else if (!pixel_set[1]) begin
      prefix_length = 3'd1;
    end else if (!pixel_set[2]) begin
      prefix_length = 3'd2;
    end else if (!pixel_set[3]) begin
      prefix_length = 3'd3;
    end else begin
      prefix_length = 3'd4;
    end

    if (!pixel_set[3]) begin
      suffix_length = 2'd0;
    end else if (!pixel_set[2]) begin
      suffix_length = 2'd1;
    end else if (!pixel_set[1]) begin
      suffix_length = 2'd2;
    end else begin
      suffix_length = 2'd3;
    end

    for (int pixel = 0; pixel < 4; pixel++) begin
      prefix_range[pixel] = (pixel[2:0] < prefix_length);
      suffix_range[pixel] = (pixel[2:0] >= 3'd4 - {1'b0, suffix_length});
    end
    inner_set = pixel_set & ~prefix_range & ~suffix_range;

    inner_first = inner_set[1] ? 2'd1 : 2'd2;
    inner_last = inner_set[2] ? 2'd2 : 2'd1;
  end

  // Hold the beat with its index compared to the one before
  // The comparison and the split are made as the beat is loaded, which keeps them off the token path.
  assign previous_index = held_valid ? held_index : last_index;
  assign held_release = (held_valid & dropping) | beat_done;
  assign beat_ready = ~held_valid | held_release;
  assign beat_load = beat_valid & beat_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (beat_load) begin
      held_valid <= 1'b1;
    end else if (held_release) begin
      held_valid <= 1'b0;
    end
  end

  logic held_clk;

  // Open the gates of reset banks in reset
  // A two-state simulation that starts with the reset already low sees no falling
  // edge, so a gated bank takes its reset value only from a clock edge in reset.
  clk_gate u_gate_held (
    .clk(clk),
    .enable(~rst_n | beat_load),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_index <= 9'd0;
      held_first <= 1'b0;
      held_final <= 1'b0;
      held_restart <= 1'b0;
      held_gap <= 1'b0;
      held_gap_count <= 10'd0;
      held_prefix_length <= 3'd0;
      held_prefix_count1 <= 3'd0;
      held_prefix_count2 <= 3'd0;
      held_prefix_count3 <= 3'd0;
      held_inner <= 1'b0;
      held_inner_first <= 2'd0;
      held_inner_last <= 2'd0;
      held_inner_count1 <= 2'd0;
      held_inner_count2 <= 2'd0;
      held_inner_count3 <= 2'd0;
      held_suffix <= 1'b0;
      held_suffix_first <= 2'd0;
      held_suffix_count1 <= 2'd0;
      held_suffix_count2 <= 2'd0;
      held_suffix_count3 <= 2'd0;
    end else begin
      held_index <= beat_index;
      held_first <= (beat_index == 9'd0);
      held_final <= (beat_index == 9'd511);
      held_restart <= (beat_index <= previous_index);
      held_gap <= (beat_index > previous_index + 9'd1);
      held_gap_count <= {1'b0, beat_index} - {1'b0, previous_index} - 10'd1;
      held_prefix_length <= prefix_length;
      held_prefix_count1 <= pixel_count(pixel_class1 & prefix_range);
      held_prefix_count2 <= pixel_count(pixel_class2 & prefix_range);
      held_prefix_count3 <= pixel_count(pixel_class3 & prefix_range);
      held_inner <= |inner_set;
      held_inner_first <= inner_first;
      held_inner_last <= inner_last;
      held_inner_count1 <= 2'(pixel_count(pixel_class1 & inner_set));
      held_inner_count2 <= 2'(pixel_count(pixel_class2 & inner_set));
      held_inner_count3 <= 2'(pixel_count(pixel_class3 & inner_set));
      held_suffix <= (suffix_length != 2'd0);
      held_suffix_first <= 2'd0 - suffix_length;
      held_suffix_count1 <= 2'(pixel_count(pixel_class1 & suffix_range));
      held_suffix_count2 <= 2'(pixel_count(pixel_class2 & suffix_range));
      held_suffix_count3 <= 2'(pixel_count(pixel_class3 & suffix_range));
    end
  end

  assign output_free = ~tok_valid | tok_ready;

  // Drop beats until a line start after reset
  assign dropping = ~pipe_ready | (resync & ~held_first);

  // Classify the beat against the open line
  assign all_set = (held_prefix_length == 3'd4);
  assign index_restart = line_open & held_restart;
  assign index_gap = line_open & held_gap;
  assign head_close_run = (phase == PHASE_HEAD) & (index_restart | index_gap) & run_open;
  assign head_line_end = (phase == PHASE_HEAD) & index_restart & ~run_open;
  assign pixel_step = (phase == PHASE_HEAD) & ~index_restart & ~head_close_run;
  assign line_begins = (phase == PHASE_HEAD) & ~line_open;
  assign lost_before = 10'd511 - {1'b0, last_index};
  assign lost_after = line_open ? held_gap_count : {1'b0, held_index};

  // Choose the token of this cycle
  assign close_prefix = ~all_set & (run_open | (held_prefix_length != 3'd0));
  assign emit_prefix = pixel_step & close_prefix;
  assign emit_inner = (pixel_step & ~close_prefix & held_inner) | (phase == PHASE_INNER);
  assign finish_pixels = (pixel_step & ~(close_prefix & held_inner)) | (phase == PHASE_INNER);
  assign tail_close_run = (phase == PHASE_TAIL) & run_open;
  assign tail_line_end = (phase == PHASE_TAIL) & ~run_open;
  assign emit_run = head_close_run | emit_prefix | emit_inner | tail_close_run;
  assign emit_line_end = head_line_end | tail_line_end;
  assign step_run_total = line_begins ? 9'd0 : run_total;
  assign run_limit = step_run_total[8];
  assign emit_token = emit_line_end | (emit_run & ~run_limit);
  assign step_fire = held_valid & ~dropping & (~emit_token | output_free);
  assign beat_done = step_fire & ((finish_pixels & ~held_final) | tail_line_end);
  assign step_line = line_open ? line_number : line_now;

  // Join the prefix to the open run
  assign joined_count1 = (run_open ? run_count1 : 12'd0) + {9'd0, held_prefix_count1};
  assign joined_count2 = (run_open ? run_count2 : 12'd0) + {9'd0, held_prefix_count2};
  assign joined_count3 = (run_open ? run_count3 : 12'd0) + {9'd0, held_prefix_count3};
  assign prefix_start = run_open ? run_start : {held_index, 2'd0};
  assign prefix_end = (held_prefix_length == 3'd0) ? {last_index, 2'd3} : {held_index, held_prefix_length[1:0] - 2'd1};

  always_comb begin
    if (emit_prefix) begin
      next_start = prefix_start;
      next_end = prefix_end;
      next_count1 = joined_count1;
      next_count2 = joined_count2;
      next_count3 = joined_count3;
    end else if (emit_inner) begin
      next_start = {held_index, held_inner_first};
      next_end = {held_index, held_inner_last};
      next_count1 = {10'd0, held_inner_count1};
      next_count2 = {10'd0, held_inner_count2};
      next_count3 = {10'd0, held_inner_count3};
    end else begin
      next_start = run_start;
      next_end = {last_index, 2'd3};
      next_count1 = run_count1;
      next_count2 = run_count2;
      next_count3 = run_count3;
    end
  end

  // Token output register
  logic token_load;
  logic token_clk;

  assign token_load = step_fire & emit_token;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
    end else if (token_load) begin
      tok_valid <= 1'b1;
    end else if (tok_ready) begin
      tok_valid <= 1'b0;
    end
  end

  clk_gate u_gate_token (
    .clk(clk),
    .enable(~rst_n | token_load),
    .test_enable(test_enable),
    .gated_clk(token_clk)
  );

  always_ff @(posedge token_clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_kind <= TOKEN_RUN;
      tok_line <= 11'd0;
      tok_stale <= 1'b0;
      tok_start <= 11'd0;
      tok_end <= 11'd0;
      tok_count1 <= 12'd0;
      tok_count2 <= 12'd0;
      tok_count3 <= 12'd0;
    end else begin
      tok_kind <= emit_line_end ? TOKEN_LINE_END : TOKEN_RUN;
      tok_line <= step_line;
      tok_stale <= line_open & line_stale;
      tok_start <= next_start;
      tok_end <= next_end;
      tok_count1 <= next_count1;
      tok_count2 <= next_count2;
      tok_count3 <= next_count3;
    end
  end

  // Line state
  logic line_step;
  logic run_count_up;
  logic line_opens;
  logic total_load;
  logic run_load;
  logic last_clk;
  logic number_clk;
  logic total_clk;
  logic run_clk;

  assign line_step = pipe_ready & step_fire;
  assign run_count_up = emit_run & ~run_limit;
  assign line_opens = line_begins & pixel_step;
  assign total_load = line_step & (run_count_up | line_opens);
  assign run_load = line_step & finish_pixels & ~(head_close_run | tail_close_run);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
      line_open <= 1'b0;
      phase <= PHASE_HEAD;
    end else if (!pipe_ready) begin
      resync <= 1'b1;
      line_open <= 1'b0;
      phase <= PHASE_HEAD;
    end else if (step_fire) begin
      resync <= 1'b0;
      if (emit_line_end) begin
        line_open <= 1'b0;
      end else if (line_opens) begin
        line_open <= 1'b1;
      end
      if (finish_pixels) begin
        phase <= held_final ? PHASE_TAIL : PHASE_HEAD;
      end else if (pixel_step) begin
        phase <= PHASE_INNER;
      end else if (tail_line_end) begin
        phase <= PHASE_HEAD;
      end
    end
  end

  clk_gate u_gate_last_index (
    .clk(clk),
    .enable(~rst_n | (line_step & finish_pixels)),
    .test_enable(test_enable),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_index <= 9'd0;
    end else begin
      last_index <= held_index;
    end
  end

  clk_gate u_gate_line_number (
    .clk(clk),
    .enable(~rst_n | (line_step & ~emit_line_end & line_opens)),
    .test_enable(test_enable),
    .gated_clk(number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= 11'd0;
    end else begin
      line_number <= line_now;
    end
  end

  // Mark the open line once 1,024 strobes have passed since it took its number
  // A line cut by a held pixel reset, or one that stops short, stays open for as long as the link
  // pauses, and its number modulo 2,048 no longer gives its age. The labeler reads the mark with the
  // line's first token.
  assign line_aged = line_now == (line_number ^ 11'h400);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_stale <= 1'b0;
    end else if (line_step & line_opens) begin
      line_stale <= 1'b0;
    end else if (line_open & line_aged) begin
      line_stale <= 1'b1;
    end
  end

  clk_gate u_gate_run_total (
    .clk(clk),
    .enable(~rst_n | total_load),
    .test_enable(test_enable),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_total <= 9'd0;
    end else begin
      run_total <= run_count_up ? step_run_total + 9'd1 : 9'd0;
    end
  end

  // Run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open <= 1'b0;
    end else if (!pipe_ready) begin
      run_open <= 1'b0;
    end else if (step_fire) begin
      if (head_close_run | tail_close_run) begin
        run_open <= 1'b0;
      end else if (finish_pixels & all_set) begin
        run_open <= 1'b1;
      end else if (finish_pixels) begin
        run_open <= held_suffix;
      end else if (emit_prefix) begin
        run_open <= 1'b0;
      end
    end
  end

  clk_gate u_gate_run (
    .clk(clk),
    .enable(~rst_n | run_load),
    .test_enable(test_enable),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start <= 11'd0;
      run_count1 <= 12'd0;
      run_count2 <= 12'd0;
      run_count3 <= 12'd0;
    end else if (all_set) begin
      run_start <= prefix_start;
      run_count1 <= joined_count1;
      run_count2 <= joined_count2;
      run_count3 <= joined_count3;
    end else begin
      run_start <= {held_index, held_suffix_first};
      run_count1 <= {10'd0, held_suffix_count1};
      run_count2 <= {10'd0, held_suffix_count2};
      run_count3 <= {10'd0, held_suffix_count3};
    end
  end

  // Event pulses
  logic lost_head;
  logic lost_inside;
  logic lost_clk;

  assign lost_head = step_fire & head_line_end;
  assign lost_inside = step_fire & pixel_step & (lost_after != 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_beat_lost <= 1'b0;
      ev_run_dropped <= 1'b0;
    end else begin
      ev_beat_lost <= lost_head | lost_inside;
      ev_run_dropped <= step_fire & emit_run & run_limit;
    end
  end

  clk_gate u_gate_lost (
    .clk(clk),
    .enable(~rst_n | (lost_head | lost_inside)),
    .test_enable(test_enable),
    .gated_clk(lost_clk)
  );

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_lost_add <= 10'd0;
    end else begin
      beats_lost_add <= lost_head ? lost_before : lost_after;
    end
  end

  // Frontier of the open line
  // Every token of the open line still to come starts at or right of front_start, so the labeler can
  // pass the previous line's runs left of it before the tokens arrive. The frontier is registered,
  // and a frontier one cycle old is still safe because it only grows within a line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_open <= 1'b0;
      front_start <= 12'd0;
    end else begin
      front_open <= line_open & pipe_ready;
      if (run_open) begin
        front_start <= {1'b0, run_start};
      end else if (held_valid) begin
        front_start <= {1'b0, held_index, 2'd0};
      end else begin
        front_start <= {{1'b0, last_index} + 10'd1, 2'd0};
      end
    end
  end
  assign front_line = line_number;
  assign front_stale = line_stale;

  assign extract_active = tok_valid | (held_valid & ~dropping);
  assign extract_waiting = beat_ready & ~beat_valid;
  assign extract_held = held_valid & ~dropping & emit_token & ~output_free;

endmodule
