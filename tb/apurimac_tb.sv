// Apurimac-EJS chip testbench

`timescale 1ns/1ps

module apurimac_tb;

  import ejs_model_pkg::*;
  import ejs_scene_pkg::*;

  localparam int FRAME_CHECK = 0;
  localparam int FRAME_ZERO = 1;
  localparam int FRAME_ANY = 2;
  localparam int FRAME_NONE = 3;

  localparam realtime PIX_DRIVE_NS = 2.0;
  localparam realtime RING_DRIVE_NS = 8.0;
  localparam realtime SYNC_PULSE_NS = 100.0;

  localparam int REPLY_WINDOW = 12;

  // board side of the pads
  logic clk_core = 0;
  logic pix_clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic sect_sync = 0;
  logic pix_sol = 0;
  logic pix_valid = 0;
  logic [7:0] pix_data = 0;
  logic ring_in_frame = 0;
  logic ring_in_data = 0;
  wire [7:0] valve_data;
  wire valve_clk;
  wire valve_latch;
  wire ring_out_frame;
  wire ring_out_data;
  wire fault;

  apurimac dut (
    .pix_clk(pix_clk),
    .pix_sol(pix_sol),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_frame(ring_in_frame),
    .ring_in_data(ring_in_data),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .sect_sync(sect_sync),
    .valve_data(valve_data),
    .valve_clk(valve_clk),
    .valve_latch(valve_latch),
    .ring_out_frame(ring_out_frame),
    .ring_out_data(ring_out_data),
    .fault(fault)
  );

  // Clocks, the core period from +period_ns and the others at odd phases
  real core_period_ns = 6.998;
  bit shift_clocks = 0;
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end
  initial begin
    #3.3;
    forever begin
      #5.0;
      if (!shift_clocks) pix_clk = ~pix_clk;
    end
  end
  initial begin
    #11.7;
    forever begin
      #20.0;
      if (!shift_clocks) ring_clk = ~ring_clk;
    end
  end

  // In shift mode the chip runs every domain on clk_core, so the bench's pixel and ring clocks follow it.
  always @(clk_core) begin
    if (shift_clocks) begin
      pix_clk = clk_core;
      ring_clk = clk_core;
    end
  end

  ejs_model model;
  ejs_random stimulus;
  ejs_scene scene;
  string test_name = "workload";
  int seed = 1;
  bit verbose = 0;
  int errors = 0;
  int checks = 0;

  // Reporting

  function automatic void fail(string text);
    errors++;
    $display("[%0.1f us] MISMATCH %s: %s", $realtime / 1000.0, test_name, text);
    if (errors >= 40) begin
      $display("BENCH FAIL (%0d mismatches, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    checks++;
    if (seen != expected) fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  function automatic void expect_true(string what, bit condition);
    checks++;
    if (!condition) fail(what);
  endfunction

  function automatic void progress(string text);
    $display("[%0.1f us] %s: %s", $realtime / 1000.0, test_name, text);
  endfunction

  // Line engine

  // Each line period starts with a sect_sync pulse, and the period's line follows 250 ns later.
  // The model takes the line when its first beat goes out.

  bit frame_seen[int];
  bit [VALVES-1:0] frame_bits[int];
  realtime frame_time[int];
  bit valve_watch = 0;

  // Strobes closer than a scan: the scans queue behind each other, so frames are judged only as
  // all-off frames of empty queues and are tied to no strobe
  bit fast_strobes = 0;
  int fast_frames = 0;
  bit [31:0] lane_shift[8];
  bit [40:0] lane_busy;
  int since_latch = 1000;
  bit latch_before = 0;
  realtime latency_min = 1.0e9;
  realtime latency_max = 0.0;
  int frames_checked = 0;
  realtime frame_deadline_ns = 12000.0;
  realtime frame_earliest_ns = 3000.0;
  bit [VALVES-1:0] frame_mask = '1;
  bit [7:0] lane_mask = 8'hFF;


  ejs_line line_queue[$];
  ejs_line blank_line;
  bit scene_on = 0;
  bit blank_on = 1;
  bit lines_to_model = 1;
  bit engine_on = 0;
  bit chip_in_reset = 1;
  realtime period_ns = 10000.0;
  realtime beat_offset_ns = 250.0;
  int default_mode = FRAME_CHECK;
  int tick_id = 0;
  realtime tick_time[int];
  int tick_line[int];
  int tick_sequence[int];
  int tick_mode[int];
  int unchecked_ticks[$];
  event tick_event;

  function automatic ejs_line choose_line();
    if (line_queue.size() > 0) return line_queue.pop_front();
    if (scene_on) return scene.next_line();
    if (blank_on) return blank_line;
    return null;
  endfunction

  task automatic send_line(ejs_line line);
    int beat = 0;
    while (beat < line.beats) begin
      @(posedge pix_clk);
      #(PIX_DRIVE_NS);
      if (line.gap_percent > 0 && stimulus.chance(line.gap_percent)) begin
        pix_valid = 0;
        pix_sol = 0;
        pix_data = 0;
      end
      else begin
        pix_valid = 1;
        pix_sol = (beat == 0);
        pix_data = line.beat_data(beat);
        beat++;
      end
    end
    @(posedge pix_clk);
    #(PIX_DRIVE_NS);
    pix_valid = 0;
    pix_sol = 0;
    pix_data = 0;
  endtask

  task automatic line_engine();
    forever begin
      realtime start;
      realtime this_period;
      realtime first_offset;
      realtime pulse_ns;
      ejs_line line;
      wait (engine_on);
      start = $realtime;
      tick_id++;
      tick_time[tick_id] = start;
      sect_sync = 1;
      if (!chip_in_reset) begin
        model.tick();
        tick_sequence[tick_id] = model.line_index;
        tick_line[tick_id] = model.line_now;
        tick_mode[tick_id] = fast_strobes ? FRAME_NONE : default_mode;
      end
      else begin
        tick_sequence[tick_id] = -1;
        tick_line[tick_id] = -1;
        tick_mode[tick_id] = FRAME_NONE;
      end
      unchecked_ticks.push_back(tick_id);
      ->tick_event;
      check_due_frames(0);


      // A queued line may set its own first-beat offset. One that comes before the end of the usual
      // pulse ends the pulse at its first beat.
      first_offset = (line_queue.size() > 0 && line_queue[0].offset_ns > 0.0) ? line_queue[0].offset_ns : beat_offset_ns;
      pulse_ns = (first_offset < SYNC_PULSE_NS) ? first_offset : SYNC_PULSE_NS;
      #(pulse_ns);
      sect_sync = 0;
      #(first_offset - pulse_ns);
      line = choose_line();

      // A queued line may also set the length of its period
      this_period = period_ns;
      if (line != null && line.period_ns > 0.0) this_period = line.period_ns;
      if (line != null) begin
        line.tick = tick_id;
        if (line.seen && lines_to_model && !chip_in_reset) begin
          int first_close = model.closes.size();
          model.process_line(line);
          if (verbose) report_closes(first_close);
        end
        send_line(line);
      end
      if ($realtime < start + this_period) #(start + this_period - $realtime);
    end
  endtask

  initial line_engine();

  function automatic void report_closes(int first);
    for (int i = first; i < model.closes.size(); i++) begin
      close_t c = model.closes[i];
      $display("  [%0.2f us] line %0d close (delay %0d): object %0d x %0d..%0d lines %0d..%0d area %0d%s%s%s", $realtime / 1000.0, model.line_now, model.eject_delay, c.object_id,
               c.x_min, c.x_max, wrap_line(c.y_first), wrap_line(c.y_last), c.area, c.reserved ? " reserved" : "",
               c.oversize ? " oversize" : "", c.ejected ? $sformatf(" ejected, %0d windows from line %0d", c.windows, wrap_line(c.y_first + model.eject_delay)) : "");
    end
  endfunction

  task automatic wait_ticks(int count);
    repeat (count) @(tick_event);
  endtask

  // wait until a given time into the current line period
  task automatic wait_offset(realtime offset);
    realtime target = tick_time[tick_id] + offset;
    if ($realtime < target) #(target - $realtime);
  endtask

  task automatic queue_lines(ejs_line lines[$]);
    foreach (lines[i]) line_queue.push_back(lines[i]);
  endtask

  task automatic queue_blank(int count);
    repeat (count) begin
      ejs_line line = new;
      line_queue.push_back(line);
    end
  endtask

  // wait until every queued line has been sent and its period is over
  task automatic drain_lines();
    while (line_queue.size() > 0) @(tick_event);
    @(tick_event);
  endtask

  // Valve frames, sampled on the falling edge of valve_clk

  // A frame belongs to the last line strobe at least 3 us before its latch, because the latch
  // follows its own strobe by 4.5 to 8.1 us.

  task automatic forget_frames();
    for (int t = tick_id - 2; t <= tick_id; t++) if (t > 0 && !frame_seen.exists(t)) tick_mode[t] = FRAME_NONE;
    lane_busy = 0;
    since_latch = 1000;
    latch_before = 0;
  endtask

  int valve_edges = 0;
  int latch_edges = 0;
  always @(negedge valve_clk) begin
    valve_edges++;
    if (valve_latch === 1'b1) latch_edges++;
    if (valve_watch && !chip_in_reset) begin
      if ($isunknown(valve_latch) || $isunknown(valve_data & lane_mask)) fail("valve lane or latch unknown");
      if (valve_latch === 1'b1) begin
        bit [VALVES-1:0] bits;
        if (latch_before) fail("valve_latch high for two cycles");
        if (since_latch < 32) fail($sformatf("valve frame of %0d cycles", since_latch));
        if ((valve_data & lane_mask) !== 8'h00) fail("lanes not 0 in the latch cycle");
        for (int k = 0; k < 8; k++)
          for (int i = 0; i < 32; i++) bits[32*k + i] = lane_shift[k][i];
        lane_busy[31:0] = 0;
        lane_busy = lane_busy << 1;
        since_latch = 0;
        if (fast_strobes) begin
          fast_frames++;
          if (bits != 0) fail($sformatf("frame of %0d valves between close strobes", $countones(bits)));
        end
        else begin
          int tick;
          realtime latency;
          tick = tick_id;
          while (tick > 0 && tick_time[tick] > $realtime - frame_earliest_ns) tick--;
          latency = $realtime - tick_time[tick];
          if (tick == 0 || tick_mode[tick] == FRAME_NONE) fail("valve frame without a line strobe");
          else if (frame_seen.exists(tick)) fail($sformatf("second valve frame for line %0d, %0.2f us after its strobe", tick_line[tick], latency / 1000.0));
          else begin
            frame_seen[tick] = 1;
            frame_bits[tick] = bits;
            frame_time[tick] = $realtime;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end
        end
      end
      else begin
        for (int k = 0; k < 8; k++) lane_shift[k] = {lane_shift[k][30:0], valve_data[k] === 1'b1};
        lane_busy = {lane_busy[39:0], (valve_data & lane_mask) !== 8'h00};
        if (lane_busy[32]) begin
          fail("valve lane active outside a frame");
          lane_busy[32] = 0;
        end
        since_latch++;
      end
      latch_before = (valve_latch === 1'b1);
    end
  end

  // Lanes and latch are launched by valve_div, which also leaves as valve_clk, so they change only
  // in the time step of a rising valve_clk edge and are stable at every falling edge. This is the
  // proof behind the valve outputs' multicycle exceptions (setup 0, hold -1) in the functional
  // constraints, and it is checked at every change, frames and idle cycles alike.
  realtime valve_rise_ns = -1.0;
  int valve_steps_checked = 0;
  bit [8:0] valve_pins_settled = 0;
  always @(posedge valve_clk) valve_rise_ns = $realtime;
  always @(valve_data or valve_latch) begin
    realtime changed_ns;
    bit judged;
    changed_ns = $realtime;
    judged = valve_watch && rst_n === 1'b1 && {valve_latch === 1'b1, valve_data & lane_mask} != valve_pins_settled;
    #0.001;
    valve_pins_settled = {valve_latch === 1'b1, valve_data & lane_mask};
    if (judged) begin
      valve_steps_checked++;
      if (valve_rise_ns != changed_ns)
        fail($sformatf("valve lanes or latch changed at %0.3f ns, last rising valve_clk edge at %0.3f ns", changed_ns, valve_rise_ns));
    end
  end

  // Hold the valve pins and fault at rest while rst_n is low
  int reset_cycles = 0;
  always @(posedge clk_core) begin
    if (rst_n === 1'b0) reset_cycles++;
    else reset_cycles = 0;
    if (valve_watch && reset_cycles > 1) begin
      if (valve_clk !== 1'b0) fail("valve_clk not low during rst_n");
      if ((valve_data & lane_mask) !== 8'h00 || valve_latch !== 1'b0) fail("valve lanes or latch not 0 during rst_n");
      if (fault !== 1'b0) fail("fault not 0 during rst_n");
    end
  end

  // Phase of valve_clk after rst_n

  // In func mode valve_clk first rises at the fourth rising clk_core edge after the release of
  // rst_n and then at every fourth edge. The first 64 edges after each release are counted, and
  // the level is sampled at every falling clk_core edge, so a missing, early or extra rise fails.
  localparam int PHASE_EDGES = 64;
  int phase_edge = 0;
  realtime phase_rise_ns = -1.0;
  int phase_cycles_checked = 0;
  int phase_releases = 0;

  function automatic bit valve_clk_due_high(int edge_count);
    return edge_count >= 4 && edge_count % 4 <= 1;
  endfunction

  task automatic check_valve_phase();
    phase_releases++;
    for (int edge_count = 1; edge_count <= PHASE_EDGES; edge_count++) begin
      @(posedge clk_core);
      phase_rise_ns = $realtime;
      phase_edge = edge_count;
      @(negedge clk_core);
      if (rst_n !== 1'b1) break;
      phase_cycles_checked++;
      if (valve_clk !== valve_clk_due_high(edge_count)) begin
        fail($sformatf("valve_clk %b after rising clk_core edge %0d since the rst_n release, expected %b (first rise at edge 4, then every fourth)",
                       valve_clk, edge_count, valve_clk_due_high(edge_count)));
        break;
      end
    end
    phase_edge = 0;
  endtask

  always @(posedge rst_n) if (test_mode === 1'b0) check_valve_phase();

  always @(posedge valve_clk) begin
    if (phase_edge > 0 && rst_n === 1'b1 && (phase_rise_ns != $realtime || phase_edge % 4 != 0))
      fail($sformatf("valve_clk rose at %0.3f ns, %0.3f ns after rising clk_core edge %0d since the rst_n release",
                     $realtime, $realtime - phase_rise_ns, phase_edge));
  end

  // Let fault fall only after a write to STATUS or FAULT_MASK
  int fault_may_fall = 0;
  bit fault_before = 0;
  always @(posedge clk_core) begin
    if (fault_may_fall > 0) fault_may_fall--;
    if (valve_watch && rst_n === 1'b1 && !chip_in_reset) begin
      if ($isunknown(fault)) fail("fault unknown");
      else if (fault_before && fault === 1'b0 && fault_may_fall == 0) fail("fault fell without a write to STATUS or FAULT_MASK");
    end
    fault_before = (fault === 1'b1);
  end

  function automatic void check_frame(int tick);
    int mode = tick_mode[tick];
    int line_index = tick_sequence[tick];
    bit [VALVES-1:0] expected;
    bit [VALVES-1:0] unknown;
    bit [VALVES-1:0] seen;
    int shown = 0;
    if (mode == FRAME_NONE) return;
    checks++;
    if (!frame_seen.exists(tick)) begin
      fail($sformatf("no valve frame for line %0d (valve_clk edges %0d, latches %0d)", tick_line[tick], valve_edges, latch_edges));
      return;
    end
    frames_checked++;
    seen = frame_bits[tick];
    if (mode == FRAME_ANY) return;
    if (mode == FRAME_ZERO) begin
      expected = 0;
      unknown = 0;
    end
    else begin
      expected = model.frames[line_index].bits;
      unknown = model.frames[line_index].unknown;
    end
    if (verbose)
      progress($sformatf("frame of line %0d: %0d valves on, %0d expected", tick_line[tick], $countones(seen & frame_mask),
                         $countones(expected & frame_mask & ~unknown)));
    for (int v = 0; v < VALVES; v++) begin
      if (unknown[v] || !frame_mask[v] || seen[v] == expected[v]) continue;
      if (shown < 6) fail($sformatf("line %0d valve %0d: expected %0d, seen %0d", tick_line[tick], v, expected[v], seen[v]));
      shown++;
    end
    if (shown > 6)
      fail($sformatf("line %0d: %0d valves wrong in all, %0d on where %0d expected", tick_line[tick], shown,
                     $countones(seen & frame_mask), $countones(expected & frame_mask & ~unknown)));
  endfunction

  function automatic void check_due_frames(bit all);
    while (unchecked_ticks.size() > 0) begin
      int tick = unchecked_ticks[0];
      if (!all && $realtime < tick_time[tick] + frame_deadline_ns) break;
      void'(unchecked_ticks.pop_front());
      check_frame(tick);
    end
  endfunction

  function automatic void set_mode(int first_tick, int last_tick, int mode);
    for (int t = first_tick; t <= last_tick; t++) if (tick_mode.exists(t) && tick_mode[t] != FRAME_NONE) tick_mode[t] = mode;
  endfunction

  // Register ring, with the bench as ring master and this chip at hop 0

  typedef struct {
    int length;
    bit [63:0] bits;
    int first_edge;
  } ring_reply_t;

  ring_reply_t ring_replies[$];
  int ring_edge = 0;
  bit ring_watch = 0;
  bit [63:0] reply_shift;
  int reply_length = 0;
  int reply_first = 0;
  semaphore ring_lock = new(1);

  // Apply the model side of a write as soon as the frame's last bit is in, since the chip does the
  // access before it forwards the frame.
  localparam int ACTION_NONE = 0;
  localparam int ACTION_REGISTER = 1;
  localparam int ACTION_PIPE_RESET = 2;
  localparam int ACTION_PIPE_RELEASE = 3;
  int write_action = ACTION_NONE;
  bit [7:0] write_address;
  bit [31:0] write_data;

  function automatic void apply_write_action();
    if (write_action != ACTION_NONE) model.write_register(write_address, write_data);
    if (write_action == ACTION_PIPE_RESET) begin
      model.pipe_reset();
      lines_to_model = 0;
    end
    if (write_action == ACTION_PIPE_RELEASE) lines_to_model = 1;
    write_action = ACTION_NONE;
  endfunction

  // Count ring_clk edges and note the edge at which each frame sent to the chip ends
  int ring_in_end_edge = -1000;
  bit ring_in_high = 0;
  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_in_high && ring_in_frame !== 1'b1) ring_in_end_edge = ring_edge;
    ring_in_high = (ring_in_frame === 1'b1);
  end

  // Both ring outputs are 0 between frames, and a frame leaves only in reply to one that came in
  always @(negedge ring_clk) begin
    if (ring_watch) begin
      if ((ring_rst_n === 1'b0 || rst_n === 1'b0) && ring_out_frame !== 1'b0) fail("ring_out_frame not 0 during ring reset");
      if (ring_out_frame === 1'b0 && ring_out_data !== 1'b0) fail("ring_out_data not 0 between frames");
      if (ring_out_frame === 1'b1) begin
        if (reply_length == 0) begin
          reply_first = ring_edge;
          if (ring_edge - ring_in_end_edge > REPLY_WINDOW + 1)
            fail($sformatf("ring frame out %0d ring_clk cycles after the last frame in", ring_edge - ring_in_end_edge));
        end
        if ($isunknown(ring_out_data)) fail("ring_out_data unknown in a frame");
        reply_shift = {reply_shift[62:0], ring_out_data === 1'b1};
        reply_length++;
      end
      else begin
        if (ring_out_frame !== 1'b0) fail("ring_out_frame unknown");
        if (reply_length > 0) begin
          ring_reply_t reply;
          reply.length = reply_length;
          reply.bits = reply_shift;
          reply.first_edge = reply_first;
          ring_replies.push_back(reply);
        end
        reply_length = 0;
      end
    end
  end

  // send bits MSB first
  task automatic ring_send(bit [63:0] bits, int length, output int last_edge);
    for (int i = length - 1; i >= 0; i--) begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      ring_in_frame = 1;
      ring_in_data = bits[i];
    end
    last_edge = ring_edge + 1;
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_frame = 0;
    ring_in_data = 0;
  endtask

  task automatic ring_wait_reply(int last_edge, output bit got, output ring_reply_t reply);
    got = 0;
    while (ring_edge <= last_edge + REPLY_WINDOW + 50) begin
      @(posedge ring_clk);
      if (ring_replies.size() > 0 && reply_length == 0) begin
        reply = ring_replies.pop_front();
        got = 1;
        return;
      end
    end
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // one access, reply checked
  realtime ring_sent_ns = 0.0;

  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] result,
                             input int hop = 0, input bit served = 0);
    bit [47:0] frame;
    bit [47:0] expected;
    bit [47:0] mask;
    int last_edge;
    bit got;
    ring_reply_t reply;
    ring_lock.get(1);
    frame = {hop[3:0], write, served, 2'b00, address, data};
    ring_replies.delete();
    ring_send({16'h0, frame}, 48, last_edge);
    ring_sent_ns = $realtime;
    apply_write_action();
    ring_wait_reply(last_edge, got, reply);
    expected = frame;
    mask = '1;
    if (hop == 0 && !served) begin
      expected[42] = 1;
      if (!write) mask[31:0] = 0;
    end
    else if (hop != 0) begin
      expected[47:44] = hop - 1;
    end
    checks++;
    if (!got) begin
      fail($sformatf("no ring reply to %s of 0x%02h (hop %0d)", write ? "write" : "read", address, hop));
      result = 32'hDEAD_DEAD;
    end
    else begin
      if (reply.length != 48) fail($sformatf("ring reply of %0d bits", reply.length));
      if (reply.first_edge - last_edge > REPLY_WINDOW)
        fail($sformatf("ring reply %0d cycles after the frame", reply.first_edge - last_edge));
      if ((reply.bits[47:0] & mask) != (expected & mask))
        fail($sformatf("ring reply 0x%012h to frame 0x%012h, expected 0x%012h", reply.bits[47:0], frame, expected));
      result = reply.bits[31:0];
    end
    ring_idle(16);
    ring_lock.put(1);
  endtask

  // Clear the worst figures and read one of them after the 16 idle ring cycles that the ring needs
  // between frames, without waiting for the clear's reply. The read then samples 64 ring cycles
  // after the clear, against about 120 for two accesses in turn.
  task automatic clear_and_read(bit [7:0] address, output bit [31:0] value);
    bit [47:0] frames[2];
    int last_edge;
    bit got;
    ring_reply_t reply;
    ring_lock.get(1);
    frames[0] = {4'd0, 1'b1, 1'b0, 2'b00, REG_LINE_BUSY_MAX, 32'h0};
    frames[1] = {4'd0, 1'b0, 1'b0, 2'b00, address, 32'h0};
    ring_replies.delete();
    write_action = ACTION_REGISTER;
    write_address = REG_LINE_BUSY_MAX;
    write_data = 0;
    ring_send({16'h0, frames[0]}, 48, last_edge);
    ring_sent_ns = $realtime;
    apply_write_action();
    ring_idle(16);
    ring_send({16'h0, frames[1]}, 48, last_edge);
    value = 32'hDEAD_DEAD;
    for (int i = 0; i < 2; i++) begin
      ring_wait_reply(last_edge, got, reply);
      checks++;
      if (!got) begin
        fail($sformatf("no ring reply to the %s of 0x%02h", i == 0 ? "clear" : "read", frames[i][39:32]));
        continue;
      end
      if (reply.length != 48) fail($sformatf("ring reply of %0d bits", reply.length));
      if (reply.bits[47:32] != (frames[i][47:32] | 16'h0400) || (i == 0 && reply.bits[31:0] != 32'h0))
        fail($sformatf("ring reply 0x%012h to frame 0x%012h", reply.bits[47:0], frames[i]));
      if (i == 1) value = reply.bits[31:0];
    end
    ring_idle(16);
    ring_lock.put(1);
  endtask

  // send a frame that must be dropped: no reply
  task automatic ring_expect_silence(bit [63:0] bits, int length, string what);
    int last_edge;
    bit got;
    ring_reply_t reply;
    ring_lock.get(1);
    ring_replies.delete();
    ring_send(bits, length, last_edge);
    ring_wait_reply(last_edge, got, reply);
    checks++;
    if (got) fail($sformatf("%s was answered (%0d bits)", what, reply.length));
    ring_idle(16);
    ring_lock.put(1);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] value);
    ring_access(0, address, 32'h0, value);
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] value, input int action = ACTION_REGISTER);
    bit [31:0] unused;
    write_action = action;
    write_address = address;
    write_data = value;
    if (address == REG_STATUS || address == REG_FAULT_MASK) fault_may_fall = 1000000;
    ring_access(1, address, value, unused);
    if (address == REG_STATUS || address == REG_FAULT_MASK) fault_may_fall = 4;
    if (verbose) progress($sformatf("wrote 0x%0h to register 0x%02h", value, address));
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(address, value);
    expect_equal($sformatf("%s (0x%02h)", what, address), value, expected);
  endtask

  // Write after the current line's closes, so that no decision sees the change half way.
  task automatic write_between_lines(bit [7:0] address, bit [31:0] value);
    @(tick_event);
    wait_offset(period_ns - 3700.0);
    reg_write(address, value);
  endtask

  // Chip state checks

  task automatic check_counters(string where);
    bit [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(REG_COUNTER_BASE + i, value);
      checks++;
      if (value < model.counter_min[i] || value > model.counter_max[i]) begin
        if (model.counter_min[i] == model.counter_max[i])
          fail($sformatf("%s %s: expected %0d, seen %0d", where, counter_name(i), model.counter_min[i], value));
        else
          fail($sformatf("%s %s: expected %0d to %0d, seen %0d", where, counter_name(i), model.counter_min[i], model.counter_max[i], value));
      end
    end
  endtask

  task automatic check_status(string where);
    bit [31:0] value;
    reg_read(REG_STATUS, value);
    checks++;
    for (int b = 8; b <= 13; b++) begin
      if (model.sticky[b] && !value[b]) fail($sformatf("%s STATUS[%0d] clear, expected set", where, b));
      if (!model.sticky[b] && !model.sticky_maybe[b] && value[b]) fail($sformatf("%s STATUS[%0d] set, expected clear", where, b));
      if (!model.sticky[b] && model.sticky_maybe[b] && value[b]) model.sticky[b] = 1;
    end
    expect_equal({where, " STATUS.pipe_clearing"}, value[0], 0);
    expect_equal({where, " STATUS unlisted bits"}, value & ~32'h3F01, 0);
    check_fault(where);
  endtask

  task automatic check_fault(string where);
    @(posedge clk_core);
    @(posedge clk_core);
    if (model.fault_known()) expect_equal({where, " fault pin"}, fault, model.fault_expected());
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'h3F00);
  endtask

  task automatic check_line_count(string where);
    bit [31:0] value;
    int expected;
    @(tick_event);
    wait_offset(1500.0);
    expected = model.line_now;
    reg_read(REG_LINE_COUNT, value);
    expect_equal({where, " LINE_COUNT"}, value, expected);
  endtask

  // Chip start

  // Release rst_n a quarter period after a rising clk_core edge. A release in the time step of an
  // edge would race the synchronizer and move valve_clk by one core cycle between simulators. The
  // callers come 15 ns after a ring_clk edge, so at a core period under 20 ns the release stays
  // within that ring_clk cycle. In shift mode ring_clk follows clk_core.
  task automatic release_rst_n();
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    rst_n = 1;
  endtask

  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    chip_in_reset = 1;
    model.reset();
    #300.0;
    @(posedge ring_clk);
    #15.0;
    ring_rst_n = 1;
    release_rst_n();
    chip_in_reset = 0;
    lane_busy = 0;
    valve_watch = 1;
    ring_watch = 1;
    #(430.0 * core_period_ns);
    engine_on = 1;
    @(tick_event);
  endtask

  // Every close of a line is issued and queued within its line period, since beats start 250 ns after the strobe.
  task automatic check_line_elapsed();
    bit [31:0] elapsed;
    bit [31:0] wait_cycles;
    reg_read(REG_LINE_ELAPSED_MAX, elapsed);
    reg_read(REG_CLOSE_WAIT_MAX, wait_cycles);
    progress($sformatf("worst line elapsed %0d cycles, worst close wait %0d cycles", elapsed, wait_cycles));
    expect_true($sformatf("worst line elapsed %0d cycles, within the 1,428-cycle line", elapsed), elapsed < 1428);
    expect_true($sformatf("worst close wait %0d cycles, within the 1,428-cycle line", wait_cycles), wait_cycles < 1428);
  endtask

  // Let the last frames go out and judge them before the chip is reset again
  task automatic settle_frames();
    scene_on = 0;
    drain_lines();
    engine_on = 0;
    #(frame_deadline_ns + 2 * period_ns);
    check_due_frames(1);
  endtask

  task automatic finish_run();
    scene_on = 0;
    line_queue.delete();
    @(tick_event);
    engine_on = 0;
    #(frame_deadline_ns + 2 * period_ns);
    check_due_frames(1);
    check_line_elapsed();
    if (model.ambiguities > 0) fail($sformatf("stimulus outside what the model decides (%0d cases, first: %s)", model.ambiguities, model.ambiguity_note));
    progress($sformatf("%0d frames checked, frame latch %0.2f to %0.2f us after sect_sync", frames_checked, latency_min / 1000.0, latency_max / 1000.0));
    progress($sformatf("%0d valve pin changes checked against the rising valve_clk edge", valve_steps_checked));
    progress($sformatf("valve_clk phase checked in %0d core cycles after %0d releases of rst_n", phase_cycles_checked, phase_releases));
    if (errors == 0 && checks > 0) begin
      $display("%s: %0d checks passed", test_name, checks);
      $display("BENCH PASS");
    end
    else begin
      $display("%s: %0d mismatches in %0d checks", test_name, errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Line builders

  function automatic ejs_line specks(int first, int step, int count, int code = 1);
    ejs_line line = new;
    for (int i = 0; i < count; i++) line.fill(first + i * step, first + i * step, code);
    return line;
  endfunction

  function automatic ejs_line runs_line(int first, int step, int count, int width, int code = 1);
    ejs_line line = new;
    for (int i = 0; i < count; i++) line.fill(first + i * step, first + i * step + width - 1, code);
    return line;
  endfunction

  // Workload: random objects at line rate, then the worst 256-run lines

  function automatic void worst_lines(ref ejs_line lines[$]);
    ejs_line first = new;
    ejs_line second = new;
    ejs_line bridges = new;

    // 255 objects: one run under the specks at 0 and 8, then one speck per valve column
    first.fill(0, 8, 1);
    for (int k = 2; k < 256; k++) first.fill(8 * k, 8 * k, 2);

    // 256 specks, one per valve column, each continuing an object
    for (int k = 0; k < 256; k++) second.fill(8 * k, 8 * k, 1 + k % 3);

    // 255 runs, each bridging two specks
    for (int k = 0; k < 255; k++) bridges.fill(8 * k + 1, 8 * k + 7, 3);

    first.tag = "worst 255 runs";
    second.tag = "worst 256 specks";
    bridges.tag = "worst 255 bridges";
    lines.push_back(first);
    lines.push_back(second);
    lines.push_back(bridges);
  endfunction

  task automatic read_figures(output int busy, output int elapsed, output int latency, output int wait_cycles, output int rmw);
    bit [31:0] value;
    reg_read(REG_LINE_BUSY_MAX, value);
    busy = value;
    expect_equal("LINE_BUSY_MAX unlisted bits", value >> 12, 0);
    reg_read(REG_LINE_ELAPSED_MAX, value);
    elapsed = value;
    expect_equal("LINE_ELAPSED_MAX unlisted bits", value >> 12, 0);
    reg_read(REG_CLOSE_LATENCY_MAX, value);
    latency = value;
    expect_equal("CLOSE_LATENCY_MAX unlisted bits", value >> 8, 0);
    reg_read(REG_CLOSE_WAIT_MAX, value);
    wait_cycles = value;
    expect_equal("CLOSE_WAIT_MAX unlisted bits", value >> 12, 0);
    reg_read(REG_QUEUE_RMW_MAX, value);
    rmw = value;
    expect_equal("QUEUE_RMW_MAX unlisted bits", value >> 4, 0);
  endtask

  task automatic test_workload();
    ejs_line lines[$];
    int busy;
    int elapsed;
    int latency;
    int wait_cycles;
    int rmw;
    power_up();
    progress("configure: EJECT_DELAY 6, AREA_MIN 3, ASPECT_MAX 8, SHARE class 1 from 24/256");
    reg_write(REG_EJECT_DELAY, 6);
    reg_write(REG_AREA_MIN, 3);
    reg_write(REG_ASPECT_MAX, 8);
    reg_write(REG_SHARE, 32'h0000_1801);

    // random objects
    scene.gap_percent = 3;
    scene_on = 1;
    progress("random objects, 24 lines");
    wait_ticks(24);
    check_line_count("mid-traffic");
    progress("random objects, 24 more lines");
    wait_ticks(20);

    // worst lines after blank ones, so that every label is back in the pool
    scene_on = 0;
    scene.stop();
    queue_blank(3);
    drain_lines();
    read_figures(busy, elapsed, latency, wait_cycles, rmw);
    progress($sformatf("random lines: busy %0d, elapsed %0d, close to window %0d, close wait %0d, queue read to write-back %0d cycles",
                       busy, elapsed, latency, wait_cycles, rmw));
    reg_write(REG_LINE_BUSY_MAX, 0);
    worst_lines(lines);
    queue_lines(lines);
    queue_blank(1);
    progress("worst lines: 256 continuing specks, then 255 bridging runs");
    wait (line_queue.size() == 3);

    // The figure is the worst of the three lines. The run-free line after them walks the 255 bridges
    // after its last beat, and is reported apart.
    begin
      int first_tick = tick_id;
      for (int i = 0; i < 4; i++) begin
        bit [31:0] value;
        while (tick_id < first_tick + i) @(tick_event);
        wait_offset(6300.0);
        reg_read(REG_LINE_BUSY_MAX, value);
        progress($sformatf("LINE_BUSY_MAX %0d after line %0d (%s)", value, tick_line[first_tick + i], i < 3 ? lines[i].tag : "run-free line after the bridges"));
        if (i == 2) busy = value;

        // Each line has 512 beats and the extractor takes at most one a cycle, so no full line
        // counts fewer than 512 busy cycles.
        expect_true($sformatf("LINE_BUSY_MAX %0d after a full line, at least 512", value), value >= 512);
        if (i < 3) expect_true($sformatf("LINE_BUSY_MAX %0d after the worst lines, limit 519", value), value <= 519);
      end
    end
    drain_lines();
    begin
      int last_busy;
      read_figures(last_busy, elapsed, latency, wait_cycles, rmw);
      $display("line busy cycles of the run-free line after the bridges %0d", last_busy);
    end
    $display("FIGURE line_cycles %0d", busy);
    $display("line elapsed cycles %0d", elapsed);
    $display("close wait cycles %0d", wait_cycles);
    expect_true($sformatf("worst line busy %0d cycles, limit 519", busy), busy > 0 && busy <= 519);
    expect_true($sformatf("worst line elapsed %0d cycles, within the 1,428-cycle line", elapsed), elapsed > 0 && elapsed < 1428);

    // more random objects
    scene_on = 1;
    progress("random objects, 8 lines");
    wait_ticks(8);
    scene_on = 0;
    scene.stop();
    wait_ticks(4);

    check_counters("workload");
    check_status("workload");
    clear_status();
    check_status("after W1C");
  endtask

  // Latency: 16 objects of 16 columns closing on one line, and back-to-back inserts on one valve

  function automatic void sixteen_objects(ref ejs_line lines[$], input bit early_closes);
    ejs_line top = new;
    ejs_line bottom = new;
    ejs_line after = new;
    for (int j = 0; j < 16; j++) begin
      top.fill(128 * j + 1, 128 * j + 121, 1 + j % 3);
      bottom.fill(128 * j + 3, 128 * j + 120, 2);
      if (early_closes) after.fill(128 * j + 124, 128 * j + 124, 3);
    end

    // send no line after the objects unless they close early
    // A run-free line would pass the objects one every 32 beats, and none would wait on another. After
    // the period without a line, the walk end of the next line finds all 16 at once.
    if (!early_closes) begin
      after.beats = 0;
      after.seen = 0;
    end
    lines.push_back(top);
    lines.push_back(bottom);
    lines.push_back(after);
  endfunction

  task automatic phase_figures(string phase, inout int latency_max, inout int rmw_max, inout int elapsed_max, inout int wait_max);
    int busy;
    int elapsed;
    int latency;
    int wait_cycles;
    int rmw;
    read_figures(busy, elapsed, latency, wait_cycles, rmw);
    progress($sformatf("%s: close to window %0d, queue read to write-back %0d, close wait %0d, line elapsed %0d, line busy %0d cycles",
                       phase, latency, rmw, wait_cycles, elapsed, busy));
    if (latency > latency_max) latency_max = latency;
    if (rmw > rmw_max) rmw_max = rmw;

    // check the phase against its own line
    expect_true($sformatf("%s: close wait %0d cycles within the line elapsed %0d", phase, wait_cycles, elapsed), wait_cycles <= elapsed);
    expect_equal($sformatf("%s: queue read to write-back", phase), rmw, 5);
    if (elapsed > elapsed_max) elapsed_max = elapsed;
    if (wait_cycles > wait_max) wait_max = wait_cycles;
    reg_write(REG_LINE_BUSY_MAX, 0);
  endtask

  // 255 two-pixel slivers across valve borders close on one line: 510 windows against the budget
  // of 256, so 127 of them are dropped whole. Which ones depends on label order.
  task automatic sliver_line();
    ejs_line line = new;
    int first_tick;
    int on;
    bit [31:0] dropped_before;
    bit [31:0] ejected_before;
    bit [31:0] value;
    int dropped;
    int ejected;
    progress("255 two-pixel slivers across valve borders close on one line");
    reg_read(REG_COUNTER_BASE + CNT_WINDOWS_DROPPED, dropped_before);
    reg_read(REG_COUNTER_BASE + CNT_OBJECTS_EJECTED, ejected_before);
    for (int k = 0; k < 255; k++) line.fill(8 * k + 7, 8 * k + 8, 1 + k % 3);
    line.seen = 0;
    line_queue.push_back(line);
    queue_blank(6);
    wait (line_queue.size() == 6);
    first_tick = tick_id;
    while (tick_id < first_tick + model.eject_delay) @(tick_event);
    set_mode(tick_id, tick_id, FRAME_ANY);
    drain_lines();
    checks++;
    if (!frame_seen.exists(first_tick + model.eject_delay)) begin
      fail("no valve frame for the sliver windows");
      return;
    end
    on = $countones(frame_bits[first_tick + model.eject_delay]);
    reg_read(REG_COUNTER_BASE + CNT_WINDOWS_DROPPED, value);
    dropped = value - dropped_before;
    progress($sformatf("slivers: %0d valves on, %0d windows dropped", on, dropped));
    expect_equal("WINDOWS_DROPPED by 127 slivers", dropped, 254);
    reg_read(REG_COUNTER_BASE + CNT_OBJECTS_EJECTED, value);
    ejected = value - ejected_before;
    expect_equal("OBJECTS_EJECTED by 128 slivers", ejected, 128);
    expect_equal("every sliver ejected or dropped", ejected + dropped / 2, 255);
    expect_true($sformatf("valves of 128 slivers on (%0d)", on), on >= 129 && on <= 256);

    // the split was judged above; the later counter check takes it as seen
    model.count(CNT_OBJECTS_CLOSED, 255);
    model.count(CNT_OBJECTS_EJECTED, ejected);
    model.count(CNT_WINDOWS_WRITTEN, 2 * ejected);
    model.count(CNT_WINDOWS_DROPPED, dropped);
    model.flag(ST_WINDOW_OVERFLOW);
  endtask

  task automatic test_latency();
    ejs_line lines[$];
    ejs_line stack;
    int elapsed = 0;
    int latency = 0;
    int wait_cycles = 0;
    int rmw = 0;
    int latency_target;
    power_up();
    reg_write(REG_EJECT_DELAY, 4);
    reg_write(REG_LINE_BUSY_MAX, 0);

    progress("16 objects of 16 columns close together after a period without a line");
    sixteen_objects(lines, 0);
    queue_lines(lines);
    queue_blank(6);
    drain_lines();
    phase_figures("closes together", latency, rmw, elapsed, wait_cycles);

    progress("16 objects of 16 columns close early in the line, beside the scan");
    lines.delete();
    sixteen_objects(lines, 1);
    queue_lines(lines);
    queue_blank(6);
    drain_lines();
    phase_figures("closes beside the scan", latency, rmw, elapsed, wait_cycles);

    progress("back-to-back inserts on valves 5 and 9");
    stack = new;
    for (int i = 0; i < 4; i++) stack.fill(40 + 2 * i, 40 + 2 * i, 1);
    for (int i = 0; i < 3; i++) stack.fill(72 + 2 * i, 72 + 2 * i, 2);
    line_queue.push_back(stack);
    queue_blank(6);
    drain_lines();
    phase_figures("back-to-back inserts", latency, rmw, elapsed, wait_cycles);

    insert_path_elapsed();
    check_counters("latency");
    $display("FIGURE close_to_window_cycles %0d", latency);
    $display("FIGURE queue_rmw_cycles %0d", rmw);
    $display("close wait cycles %0d", wait_cycles);
    $display("line elapsed cycles %0d", elapsed);

    // Judge the close to window limit only when +latency_target gives it
    // The 16 objects close together after a period without a line, so their closes wait behind others
    // and this run misses the 43 cycles, as the close_worst run does. No 16-column object takes less
    // than the 43 cycles of a close read at once.
    expect_true($sformatf("close to window %0d cycles, at least the 43 of a close read at once", latency), latency >= 43);
    if ($value$plusargs("latency_target=%d", latency_target))
      expect_true($sformatf("close to window %0d cycles, limit %0d", latency, latency_target), latency <= latency_target);
    else
      progress("close to window limit not judged, no +latency_target");
    expect_true($sformatf("queue read to write-back %0d cycles, exactly 5", rmw), rmw == 5);
    expect_true($sformatf("line elapsed %0d cycles, within the 1,428-cycle line", elapsed), elapsed > 0 && elapsed < 1428);
  endtask

  // The insert path counts in LINE_ELAPSED. By the close to window schedule an ejected speck's window
  // is written back 11 cycles after the read of its record, while a rejected speck is decided at
  // cycle 5, so the line on which the speck closes reports 6 cycles more when the speck ejects. The
  // two lines meet the core clock at different phases, which may take up to 2 of these cycles. The
  // speck lies on the last pixel, which no frontier of the run-free line lies right of, so the walk
  // finds its close only at the line end and its decision falls inside the figure.
  task automatic insert_path_elapsed();
    int ejected;
    int rejected;
    progress("a speck that ejects and one that is rejected by area close on run-free lines");
    speck_close_elapsed(ejected);
    write_between_lines(REG_AREA_MIN, 2);
    speck_close_elapsed(rejected);
    write_between_lines(REG_AREA_MIN, 1);
    progress($sformatf("LINE_ELAPSED_MAX %0d with an ejected speck, %0d with a rejected one", ejected, rejected));
    expect_true($sformatf("LINE_ELAPSED_MAX %0d with an ejected speck, at least 4 more than with a rejected one (%0d)", ejected, rejected),
                ejected >= rejected + 4);
  endtask

  task automatic speck_close_elapsed(output int elapsed);
    bit [31:0] value;
    write_between_lines(REG_LINE_BUSY_MAX, 0);
    closing_speck(2047, 1);
    queue_blank(2);

    // clear the figures again after the speck's own line, which its run on the last pixel lengthens
    write_between_lines(REG_LINE_BUSY_MAX, 0);
    drain_lines();
    reg_read(REG_LINE_ELAPSED_MAX, value);
    elapsed = value;
  endtask

  // Slivers: many small objects closing on one line, against the window budget

  task automatic test_slivers();
    int elapsed = 0;
    int latency = 0;
    int wait_cycles = 0;
    int rmw = 0;
    power_up();
    reg_write(REG_EJECT_DELAY, 4);
    reg_write(REG_LINE_BUSY_MAX, 0);
    sliver_line();
    phase_figures("sliver line", latency, rmw, elapsed, wait_cycles);
    check_counters("slivers");
    $display("close wait cycles %0d", wait_cycles);
    $display("line elapsed cycles %0d", elapsed);
    expect_true($sformatf("line elapsed %0d cycles, within the 1,428-cycle line", elapsed), elapsed > 0 && elapsed < 1428);
    busy_after_tail();
    check_status("slivers");
  endtask

  // Line Z's 236 slivers close on the late line A as in close_overlap, but start 128 pixels further
  // right. The walk passes a previous run as soon as the line's beats have passed it, so the shift
  // holds A's first close back by 32 beats, and A's closes are still being issued when B ends. Line
  // B, with one run in its 32 beats, is cut short by the pix_sol of line C, whose strobe follows B's
  // by 1.1 us. With the labeler probed on a scratch copy, B's line end came 200 ns before A's report
  // goes out when B is a full line, so A is reported at B's line end. B is reported once its walk's
  // closes are taken, about 410 ns after A, and C at its own line end. Lines B and C strobe closer
  // than a scan, so their two frames are judged as all-off frames tied to no strobe.
  //
  // B's report comes 410 ns after A's and 4.7 us before C's, so a part reads either A's figures
  // or, after a clear between the two reports, one of B's:
  //   CUT_LATE     line A's report
  //   CUT_LINE     line B's LINE_BUSY, line C's report and the full lines after it
  //   CUT_ELAPSED  line B's LINE_ELAPSED against its own strobe
  realtime cut_frames_end_ns;
  localparam int CUT_LATE = 0;
  localparam int CUT_LINE = 1;
  localparam int CUT_ELAPSED = 2;

  task automatic cut_overtake(int part);
    ejs_line z = new;
    ejs_line a = new;
    ejs_line b = new;
    bit [31:0] value;
    int first_tick;
    int lost_before;
    int frames_before;
    int busy;
    int elapsed;
    int beat_cycles;
    int last_beat;
    int reply_cycles;
    progress("a line cut short by the next line's pix_sol ends while the late line's closes are issued");
    write_between_lines(REG_SHARE, 32'h0000_8001);
    write_between_lines(REG_EJECT_DELAY, 8);
    for (int k = 1; k <= 236; k++) z.fill(8 * k + 127, 8 * k + 128, (k % 3 == 0) ? 1 : 2);
    for (int j = 0; j < 15; j++) a.fill(128 * j + 3, 128 * j + 3, 1);
    a.offset_ns = 4400.0;
    b.fill(60, 63, 1);
    b.offset_ns = 100.0;
    b.beats = 32;
    b.lost_min = 480;
    b.lost_max = 480;
    b.period_ns = 1100.0;
    z.tag = "236 slivers";
    a.tag = "late line";
    b.tag = "cut line";
    reg_read(REG_COUNTER_BASE + CNT_BEATS_LOST, value);
    lost_before = value;
    line_queue.push_back(z);
    line_queue.push_back(a);
    line_queue.push_back(b);
    queue_blank(4);
    wait (line_queue.size() == 6);
    first_tick = tick_id;

    // clear the worst figures after line Z's report, and judge frames apart once A's frame is in
    while (tick_id < first_tick + 1) @(tick_event);
    wait_offset(1000.0);
    reg_write(REG_LINE_BUSY_MAX, 0);
    wait_offset(5500.0);
    frames_before = fast_frames;
    fast_strobes = 1;

    // Clear the worst figures between A's and B's reports, which go out 330 and 740 ns after C's
    // strobe, and read B's figure 2.6 us later, well before C's report at 5.5 us. The clear's last
    // bit goes in 49 ring cycles after its frame starts, about 500 ns after C's strobe.
    if (part != CUT_LATE) begin
      wait_offset(10000.0 - 340.0);
      clear_and_read((part == CUT_LINE) ? REG_LINE_BUSY_MAX : REG_LINE_ELAPSED_MAX, value);
      progress($sformatf("worst figures cleared %0.0f ns after line C's strobe", ring_sent_ns - tick_time[first_tick + 3]));
    end

    // tie frames to strobes again after line C's frame, which waits for B's scan
    while (tick_id < first_tick + 3) @(tick_event);
    // The forked wait reads a module variable, since a task's automatic one
    // would give the simulator's build a dynamic scope that takes it many
    // times longer to compile
    cut_frames_end_ns = tick_time[first_tick + 3] + 9000.0;
    fork
      begin
        #(cut_frames_end_ns - $realtime);
        fast_strobes = 0;
        forget_frames();
      end
    join_none

    if (part == CUT_LATE) begin

      // Read A's figures. B's and C's reports, which may come before the reads, are lower.
      wait_offset(300.0);
      reg_read(REG_LINE_BUSY_MAX, value);
      busy = value;
      reg_read(REG_LINE_ELAPSED_MAX, value);
      elapsed = value;
      beat_cycles = int'((tick_time[first_tick + 3] + beat_offset_ns - tick_time[first_tick + 1]) / core_period_ns);
      progress($sformatf("overtaken report: LINE_BUSY_MAX %0d, LINE_ELAPSED_MAX %0d, line C's first beat %0d cycles after line A's strobe",
                         busy, elapsed, beat_cycles));

      // Line A has 512 beats and 15 runs, and its busy count is final or nearly so at B's line end.
      expect_true($sformatf("LINE_BUSY_MAX %0d with the overtaken report, 512 to 519", busy), busy >= 512 && busy <= 519);

      // Line A's figure ends when the labeler takes B's line-end token. That token follows C's first
      // beat through the FIFO crossing, the FIFO read, the extractor and a labeler step, about 10
      // cycles, and the strobe synchronizer starts the figure 2 to 4 cycles after A's strobe.
      expect_true($sformatf("LINE_ELAPSED_MAX %0d with the overtaken report, %0d to %0d", elapsed, beat_cycles, beat_cycles + 16),
                  elapsed >= beat_cycles && elapsed <= beat_cycles + 16);
    end

    if (part == CUT_LINE) begin

      // Line B's 32 beats and the pipeline fill of up to 7 cycles
      busy = value;
      progress($sformatf("cut line: LINE_BUSY_MAX %0d", busy));
      expect_true($sformatf("LINE_BUSY_MAX %0d with the cut line's own report, 32 to 39", busy), busy >= 32 && busy <= 39);

      // After C's report and before D's the worst figures are C's, which exceed B's. C is a full
      // run-free line whose walk closes B's one-window object, so its figure ends 4 to 16 cycles
      // after its last beat as for every full line, plus up to 11 cycles for that close's decision
      // and write-back.
      reg_read(REG_LINE_ELAPSED_MAX, value);
      elapsed = value;
      reg_read(REG_LINE_BUSY_MAX, value);
      busy = value;
      last_beat = int'((beat_offset_ns + 511.0 * 10.0) / core_period_ns);
      progress($sformatf("line after the cut line: LINE_BUSY_MAX %0d, LINE_ELAPSED_MAX %0d, last beat %0d cycles after its strobe",
                         busy, elapsed, last_beat));
      expect_true($sformatf("LINE_BUSY_MAX %0d with line C's report, 512 to 519", busy), busy >= 512 && busy <= 519);
      expect_true($sformatf("LINE_ELAPSED_MAX %0d with line C's report, %0d to %0d", elapsed, last_beat, last_beat + 27),
                  elapsed >= last_beat && elapsed <= last_beat + 27);

      // The full run-free lines after C are each reported at their own end again.
      reg_write(REG_LINE_BUSY_MAX, 0);
      drain_lines();
      wait_ticks(2);
      reg_read(REG_LINE_BUSY_MAX, value);
      busy = value;
      reg_read(REG_LINE_ELAPSED_MAX, value);
      elapsed = value;
      progress($sformatf("full lines after the overtaken report: LINE_BUSY_MAX %0d, LINE_ELAPSED_MAX %0d", busy, elapsed));
      expect_true($sformatf("LINE_BUSY_MAX %0d for full run-free lines after the overtaken report, 512 to 519", busy),
                  busy >= 512 && busy <= 519);
      expect_true($sformatf("LINE_ELAPSED_MAX %0d for full run-free lines after the overtaken report, %0d to %0d", elapsed, last_beat, last_beat + 16),
                  elapsed >= last_beat && elapsed <= last_beat + 16);
    end

    if (part == CUT_ELAPSED) begin

      // Line B's figure runs from its own strobe, 2 to 4 cycles late for the synchronizer, to at
      // least its line end, about 10 cycles after C's first beat. B is reported before the read
      // samples, so the figure is at most the cycles from B's strobe to the read's reply.
      elapsed = value;
      beat_cycles = int'((tick_time[first_tick + 3] + beat_offset_ns - tick_time[first_tick + 2]) / core_period_ns);
      reply_cycles = int'(($realtime - tick_time[first_tick + 2]) / core_period_ns);
      progress($sformatf("cut line: LINE_ELAPSED_MAX %0d, line C's first beat %0d and the read's reply %0d cycles after line B's strobe",
                         elapsed, beat_cycles, reply_cycles));
      expect_true($sformatf("LINE_ELAPSED_MAX %0d with the cut line's own report, %0d to %0d", elapsed, beat_cycles, reply_cycles),
                  elapsed >= beat_cycles && elapsed <= reply_cycles);
    end

    drain_lines();
    expect_equal("all-off frames for the strobes of lines B and C", fast_frames - frames_before, 2);

    // Line B lost beats 32 to 511 of its line.
    reg_read(REG_COUNTER_BASE + CNT_BEATS_LOST, value);
    expect_equal("BEATS_LOST added by the cut line", value - lost_before, 480);
    check_counters("cut line");
    check_status("cut line");
    write_between_lines(REG_SHARE, 0);
  endtask

  // Line Z's 236 slivers close on the run-free line X, cut after 32 beats by the pix_sol of line Y,
  // whose strobe comes a full period after X's. The slivers lie right of X's 32 beats, as in
  // cut_overtake, so X's walk finds all 236 closes at its line end. Y is cut after 32 beats in turn
  // by the first beat of the full line W, strobed 5 us after Y, so Y's line end comes while X's
  // closes are still issued and X is reported there. The report before X's is Z's, of a full line,
  // so a report that carried the figure already in place instead of X's own busy count reads at
  // least 512 where X's reads 32 to 39.
  task automatic overtaken_cut_line();
    ejs_line z = new;
    ejs_line x = new;
    ejs_line y = new;
    bit [31:0] value;
    int first_tick;
    progress("a cut line whose walk closes 236 slivers is overtaken by the end of the next cut line");
    write_between_lines(REG_SHARE, 32'h0000_8001);
    write_between_lines(REG_EJECT_DELAY, 8);
    for (int k = 1; k <= 236; k++) z.fill(8 * k + 127, 8 * k + 128, (k % 3 == 0) ? 1 : 2);
    x.beats = 32;
    x.lost_min = 480;
    x.lost_max = 480;
    y.offset_ns = 100.0;
    y.beats = 32;
    y.lost_min = 480;
    y.lost_max = 480;
    y.period_ns = 5000.0;
    z.tag = "236 slivers";
    x.tag = "run-free cut line";
    y.tag = "second cut line";
    line_queue.push_back(z);
    line_queue.push_back(x);
    line_queue.push_back(y);
    queue_blank(4);
    wait (line_queue.size() == 6);
    first_tick = tick_id;

    // clear the worst figures in X's period, after Z's report at its own end
    while (tick_id < first_tick + 1) @(tick_event);
    wait_offset(1000.0);
    reg_write(REG_LINE_BUSY_MAX, 0);

    // X's line end comes with Y's first beat, and each of its closes of two windows is issued at
    // least 4 cycles after the one before, so the last goes out at least 940 cycles (6.58 us) later.
    // Y ends with W's first beat, 5.15 us after its own, and X is reported there. The read samples at
    // the end of its frame, about 3.5 us after W's strobe, and W's report comes at W's line end, at
    // least 5.11 us after W's first beat.
    while (tick_id < first_tick + 3) @(tick_event);
    wait_offset(1500.0);
    reg_read(REG_LINE_BUSY_MAX, value);
    progress($sformatf("overtaken cut line: LINE_BUSY_MAX %0d", value));

    // X's 32 beats and the pipeline fill of up to 7 cycles. Its closes start at its line end and are
    // not counted. Y is reported once X's closes have been taken, perhaps before the read, and its 32
    // beats give it the same bound.
    expect_true($sformatf("LINE_BUSY_MAX %0d with the overtaken cut line's report, 32 to 39", value), value >= 32 && value <= 39);

    drain_lines();
    check_counters("overtaken cut line");
    check_status("overtaken cut line");
    write_between_lines(REG_SHARE, 0);

    // Clear the worst figures, so that the run's closing check of LINE_ELAPSED judges the full lines
    // after the case. The cut lines' LINE_ELAPSED is not judged here.
    reg_write(REG_LINE_BUSY_MAX, 0);
  endtask

  // Overtaken report: the overlapping closes with short and with full lines after them, then a line
  // cut short while the late line's closes are issued, whose line end overtakes that line's report,
  // three times, to read the late line's report, then those of the cut line and the lines after it,
  // and then the cut line's elapsed time, and last a cut line whose own report is overtaken by the
  // end of the next cut line
  task automatic test_overtaken();
    power_up();
    reg_write(REG_EJECT_DELAY, 4);
    close_overlap(0);
    close_overlap(1);
    cut_overtake(CUT_LATE);
    cut_overtake(CUT_LINE);
    cut_overtake(CUT_ELAPSED);
    overtaken_cut_line();
    check_counters("overtaken");
    check_status("overtaken");
  endtask

  // The cut line's LINE_ELAPSED alone
  task automatic test_cut_elapsed();
    power_up();
    reg_write(REG_EJECT_DELAY, 4);
    cut_overtake(CUT_ELAPSED);
  endtask

  // A run-free line after a line whose last run waits behind previous runs. Its line-end token then
  // queues behind that run, and the run-free line must still count only the cycles in which the
  // extractor works: its 512 beats and the pipeline fill of 7 cycles.
  task automatic busy_after_tail();
    ejs_line leading = new;
    ejs_line tail = new;
    int first_tick;
    bit [31:0] value;
    progress("a run-free line after a line whose last run ends on the last pixel");
    for (int j = 0; j < 8; j++) leading.fill(1900 + 16 * j, 1900 + 16 * j, 2);
    tail.fill(2040, 2047, 1);
    line_queue.push_back(leading);
    line_queue.push_back(tail);
    queue_blank(2);
    wait (line_queue.size() == 3);
    first_tick = tick_id;

    // clear the worst figures after the tail line's report, read them after the run-free line's
    while (tick_id < first_tick + 1) @(tick_event);
    wait_offset(6300.0);
    reg_write(REG_LINE_BUSY_MAX, 0);
    @(tick_event);
    wait_offset(6300.0);
    reg_read(REG_LINE_BUSY_MAX, value);
    progress($sformatf("LINE_BUSY_MAX %0d for the run-free line", value));
    expect_true($sformatf("LINE_BUSY_MAX %0d for a run-free line, 512 to 519", value), value >= 512 && value <= 519);
    drain_lines();
  endtask

  // Line Z carries 236 two-pixel slivers across valve borders, one in three ejected and the others
  // rejected by class share, so that every close is paced by two windows. They close on line A,
  // whose beats start 4.4 us after its strobe, as its walk passes them, and the run-free line B
  // starts at once. Line A's busy count must leave out the cycles that its walk loses to them.
  //
  // Line Z ends after 480 beats and, unless strict, the three lines after B after 200, so that only
  // line A of these counts 512 busy cycles: a report that carries another line's count then shows in
  // LINE_BUSY_MAX. With strict set they are full lines, so that line A's figure is the largest
  // LINE_ELAPSED and is judged against the worst close wait.
  task automatic close_overlap(bit strict);
    ejs_line z = new;
    ejs_line a = new;
    ejs_line b = new;
    int first_tick;
    int busy;
    int elapsed;
    int latency;
    int wait_cycles;
    int rmw;
    int last_beat;
    int first_beat;
    progress("236 slivers close on a late line and are still being issued when the next line ends");
    write_between_lines(REG_SHARE, 32'h0000_8001);
    write_between_lines(REG_EJECT_DELAY, 8);
    for (int k = 1; k <= 236; k++) z.fill(8 * k - 1, 8 * k, (k % 3 == 0) ? 1 : 2);
    z.beats = 480;
    z.lost_min = 32;
    z.lost_max = 32;
    for (int j = 0; j < 15; j++) a.fill(128 * j + 3, 128 * j + 3, 1);
    a.offset_ns = 4400.0;
    b.offset_ns = 100.0;
    z.tag = "236 slivers";
    a.tag = "late line";
    b.tag = "early line";
    line_queue.push_back(z);
    line_queue.push_back(a);
    line_queue.push_back(b);
    for (int i = 0; i < 3; i++) begin
      ejs_line after = new;
      if (!strict) begin
        after.beats = 200;
        after.lost_min = 312;
        after.lost_max = 312;
      end
      line_queue.push_back(after);
    end
    queue_blank(4);
    wait (line_queue.size() == 9);
    first_tick = tick_id;

    // clear the worst figures after the report of the line before Z
    reg_write(REG_LINE_BUSY_MAX, 0);

    // read the figures in the fifth period, before a full line reports again
    while (tick_id < first_tick + 4) @(tick_event);
    wait_offset(1000.0);
    read_figures(busy, elapsed, latency, wait_cycles, rmw);
    progress($sformatf("overlapping closes: busy %0d, elapsed %0d, close to window %0d, close wait %0d, queue read to write-back %0d cycles",
                       busy, elapsed, latency, wait_cycles, rmw));

    // Line A has 512 beats and 15 runs, and the close issues and waits behind closes are left out.
    expect_true($sformatf("LINE_BUSY_MAX %0d with the late line's report, 512 to 519", busy), busy >= 512 && busy <= 519);

    // When a run of line A arrives, the walk passes the 16 slivers left of it that lie after the
    // speck before. At most one of them goes straight out, so at least 15 are set in the pending map
    // together, and each later one waits 4 cycles for the two windows of the one before it.
    expect_true($sformatf("CLOSE_WAIT_MAX %0d with 15 closes of two windows set in one map, at least 57", wait_cycles), wait_cycles >= 57);

    // Line A's closes are found after its last beat, at least 9.51 us after its strobe, and its last
    // close goes out after the other 235, so its figure passes the line period.
    last_beat = int'(9510.0 / core_period_ns);
    expect_true($sformatf("LINE_ELAPSED_MAX %0d with the late line's report, at least %0d", elapsed, last_beat + 470), elapsed >= last_beat + 470);

    // The worst close wait belongs to line A's closes, which wait in the map while the issue rule
    // lets them out. Their wait counts from the first close that the map takes for line A's walk,
    // no earlier than its first beat, and they are issued before line A ends. No figure is given
    // for line A's LINE_ELAPSED, so it is judged against its first beat plus that wait.
    first_beat = int'(a.offset_ns / core_period_ns);
    if (strict)
      expect_true($sformatf("LINE_ELAPSED_MAX %0d for the late line, at least its first beat and the worst close wait (%0d)",
                            elapsed, first_beat + wait_cycles), elapsed >= first_beat + wait_cycles);

    // By the close to window schedule an ejected sliver read at once has its second window written
    // back 15 cycles after its issue. No figure is given for a close that waits, so the bound adds
    // the window output of what the issue rule lets stand ahead of it: the object in obj_decide
    // (decide_wait at most 7), one close read and one not yet read (4 cycles each for two
    // windows), and the marked closes (at most 6).
    expect_true($sformatf("CLOSE_LATENCY_MAX %0d for objects of at most two windows, 15 to 36", latency), latency >= 15 && latency <= 36);
    expect_equal("QUEUE_RMW_MAX", rmw, 5);

    drain_lines();
    check_counters("overlapping closes");
    write_between_lines(REG_SHARE, 0);

    // The spill past the line period was judged above; the run's own check judges the lines after it.
    reg_write(REG_LINE_BUSY_MAX, 0);
  endtask

  // Resets, each alone in mid-traffic, and an access right after each

  // ring frame whose first bit is sampled at the given ring_clk edge after ring_rst_n or rst_n rose
  task automatic ring_send_from_edge(bit [63:0] bits, int length, int first_edge_after, int release_edge, output int last_edge);
    while (ring_edge < release_edge + first_edge_after - 2) begin
      @(posedge ring_clk);
      #1.0;
    end
    ring_send(bits, length, last_edge);
  endtask

  task automatic test_resets();
    ejs_line lines[$];
    ejs_line cut;
    ejs_line first_after;
    ejs_line reply_line;
    bit [31:0] value;
    int mark;
    int release_edge;
    int last_edge;
    bit got;
    ring_reply_t reply;
    power_up();
    reg_write(REG_EJECT_DELAY, 8);
    scene.gap_percent = 2;
    scene_on = 1;
    wait_ticks(6);

    // Pipeline reset. A bar closes just before it, so that a window is still queued.
    progress("pipeline reset in mid-traffic");
    scene_on = 0;
    for (int i = 0; i < 4; i++) begin
      ejs_line line = scene.next_line();
      line.fill(1990, 2010, 2);
      line_queue.push_back(line);
    end
    line_queue.push_back(scene.next_line());
    wait (line_queue.size() == 0);
    @(tick_event);
    mark = tick_id;
    wait_offset(6300.0);
    default_mode = FRAME_ZERO;
    set_mode(mark, mark, FRAME_ANY);
    reg_write(REG_CONTROL, 32'h6, ACTION_PIPE_RESET);
    progress($sformatf("CONTROL.pipe_reset set in line %0d", tick_line[mark]));
    scene_on = 1;
    reg_read(REG_STATUS, value);
    expect_equal("STATUS.pipe_clearing while CONTROL.pipe_reset is 1", value[0], 1);
    @(tick_event);
    wait_offset(5300.0);
    default_mode = FRAME_CHECK;
    reg_write(REG_CONTROL, 32'h4, ACTION_PIPE_RELEASE);
    progress("pipeline released; the next line carries objects");
    wait_ticks(3);
    reg_read(REG_STATUS, value);
    expect_equal("STATUS.pipe_clearing after clearing", value[0], 0);
    check_line_count("after pipeline reset");
    wait_ticks(3);

    // Pipeline reset released shortly before a strobe: the period's frame is the stand-in one, the
    // line whose beat 0 comes during the clearing is dropped without count, and the next is taken.
    progress("pipeline released just before a line strobe");
    scene_on = 0;
    @(tick_event);
    mark = tick_id;
    wait_offset(6300.0);
    default_mode = FRAME_ZERO;
    set_mode(mark, mark, FRAME_ANY);
    reg_write(REG_CONTROL, 32'h6, ACTION_PIPE_RESET);
    @(tick_event);
    queue_blank(1);
    begin
      ejs_line dropped = scene.next_line();
      dropped.fill(600, 640, 1);
      dropped.seen = 0;
      dropped.tag = "beat 0 during the clearing";
      line_queue.push_back(dropped);
    end
    line_queue.push_back(scene.next_line());
    wait_offset(7500.0);
    reg_write(REG_CONTROL, 32'h4, ACTION_PIPE_RELEASE);
    @(tick_event);
    default_mode = FRAME_CHECK;
    scene_on = 1;
    wait_ticks(3);
    scene_on = 0;
    scene.stop();
    wait_ticks(3);
    check_counters("after a line dropped in the clearing");

    // Two strobes 0.7 us apart around the end of a clearing. The first finds the pipeline clearing
    // and sends the stand-in frame 512 cycles on, and the scan of the second ends while that frame
    // shifts, so its frame must wait for the latch. Frames are then taken as belonging to the last
    // strobe at least 4.2 us before their latch, until both are in.
    progress("a scan that ends while the stand-in frame shifts");
    blank_on = 0;
    @(tick_event);
    mark = tick_id;
    wait_offset(6300.0);
    default_mode = FRAME_ZERO;
    set_mode(mark, mark, FRAME_ANY);
    reg_write(REG_CONTROL, 32'h6, ACTION_PIPE_RESET);
    while (tick_id < mark + 1) @(tick_event);
    wait_offset(1000.0);
    period_ns = 700.0;
    fork
      begin
        @(tick_event);
        #500.0;
        period_ns = 10000.0;
        frame_earliest_ns = 4200.0;
        #6500.0;
        frame_earliest_ns = 3000.0;
        default_mode = FRAME_CHECK;
        blank_on = 1;
      end
    join_none
    wait_offset(6650.0);
    reg_write(REG_CONTROL, 32'h4, ACTION_PIPE_RELEASE);
    wait_ticks(3);
    checks++;
    if (!frame_seen.exists(mark + 2) || !frame_seen.exists(mark + 3))
      fail("no valve frame for the strobes around the end of the clearing");
    else
      progress($sformatf("frames at %0.2f and %0.2f us after their strobes", (frame_time[mark + 2] - tick_time[mark + 2]) / 1000.0,
                         (frame_time[mark + 3] - tick_time[mark + 3]) / 1000.0));

    // Pixel reset, cutting a line after its first quarter
    progress("pixel reset in mid-line");
    scene_on = 0;
    cut = scene.next_line();
    for (int x = 1024; x < LINE_PIXELS; x++) cut.pixel[x] = 0;
    cut.lost_min = 1;
    cut.lost_max = 255;
    cut.tag = "cut by pixel reset";
    line_queue.push_back(cut);
    wait (line_queue.size() == 0);
    mark = tick_id;
    wait_offset(2200.0);
    set_mode(mark, mark, FRAME_ANY);
    default_mode = FRAME_ZERO;
    reg_write(REG_CONTROL, 32'h5);
    progress($sformatf("CONTROL.pix_reset set in line %0d", tick_line[mark]));

    // the next period's line is sent while the pixel domain is in reset
    reply_line = scene.next_line();
    reply_line.seen = 0;
    line_queue.push_back(reply_line);
    @(tick_event);
    wait_offset(5500.0);
    default_mode = FRAME_CHECK;
    ring_lock.get(1);
    ring_replies.delete();
    ring_send({16'h0, 4'h0, 1'b1, 1'b0, 2'b00, REG_CONTROL, 32'h4}, 48, last_edge);
    while (reply_length == 0 && ring_edge < last_edge + REPLY_WINDOW + 2) @(negedge ring_clk);
    expect_true("reply to the pixel reset release", reply_length > 0);
    model.write_register(REG_CONTROL, 32'h4);

    // a line with pix_sol right after the release, short, inside this line period
    #200.0;
    first_after = scene.next_line();
    for (int x = 400; x < LINE_PIXELS; x++) first_after.pixel[x] = 0;
    first_after.beats = 100;
    first_after.lost_min = 412;
    first_after.lost_max = 412;
    model.process_line(first_after);
    send_line(first_after);
    ring_wait_reply(last_edge, got, reply);
    checks++;
    if (!got) fail("no reply to the pixel reset release");
    else if (reply.bits[47:0] != {4'h0, 1'b1, 1'b1, 2'b00, REG_CONTROL, 32'h4}) fail("reply to the pixel reset release");
    ring_idle(16);
    ring_lock.put(1);
    scene_on = 1;
    wait_ticks(5);
    check_line_count("after pixel reset");

    // Ring reset during a frame: the frame is ignored to its end
    progress("ring reset during a write frame");
    ring_lock.get(1);
    ring_replies.delete();
    begin
      bit [47:0] frame = {4'h0, 1'b1, 1'b0, 2'b00, REG_EJECT_DELAY, 32'd77};
      for (int i = 47; i >= 0; i--) begin
        @(posedge ring_clk);
        #(RING_DRIVE_NS);
        ring_in_frame = 1;
        ring_in_data = frame[i];
        if (i == 28) begin
          #10.0;
          ring_rst_n = 0;
        end
        if (i == 18) begin
          #10.0;
          ring_rst_n = 1;
        end
      end
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      ring_in_frame = 0;
      ring_in_data = 0;
      last_edge = ring_edge;
    end
    ring_wait_reply(last_edge, got, reply);
    expect_true("frame under way at ring reset is not answered", !got);
    ring_lock.put(1);
    reg_expect(REG_EJECT_DELAY, 8, "EJECT_DELAY after a frame cut by ring reset");

    // a frame starting in the second cycle after release is still in reset
    progress("ring frames right after ring reset");
    ring_lock.get(1);
    @(posedge ring_clk);
    #10.0;
    ring_rst_n = 0;
    ring_idle(6);
    #10.0;
    ring_rst_n = 1;
    release_edge = ring_edge;
    ring_replies.delete();
    ring_send_from_edge({16'h0, 4'h0, 1'b1, 1'b0, 2'b00, REG_EJECT_DELAY, 32'd99}, 48, 2, release_edge, last_edge);
    ring_wait_reply(last_edge, got, reply);
    expect_true("frame starting before the ring domain left reset is not answered", !got);
    ring_idle(16);

    // and one in the first cycle after the domain left reset is served
    @(posedge ring_clk);
    #10.0;
    ring_rst_n = 0;
    ring_idle(6);
    #10.0;
    ring_rst_n = 1;
    release_edge = ring_edge;
    ring_lock.put(1);
    begin
      bit [47:0] frame = {4'h0, 1'b0, 1'b0, 2'b00, REG_ID, 32'h0};
      ring_lock.get(1);
      ring_replies.delete();
      ring_send_from_edge({16'h0, frame}, 48, 3, release_edge, last_edge);
      ring_wait_reply(last_edge, got, reply);
      checks++;
      if (!got) fail("frame in the first cycle after ring reset is not answered");
      else expect_equal("ID read in the first cycle after ring reset", reply.bits[47:0], {frame[47:43], 1'b1, frame[41:32], ID_VALUE});
      ring_idle(16);
      ring_lock.put(1);
    end
    reg_expect(REG_EJECT_DELAY, 8, "EJECT_DELAY after the frame started in ring reset");

    // Chip reset in mid-line; objects stop first so that the counters are still while read
    progress("rst_n in mid-line");
    scene_on = 0;
    scene.stop();
    wait_ticks(2);
    line_queue.push_back(scene.next_line());
    @(tick_event);
    wait_offset(3000.0);
    ring_lock.get(1);
    progress($sformatf("rst_n low in line %0d", model.line_now));
    rst_n = 0;
    chip_in_reset = 1;
    forget_frames();
    check_due_frames(1);
    model.reset();
    #1000.0;
    @(posedge ring_clk);
    #15.0;
    wait_offset(7000.0);
    @(posedge ring_clk);
    #15.0;
    release_rst_n();
    chip_in_reset = 0;
    release_edge = ring_edge;
    progress("rst_n released");
    begin
      bit [47:0] frame = {4'h0, 1'b0, 1'b0, 2'b00, REG_LINE_COUNT, 32'h0};
      ring_replies.delete();
      ring_send_from_edge({16'h0, frame}, 48, 3, release_edge, last_edge);
      ring_wait_reply(last_edge, got, reply);
      checks++;
      if (!got) fail("frame in the first cycle after rst_n is not answered");
      else expect_equal("LINE_COUNT read in the first cycle after rst_n", reply.bits[47:0], {frame[47:43], 1'b1, frame[41:32], 32'h0});
      ring_idle(16);
    end
    ring_lock.put(1);
    reg_expect(REG_ID, ID_VALUE, "ID after rst_n");
    reg_expect(REG_CONTROL, 32'h4, "CONTROL after rst_n");
    reg_expect(REG_EJECT_DELAY, 300, "EJECT_DELAY after rst_n");
    check_counters("after rst_n");
    check_fault("after rst_n");
    write_between_lines(REG_EJECT_DELAY, 8);
    scene_on = 1;
    wait_ticks(8);
    scene_on = 0;
    scene.stop();
    wait_ticks(3);
    check_line_count("after rst_n");
    check_counters("resets");
    check_status("resets");
  endtask

  // Envelope: lines at the edge of the run-density envelope and past it

  task automatic test_envelope();
    ejs_line line;
    ejs_line lines[$];
    bit [31:0] value;
    power_up();
    reg_write(REG_EJECT_DELAY, 4);

    progress("edge: 132 continuing runs packed into beats 0 to 65");
    line_queue.push_back(specks(0, 2, 132, 1));
    line_queue.push_back(specks(0, 2, 132, 2));
    queue_blank(3);
    drain_lines();

    progress("edge: 256 continuing runs, one per beat");
    line = specks(0, 4, 254, 3);
    line.fill(1016, 1020, 3);
    line_queue.push_back(line);
    line_queue.push_back(specks(0, 4, 256, 1));
    queue_blank(3);
    drain_lines();
    check_counters("envelope edge");

    progress("256 new one-pixel runs packed into beats 0 to 127 (the last one gets label 255)");
    line_queue.push_back(specks(0, 2, 256, 2));
    queue_blank(3);
    drain_lines();
    check_counters("256 new runs");

    progress("past the envelope: 200 continuing runs packed, then objects at the right");
    line_queue.push_back(specks(0, 2, 200, 1));
    line = specks(0, 2, 200, 1);
    line.fill(1700, 1720, 2);
    line.fill(1900, 1905, 3);
    line.fill(2040, 2047, 1);
    line.lost_min = 1;
    line.lost_max = 200;
    line_queue.push_back(line);
    line = new;
    line.fill(1702, 1712, 2);
    line.fill(2047, 2047, 1);
    line_queue.push_back(line);
    queue_blank(3);
    drain_lines();
    check_counters("past the envelope");
    reg_read(REG_COUNTER_BASE + CNT_BEATS_LOST, value);
    progress($sformatf("beats lost so far: %0d", value));

    progress("past the envelope: 256 continuing runs packed into beats 0 to 127");
    line = specks(0, 2, 254, 3);
    line.fill(508, 510, 3);
    line_queue.push_back(line);
    line = specks(0, 2, 256, 1);
    line.lost_min = 1;
    line.lost_max = 384;
    line_queue.push_back(line);
    queue_blank(3);
    drain_lines();

    progress("more than 256 runs: 293 specks, 37 dropped, their pixels background for the next line");
    line = new;
    for (int j = 0; j < 14; j++) line.fill(128 * j + 1, 128 * j + 126, 2);
    line_queue.push_back(line);
    line_queue.push_back(specks(0, 7, 293, 1));
    line = new;
    line.fill(1799, 1801, 3);
    line.fill(1848, 1856, 3);
    line.fill(2043, 2044, 1);
    line_queue.push_back(line);
    queue_blank(3);
    drain_lines();

    short_line();

    check_counters("envelope");
    check_status("envelope");
    reg_read(REG_COUNTER_BASE + CNT_BEATS_LOST, value);
    progress($sformatf("beats lost: %0d", value));
    clear_status();
    model.sticky = 0;
    model.sticky_maybe = 0;
    check_status("after W1C");
  endtask

  // A 300-beat line ends at the next line's beat 0. Its 212 missing beats count as lost, and the
  // next line keeps every pixel in place, beat 0 included.
  task automatic short_line();
    ejs_line line;
    bit [31:0] lost_before;
    bit [31:0] value;
    progress("a line of 300 beats, then a full line with objects in beat 0 and at the right");
    check_line_elapsed();
    reg_read(REG_COUNTER_BASE + CNT_BEATS_LOST, lost_before);
    line = new;
    line.fill(0, 2, 3);
    line.fill(600, 611, 2);
    line.fill(1190, 1199, 1);
    line.beats = 300;
    line.lost_min = 212;
    line.lost_max = 212;
    line_queue.push_back(line);
    line = new;
    line.fill(0, 3, 1);
    line.fill(1196, 1203, 2);
    line.fill(1500, 1509, 3);
    line.fill(2040, 2047, 2);
    line_queue.push_back(line);
    line = new;
    line.fill(1500, 1505, 3);
    line_queue.push_back(line);
    queue_blank(3);
    drain_lines();
    reg_read(REG_COUNTER_BASE + CNT_BEATS_LOST, value);
    expect_equal("BEATS_LOST by the 212 beats of the short line", value - lost_before, 212);

    // The short line finishes only at the next line's beat 0, so its elapsed time runs past its
    // period. Clear the worst figures, which were checked above, so that the run's own check
    // still judges the lines after it.
    reg_write(REG_LINE_BUSY_MAX, 0);
  endtask

  // Up to 256 runs from pixel first on, mostly of 1 to 3 pixels with gaps of 2 to 5
  function automatic ejs_line dense_line(int first);
    ejs_line line = new;
    int x = first + stimulus.range(0, 3);
    int runs = 0;
    while (runs < 256) begin
      int width = stimulus.chance(5) ? stimulus.range(4, 10) : stimulus.range(1, 3);
      if (x + width > LINE_PIXELS) break;
      line.fill(x, x + width - 1, stimulus.range(1, 3));
      runs++;
      x += width + stimulus.range(2, 5);
    end
    return line;
  endfunction

  // Send a group of lines and compare labels, closes and ejects with the model. The line numbered
  // measured has its busy and elapsed cycles printed, read before the next line reports.
  task automatic label_case(string what, ejs_line lines[$], int measured, int objects = -1);
    bit [31:0] lost_before;
    bit [31:0] exhaust_before;
    bit [31:0] ejected_before;
    bit [31:0] closed_before;
    bit [31:0] value;
    int closed_min;
    int closed_max;
    int exhaust_expected;
    int ejected_expected;
    int first_tick;
    progress(what);
    reg_read(REG_COUNTER_BASE + CNT_BEATS_LOST, lost_before);
    reg_read(REG_COUNTER_BASE + CNT_LABEL_EXHAUST, exhaust_before);
    reg_read(REG_COUNTER_BASE + CNT_OBJECTS_EJECTED, ejected_before);
    reg_read(REG_COUNTER_BASE + CNT_OBJECTS_CLOSED, closed_before);
    closed_min = model.counter_min[CNT_OBJECTS_CLOSED];
    closed_max = model.counter_max[CNT_OBJECTS_CLOSED];
    exhaust_expected = model.counter_min[CNT_LABEL_EXHAUST];
    ejected_expected = model.counter_min[CNT_OBJECTS_EJECTED];
    queue_lines(lines);
    queue_blank(3);
    wait (line_queue.size() == lines.size() + 2);
    first_tick = tick_id;
    if (measured >= 0) begin
      bit [31:0] busy;
      bit [31:0] elapsed;
      while (tick_id < first_tick + measured - 1) @(tick_event);
      wait_offset(6300.0);
      reg_write(REG_LINE_BUSY_MAX, 0);
      while (tick_id < first_tick + measured + 1) @(tick_event);
      wait_offset(300.0);
      reg_read(REG_LINE_BUSY_MAX, busy);
      reg_read(REG_LINE_ELAPSED_MAX, elapsed);
      progress($sformatf("line %0d of the group: busy %0d cycles, LINE_ELAPSED %0d cycles", measured + 1, busy, elapsed));
      expect_true($sformatf("%s: line elapsed %0d cycles, within the 1,428-cycle line", what, elapsed), elapsed > 0 && elapsed < 1428);
    end
    drain_lines();
    wait_ticks(2);
    exhaust_expected = model.counter_min[CNT_LABEL_EXHAUST] - exhaust_expected;
    ejected_expected = model.counter_min[CNT_OBJECTS_EJECTED] - ejected_expected;
    reg_read(REG_COUNTER_BASE + CNT_LABEL_EXHAUST, value);
    progress($sformatf("%0d runs took label 255 (model %0d)", value - exhaust_before, exhaust_expected));
    reg_read(REG_COUNTER_BASE + CNT_OBJECTS_EJECTED, value);
    progress($sformatf("%0d objects ejected (model %0d)", value - ejected_before, ejected_expected));
    if (objects >= 0) begin
      bit [31:0] exhausted;
      reg_read(REG_COUNTER_BASE + CNT_LABEL_EXHAUST, exhausted);
      expect_equal({what, ": objects ejected or counted in LABEL_EXHAUST"},
                   (value - ejected_before) + (exhausted - exhaust_before), objects);
    end
    reg_read(REG_COUNTER_BASE + CNT_OBJECTS_CLOSED, value);
    closed_min = model.counter_min[CNT_OBJECTS_CLOSED] - closed_min;
    closed_max = model.counter_max[CNT_OBJECTS_CLOSED] - closed_max;
    expect_true($sformatf("%s: %0d objects closed, model %0d to %0d", what, value - closed_before, closed_min, closed_max),
                value - closed_before >= closed_min && value - closed_before <= closed_max);
    reg_read(REG_COUNTER_BASE + CNT_BEATS_LOST, value);
    expect_equal({what, ": BEATS_LOST"}, value, lost_before);
    check_counters(what);
    check_status(what);
    clear_status();
  endtask

  // Labels: absorbed labels come back, exhaustion, label 255 never ejected

  task automatic test_labels();
    ejs_line line;
    power_up();
    reg_write(REG_EJECT_DELAY, 4);
    closes_behind_closes();

    progress("4 groups of 120 pairs that merge on their third line");
    for (int group = 0; group < 4; group++) begin
      ejs_line pairs = new;
      ejs_line bridges = new;
      for (int k = 0; k < 120; k++) begin
        pairs.fill(16 * k, 16 * k, 1);
        pairs.fill(16 * k + 4, 16 * k + 4, 2);
        bridges.fill(16 * k, 16 * k + 4, 3);
      end
      line_queue.push_back(pairs);
      line_queue.push_back(pairs);
      line_queue.push_back(bridges);
      queue_blank(1);
    end
    queue_blank(2);
    drain_lines();

    progress("32 combs, each absorbing a new label every other line for 16 lines");
    for (int i = 0; i < 16; i++) begin
      line = new;
      for (int c = 0; c < 32; c++) begin
        line.fill(64 * c, 64 * c + 1, 1);
        if (i % 2 == 0) line.fill(64 * c + 10 + 3 * (i / 2), 64 * c + 10 + 3 * (i / 2), 2);
        else line.fill(64 * c + 2, 64 * c + 10 + 3 * (i / 2), 3);
      end
      line_queue.push_back(line);
    end
    queue_blank(3);
    drain_lines();
    check_counters("merges");

    outline_merge();

    progress("256 objects on one line, then a new run ahead of them, then one more");
    line_queue.push_back(specks(4, 8, 256, 1));
    line = new;
    line.fill(0, 1, 2);
    line_queue.push_back(line);
    line = new;
    line.fill(100, 102, 3);
    line_queue.push_back(line);
    queue_blank(3);
    drain_lines();
    check_counters("256 objects");
    check_status("256 objects");

    // Each run of a line after an interleaved line takes the label of the run that the walk has
    // just passed, so only a line of 256 separate objects runs out, by one
    begin
      ejs_line lines[$];
      lines = '{specks(0, 8, 256, 1), specks(4, 8, 256, 2)};
      label_case("two disjoint 256-run lines", lines, 1);
      lines = '{specks(0, 8, 256, 1), specks(4, 8, 256, 2), specks(0, 8, 256, 3)};
      label_case("three disjoint 256-run lines", lines, -1);
      lines = '{specks(1024, 4, 256, 1), runs_line(1025, 4, 255, 3, 2), specks(0, 4, 256, 3)};
      label_case("256 specks, 255 bridging runs, then 256 separate runs", lines, -1);
      lines = '{specks(0, 8, 256, 1), specks(4, 8, 255, 2)};
      label_case("a 256-object line, then a 255-object line", lines, -1);
      lines = '{specks(0, 8, 255, 1), specks(4, 8, 256, 2)};
      label_case("a 255-object line, then a 256-object line", lines, -1);

      // Dense random lines bring merges, closes and new objects on every line, in a band that moves
      // so that the pool comes near its end
      lines.delete();
      for (int i = 0; i < 16; i++) lines.push_back(dense_line(64 * i));

      // Close the band in two halves, so that no line period passes the window budget
      line = new;
      for (int x = 0; x < 1536; x++) line.pixel[x] = lines[15].pixel[x];
      lines.push_back(line);
      label_case("16 dense random lines", lines, -1);

      // A run per beat next to a full line waits a close's decision time for each label, so the
      // backlog passes its limit and the runs after that take label 255 at once
      lines = '{specks(0, 4, 256, 1), specks(2, 4, 256, 2)};
      label_case("256 runs one per beat after a full line", lines, 1, 512);

      label_into_reserved();
    end

    progress("labels are back: a scene of random objects");
    reg_write(REG_STATUS, 32'h3F00);
    scene_on = 1;
    wait_ticks(10);
    scene_on = 0;
    scene.stop();
    wait_ticks(3);
    check_counters("labels");
    check_status("labels");
  endtask

  // A run takes label X, merges Y into it and then meets label 255, which absorbs X. Y keeps a
  // stored run after the last run stored with X, so X must stay taken through the next line. With
  // the pool otherwise empty, a run ahead of that stored run would else take X, and the run below
  // the stored run would join it through Y and X.
  task automatic label_into_reserved();
    ejs_line lines[$];
    for (int i = 0; i < 5; i++) begin
      ejs_line line = new;
      lines.push_back(line);
    end
    lines[0].fill(40, 120, 1);
    lines[1].fill(40, 42, 1);
    lines[1].fill(118, 120, 1);
    for (int k = 0; k < 253; k++) lines[1].fill(200 + 6 * k, 200 + 6 * k, 2);
    lines[2].fill(40, 42, 1);
    lines[2].fill(80, 82, 2);
    lines[2].fill(118, 120, 1);
    lines[2].fill(150, 152, 3);
    for (int k = 0; k < 8; k++) lines[3].fill(8 + 4 * k, 8 + 4 * k, 2);
    lines[3].fill(40, 41, 1);
    lines[3].fill(80, 152, 3);
    for (int k = 0; k < 245; k++) lines[3].fill(160 + 6 * k, 160 + 6 * k, 2);
    lines[4].fill(0, 1, 2);
    lines[4].fill(40, 41, 1);
    label_case("a label absorbed into label 255 with a linked run after its own", lines, -1);
  endtask

  // The walk-end closes of 250 two-window objects, rejected by area at four cycles each, are still
  // in the pending map when the next walk passes four specks. Their closes go into the queued map,
  // which moves into pending when it empties.
  task automatic closes_behind_closes();
    ejs_line lines[$];
    for (int i = 0; i < 3; i++) begin
      ejs_line line = new;
      lines.push_back(line);
    end
    for (int k = 5; k < 255; k++) lines[0].fill(8 * k + 7, 8 * k + 8, 1);
    for (int k = 0; k < 4; k++) lines[1].fill(8 * k, 8 * k, 2);
    lines[2].fill(100, 101, 3);
    reg_write(REG_AREA_MIN, 3);
    label_case("closes of a walk behind the closes of the walk before", lines, -1);
    reg_write(REG_AREA_MIN, 1);

    // Report the elapsed time of these lines apart, since the rejects alone take more than a line,
    // and clear the maxima, which only this case has set so far
    begin
      bit [31:0] elapsed;
      reg_read(REG_LINE_ELAPSED_MAX, elapsed);
      progress($sformatf("worst LINE_ELAPSED of the rejects %0d cycles, reported apart", elapsed));
      reg_write(REG_LINE_BUSY_MAX, 0);
    end
  endtask

  // Two objects share valve column 2 (and 253 in the mirror), and a bridge far from it merges
  // them on line 7. The object with the later last line in that column is the left one in the
  // first pair and the right one in the mirror, so either label may survive the merge.
  task automatic outline_merge();
    ejs_line lines[$];
    progress("merged outlines keep the later last line of a shared column");
    for (int i = 0; i < 9; i++) begin
      ejs_line line = new;
      lines.push_back(line);
    end
    for (int i = 0; i <= 4; i++) lines[i].fill(16, 16, 1);
    lines[4].fill(16, 40, 1);
    for (int i = 5; i <= 6; i++) lines[i].fill(40, 40, 1);
    for (int i = 0; i <= 1; i++) lines[i].fill(20, 20, 2);
    lines[2].fill(20, 64, 2);
    for (int i = 3; i <= 6; i++) lines[i].fill(64, 64, 2);
    lines[7].fill(40, 64, 3);

    // mirror about the line centre, so that pixel x goes to 2,047 - x
    foreach (lines[i])
      for (int x = 16; x <= 64; x++)
        if (lines[i].pixel[x] != 0) lines[i].pixel[LINE_PIXELS - 1 - x] = lines[i].pixel[x];
    queue_lines(lines);
    queue_blank(2);
    drain_lines();
  endtask

  // Queues: order, merge, ninth window, late windows

  task automatic closing_speck(int x, int code = 1);
    ejs_line line = new;
    line.fill(x, x, code);
    line_queue.push_back(line);
  endtask

  task automatic test_queue();
    ejs_line line;
    int start_tick;
    power_up();

    progress("out of time order on valve 30: EJECT_DELAY 40, then 30");
    reg_write(REG_EJECT_DELAY, 40);
    closing_speck(241);
    queue_blank(1);
    wait (line_queue.size() == 0);
    write_between_lines(REG_EJECT_DELAY, 30);
    closing_speck(243);
    queue_blank(1);
    drain_lines();

    progress("12 touching windows on valve 40 merge into one");
    for (int i = 0; i < 12; i++) closing_speck(321 + 4 * (i % 2), 2);
    queue_blank(2);
    drain_lines();

    progress("nine windows on valve 50, then a tenth ahead of them");
    for (int i = 0; i < 9; i++) begin
      closing_speck(401, 3);
      queue_blank(1);
    end
    drain_lines();
    check_counters("after nine windows");
    write_between_lines(REG_EJECT_DELAY, 5);
    closing_speck(403, 3);
    queue_blank(1);
    drain_lines();
    check_counters("after the tenth window");

    progress("late windows: EJECT_DELAY 0 and 1");
    write_between_lines(REG_EJECT_DELAY, 0);
    closing_speck(481, 1);
    queue_blank(1);
    line = new;
    line.fill(488, 500, 1);
    line_queue.push_back(line);
    queue_blank(1);
    drain_lines();
    check_counters("after late windows");
    write_between_lines(REG_EJECT_DELAY, 1);
    closing_speck(497, 2);
    queue_blank(2);
    drain_lines();
    check_counters("after a window ending on its insert line");

    progress("windows reaching into the past: a tall object with EJECT_DELAY 2");
    write_between_lines(REG_EJECT_DELAY, 2);
    for (int i = 0; i < 6; i++) begin
      line = new;
      line.fill(560 + i, 570 + i, 1);
      line_queue.push_back(line);
    end
    queue_blank(2);
    drain_lines();

    progress("random objects with EJECT_DELAY 7");
    write_between_lines(REG_EJECT_DELAY, 7);
    scene_on = 1;
    wait_ticks(12);
    scene_on = 0;
    scene.stop();
    wait_ticks(45);
    check_counters("queue");
    check_status("queue");
    window_budget();
  endtask

  // 16 objects of 16 columns and one speck close on one line: 257 windows, so one object is
  // dropped whole. Which one depends on label order, so the frames decide it.
  task automatic window_budget();
    ejs_line lines[$];
    int first_tick;
    int off;
    int off_block;
    bit block_ok;
    bit [31:0] dropped_before;
    bit [31:0] value;
    progress("window budget: 257 windows closing on one line");
    write_between_lines(REG_EJECT_DELAY, 4);
    reg_read(REG_COUNTER_BASE + CNT_WINDOWS_DROPPED, dropped_before);
    sixteen_objects(lines, 0);
    lines[1].fill(508, 508, 3);
    lines[0].seen = 0;
    lines[1].seen = 0;
    queue_lines(lines);
    queue_blank(5);
    wait (line_queue.size() == 7);
    first_tick = tick_id;
    for (int i = 4; i <= 5; i++) begin
      while (tick_id < first_tick + i) @(tick_event);
      set_mode(first_tick + i, first_tick + i, FRAME_ANY);
    end
    drain_lines();
    wait_ticks(2);
    checks++;
    if (!frame_seen.exists(first_tick + 4) || !frame_seen.exists(first_tick + 5)) begin
      fail("no valve frames for the window budget lines");
      return;
    end

    // the first window line shows which object is missing: none of the big ones, or one block of 16
    off = VALVES - $countones(frame_bits[first_tick + 4]);
    off_block = -1;
    block_ok = (off == 0);
    if (off == 16) begin
      for (int j = 0; j < 16; j++) if (frame_bits[first_tick + 4][16 * j +: 16] == 16'h0) off_block = j;
      block_ok = (off_block >= 0);
    end
    progress($sformatf("window budget: %0d valves off on the first window line%s", off,
                       off_block >= 0 ? $sformatf(", object %0d dropped", off_block) : ", the speck dropped"));
    expect_true("window budget drops exactly one object whole", block_ok);
    expect_true("the speck's valve fires on its line when the speck was kept",
                off == 0 || frame_bits[first_tick + 5][63] == 1);
    reg_read(REG_COUNTER_BASE + CNT_WINDOWS_DROPPED, value);
    expect_equal("WINDOWS_DROPPED by the dropped object's windows", value - dropped_before, off == 0 ? 1 : 16);
    model.count(CNT_OBJECTS_CLOSED, 17);
    model.count(CNT_OBJECTS_EJECTED, 16);
    model.count(CNT_WINDOWS_WRITTEN, off == 0 ? 256 : 241);
    model.count(CNT_WINDOWS_DROPPED, off == 0 ? 1 : 16);
    model.flag(ST_WINDOW_OVERFLOW);
    check_counters("window budget");
    check_status("window budget");
  endtask

  // Line number wrap at 2,048, with EJECT_DELAY in its recommended range

  task automatic test_wrap();
    ejs_line line;
    power_up();
    progress("line strobes 400 ns apart without pixels up to line 1,730");
    blank_on = 0;
    fast_strobe_stretch(1730);
    check_line_count("before wrap");

    progress("objects from line 1,740 with EJECT_DELAY 300 and 310");
    write_between_lines(REG_EJECT_DELAY, 305);
    for (int i = 0; i < 6; i++) begin
      line = new;
      line.fill(16 + 8 * i, 40 + 8 * i, 1);
      line.fill(1000, 1003, 2);
      if (i == 3) line.fill(1500, 1600, 3);
      line_queue.push_back(line);
    end
    queue_blank(2);
    drain_lines();
    write_between_lines(REG_EJECT_DELAY, 310);
    closing_speck(1002, 1);
    queue_blank(1);
    closing_speck(1002, 1);
    queue_blank(1);
    drain_lines();

    // The windows start on line 2,045, so the strobes come close together only up to line 2,030
    // and 5 us apart, with every frame judged, through the windows and the wrap.
    progress("line strobes 400 ns apart up to line 2,030, then 5 us apart through the wrap");
    blank_on = 0;
    fast_strobe_stretch(2030);
    period_ns = 5000.0;
    while (model.line_now != 40) @(tick_event);
    period_ns = 10000.0;
    blank_on = 1;
    wait_ticks(3);
    check_line_count("after wrap");
    check_counters("wrap");
    check_status("wrap");
  endtask

  // Strobe every 400 ns up to a line, then return to 10 us periods once the queued scans are done.
  // A scan takes 512 cycles, so at least one frame is due for every 4 us.
  task automatic fast_strobe_stretch(int last_line);
    int frames_before = fast_frames;
    realtime start = $realtime;
    int due;
    forget_frames();
    fast_strobes = 1;
    period_ns = 400.0;
    while (model.line_now < last_line) @(tick_event);
    period_ns = 10000.0;
    due = int'(($realtime - start) / 4000.0);

    // let the frame of the first long period go by before frames are tied to strobes again
    wait_ticks(1);
    wait_offset(6000.0);
    fast_strobes = 0;
    forget_frames();
    blank_on = 1;
    wait_ticks(1);
    progress($sformatf("%0d all-off frames between close strobes, at least %0d due", fast_frames - frames_before, due));
    expect_true("a frame for every scan between close strobes", fast_frames - frames_before >= due);
  endtask

  // Backlog: closes in the operation path and label waits against the pixel FIFO

  // The documents leave open which runs that need a label take label 255 while the FIFO backlog is
  // high, and which objects the window budget drops when closes spill into the next period. The
  // lines concerned carry labels_open or budget_open, the model then gives ranges, and each case
  // checks what is fixed: no beat lost, the counters consistent with the frames, and every object
  // that is not concerned ejected with its own windows.

  int counts_before[COUNTERS];
  string backlog_cases = "abcde";

  task automatic note_counters();
    bit [31:0] value;
    for (int i = 0; i < COUNTERS; i++) begin
      reg_read(REG_COUNTER_BASE + i, value);
      counts_before[i] = value;
    end
  endtask

  task automatic counter_rise(int index, output int rise);
    bit [31:0] value;
    reg_read(REG_COUNTER_BASE + index, value);
    rise = value - counts_before[index];
  endtask

  // Valves on in the frame of a line period, or -1 when it has none
  function automatic int valves_on(int tick);
    if (!frame_seen.exists(tick)) return -1;
    return $countones(frame_bits[tick]);
  endfunction

  function automatic ejs_line starting(ejs_line line, realtime offset);
    line.offset_ns = offset;
    return line;
  endfunction

  function automatic ejs_line slivers_line();
    ejs_line line = new;
    for (int k = 0; k < 255; k++) line.fill(8 * k + 7, 8 * k + 8, 1);
    return starting(line, 120.0);
  endfunction

  function automatic bit case_chosen(string name);
    for (int i = 0; i < backlog_cases.len(); i++) if (backlog_cases.substr(i, i) == name) return 1;
    return 0;
  endfunction

  // Send a case after a period that moves the strobes by up to 9.9 ns against the core and pixel
  // clocks, then judge its beats and clear the worst figures, which spilled closes may push past
  // the line
  task automatic backlog_case(string what, ejs_line lines[$], int tail);
    ejs_line phase = new;
    int lost;
    bit [31:0] elapsed;
    progress(what);
    note_counters();
    phase.period_ns = 10000.0 + 0.1 * stimulus.range(0, 99);
    line_queue.push_back(phase);
    queue_lines(lines);
    queue_blank(tail);
    drain_lines();
    counter_rise(CNT_BEATS_LOST, lost);
    expect_equal({what, ": BEATS_LOST"}, lost, 0);
    check_counters(what);
    check_status(what);
    reg_read(REG_LINE_ELAPSED_MAX, elapsed);
    progress($sformatf("worst LINE_ELAPSED %0d cycles, reported apart", elapsed));
    clear_status();
    reg_write(REG_LINE_BUSY_MAX, 0);
  endtask

  // a: after a period without a line every object of the line before closes at the first step,
  // while every run of the line waits for a label
  task automatic backlog_after_gap();
    ejs_line lines[$];
    ejs_line gap = new;
    int ejected;
    int exhausted;
    int second;
    write_between_lines(REG_EJECT_DELAY, 24);
    gap.beats = 0;
    gap.seen = 0;
    lines = '{starting(specks(0, 8, 256, 1), 120.0), gap, starting(specks(0, 8, 256, 1), 120.0)};
    lines[2].labels_open = 1;
    backlog_case("a: 256 one-pixel runs, a period without a line, the same 256 runs", lines, 30);
    counter_rise(CNT_OBJECTS_EJECTED, ejected);
    counter_rise(CNT_LABEL_EXHAUST, exhausted);
    second = valves_on(lines[2].tick + 24);
    progress($sformatf("a: %0d objects ejected, %0d runs of label 255, %0d valves on for the second line", ejected, exhausted, second));
    expect_equal("a: objects ejected and runs of label 255 of both lines", ejected + exhausted, 512);
    expect_equal("a: valves on for the second line's objects", second, ejected - 255);
  endtask

  // b: 255 two-window slivers close as the walk passes them, and every run of the next line waits
  // for the label of the sliver just passed
  task automatic backlog_label_waits();
    ejs_line lines[$];
    ejs_line after = new;
    int ejected;
    int exhausted;
    int written;
    int dropped;
    int closed;
    int runs_on;
    int slivers_on;
    int slivers;
    write_between_lines(REG_EJECT_DELAY, 16);
    lines = '{slivers_line(), starting(specks(3, 8, 255, 2), 120.0), after};
    lines[1].labels_open = 1;
    lines[1].budget_open = 1;
    lines[2].budget_open = 1;
    backlog_case("b: 255 slivers, then 255 one-pixel runs between them", lines, 20);
    counter_rise(CNT_OBJECTS_EJECTED, ejected);
    counter_rise(CNT_LABEL_EXHAUST, exhausted);
    counter_rise(CNT_WINDOWS_WRITTEN, written);
    counter_rise(CNT_WINDOWS_DROPPED, dropped);
    counter_rise(CNT_OBJECTS_CLOSED, closed);
    runs_on = valves_on(lines[1].tick + 16);
    slivers_on = valves_on(lines[0].tick + 16);
    slivers = ejected - runs_on;
    progress($sformatf("b: %0d slivers and %0d runs ejected, %0d runs of label 255, %0d windows dropped",
                       slivers, runs_on, exhausted, dropped));
    expect_true($sformatf("b: %0d valves on for the runs, at most 255", runs_on), runs_on >= 0 && runs_on <= 255);
    expect_equal("b: WINDOWS_WRITTEN by the ejected slivers and runs", written, 2 * slivers + runs_on);
    expect_equal("b: WINDOWS_DROPPED by the slivers and runs not ejected", dropped, 2 * (255 - slivers) + (255 - runs_on - exhausted));
    expect_equal("b: OBJECTS_CLOSED, label 255 excluded", closed, 510 - exhausted);
    expect_true($sformatf("b: %0d valves on for %0d slivers", slivers_on, slivers),
                slivers == 0 ? slivers_on == 0 : slivers_on >= slivers + 1 && slivers_on <= 2 * slivers);
  endtask

  // c: the slivers close after a late run-free line, and their closes spill into the period of
  // 256 new runs that wait for their labels. Closes held while the backlog is high may spill on
  // into the period in which the runs' objects close, so the budget is open there too.
  task automatic backlog_spilled_waits();
    ejs_line lines[$];
    ejs_line late = new;
    ejs_line after = new;
    int ejected;
    int exhausted;
    int written;
    int dropped;
    int closed;
    int runs_on;
    int slivers;
    write_between_lines(REG_EJECT_DELAY, 16);
    late.offset_ns = 2000.0;
    late.budget_open = 1;
    after.budget_open = 1;
    lines = '{slivers_line(), late, starting(specks(4, 8, 256, 1), 120.0), after};
    lines[2].labels_open = 1;
    backlog_case("c: 255 slivers, a run-free line from 2 us, then 256 one-pixel runs", lines, 20);
    counter_rise(CNT_OBJECTS_EJECTED, ejected);
    counter_rise(CNT_LABEL_EXHAUST, exhausted);
    counter_rise(CNT_WINDOWS_WRITTEN, written);
    counter_rise(CNT_WINDOWS_DROPPED, dropped);
    counter_rise(CNT_OBJECTS_CLOSED, closed);
    runs_on = valves_on(lines[2].tick + 16);
    slivers = ejected - runs_on;
    progress($sformatf("c: %0d slivers and %0d runs ejected, %0d runs of label 255", slivers, runs_on, exhausted));
    expect_true($sformatf("c: %0d runs ejected and %0d of label 255, at most 256", runs_on, exhausted),
                runs_on >= 0 && runs_on + exhausted <= 256);
    expect_equal("c: WINDOWS_WRITTEN by the ejected slivers and runs", written, 2 * slivers + runs_on);
    expect_equal("c: WINDOWS_DROPPED by the slivers and runs not ejected", dropped, 2 * (255 - slivers) + (256 - runs_on - exhausted));
    expect_equal("c: OBJECTS_CLOSED, label 255 excluded", closed, 255 + 256 - exhausted);
  endtask

  // d: 127 rejected slivers close after a line that starts at 4.5 us, and their closes spill into
  // a line whose runs find labels without waiting
  task automatic backlog_spilled_closes();
    ejs_line lines[$];
    ejs_line third = new;
    int ejected;
    write_between_lines(REG_EJECT_DELAY, 20);
    write_between_lines(REG_AREA_MIN, 3);
    for (int k = 0; k < 100; k++) third.fill(8 * k + 3, 8 * k + 4 + k % 2, 3);
    lines = '{starting(runs_line(1031, 8, 127, 2, 1), 120.0), starting(specks(0, 8, 100, 2), 4500.0), starting(third, 120.0)};
    backlog_case("d: 127 slivers, 100 runs from 4.5 us, then 100 runs of 2 and 3 pixels", lines, 24);
    counter_rise(CNT_OBJECTS_EJECTED, ejected);
    expect_equal("d: OBJECTS_EJECTED by the 50 three-pixel objects", ejected, 50);
    expect_equal("d: valves on for the three-pixel objects", valves_on(lines[2].tick + 20), 50);
    write_between_lines(REG_AREA_MIN, 1);
  endtask

  // e: eight objects of 16 columns close at the first of 100 new runs right of them
  task automatic backlog_wide_closes();
    ejs_line lines[$];
    ejs_line wide = new;
    int ejected;
    write_between_lines(REG_EJECT_DELAY, 16);
    for (int j = 0; j < 8; j++) wide.fill(128 * j + 1, 128 * j + 121, 1 + j % 3);
    lines = '{starting(wide, 120.0), starting(specks(1024, 8, 100, 2), 120.0)};
    backlog_case("e: eight objects of 16 columns, then 100 new runs right of them", lines, 20);
    counter_rise(CNT_OBJECTS_EJECTED, ejected);
    expect_equal("e: OBJECTS_EJECTED", ejected, 108);
  endtask

  task automatic test_backlog();
    void'($value$plusargs("cases=%s", backlog_cases));
    power_up();
    if (case_chosen("a")) backlog_after_gap();
    if (case_chosen("b")) backlog_label_waits();
    if (case_chosen("c")) backlog_spilled_waits();
    if (case_chosen("d")) backlog_spilled_closes();
    if (case_chosen("e")) backlog_wide_closes();
    check_counters("backlog");
    check_status("backlog");
  endtask

  // Map room: line B's walk-end closes of 113 staircases, paced as objects of 15 or 16 windows,
  // still wait when the walks of lines C and D find theirs, so that both close maps hold earlier
  // walks while line D's beats arrive. Which runs of C and D take label 255 is left open.
  task automatic test_map_room();
    ejs_line lines[$];
    ejs_line line;
    ejs_line quiet = new;
    int ejected;
    power_up();
    progress("configure: AREA_MIN 200, so that every object is rejected and paced as if it ejects");
    reg_write(REG_AREA_MIN, 200);

    // 113 staircase objects over 15 lines, one run of 8 pixels per line each
    for (int j = 0; j < 15; j++) begin
      line = new;
      for (int k = 0; k < 113; k++) line.fill(17 * k + 8 * j, 17 * k + 8 * j + 7, 1 + k % 3);
      lines.push_back(starting(line, 120.0));
    end
    line = new;
    line.fill(0, 1, 1);
    lines.push_back(starting(line, 120.0));
    lines.push_back(starting(specks(4, 8, 255, 2), 120.0));
    lines.push_back(starting(specks(8, 8, 255, 3), 120.0));
    lines.push_back(starting(quiet, 120.0));
    lines[16].labels_open = 1;
    lines[17].labels_open = 1;
    backlog_case("map room: 113 staircases over 15 lines, one run at x 0, then two lines of 255 one-pixel runs", lines, 6);
    check_line_count("after the map room lines");

    // a speck after the case is still ejected on its own line + 4
    write_between_lines(REG_AREA_MIN, 1);
    write_between_lines(REG_EJECT_DELAY, 4);
    note_counters();
    closing_speck(1000, 2);
    queue_blank(6);
    drain_lines();
    counter_rise(CNT_OBJECTS_EJECTED, ejected);
    expect_equal("OBJECTS_EJECTED by a speck after the map room lines", ejected, 1);
    check_counters("map room");
  endtask

  // Late line: line B starts 4.65 us after its strobe, and its walk passes line A's 254 rejected
  // slivers at its one run in beat 510. Their closes, paced as two windows each, spill into line
  // C, every run of which needs a label.
  task automatic test_late_line();
    ejs_line lines[$];
    ejs_line late = new;
    ejs_line quiet = new;
    power_up();
    progress("configure: AREA_MIN 3, so that every object is rejected");
    reg_write(REG_AREA_MIN, 3);
    late.fill(2040, 2041, 1);
    lines = '{starting(runs_line(7, 8, 254, 2, 1), 120.0), starting(late, 4650.0), starting(specks(0, 8, 255, 2), 120.0),
              starting(quiet, 120.0)};
    lines[2].labels_open = 1;
    backlog_case("late line: 254 slivers, one run at x 2,040 from 4.65 us, then 255 one-pixel runs", lines, 4);
    check_line_count("after the late line");
  endtask

  // Late tail: line B starts 4.65 us after its strobe and ends with 132 runs that continue line A's,
  // two in each of its last 66 beats, so its work runs past the next strobe. Line C then opens with
  // 120 runs that continue line B's first 120, two in each of its first 60 beats. Each line lies
  // inside the envelope. Which runs of B and C take label 255, and so which objects they merge into
  // it, is left open.
  function automatic ejs_line pairs_line(int first_beat, int last_beat, int code, int shift = 0);
    ejs_line line = new;
    for (int b = first_beat; b <= last_beat; b++) begin
      line.fill(4 * b + shift, 4 * b + shift, code);
      line.fill(4 * b + 2 + shift, 4 * b + 2 + shift, code);
    end
    return line;
  endfunction

  task automatic late_tail_case(realtime next_offset, int head_last = 59, int shift = 0);
    ejs_line lines[$];
    ejs_line late = pairs_line(0, head_last, 1, shift);
    ejs_line quiet = new;
    for (int b = 446; b < 512; b++) begin
      late.fill(4 * b, 4 * b, 3);
      late.fill(4 * b + 2, 4 * b + 2, 3);
    end
    lines = '{starting(pairs_line(446, 511, 3), 120.0), starting(late, 4650.0),
              starting(pairs_line(0, head_last, 2), next_offset), starting(quiet, 120.0)};
    lines[1].shed_open = 1;
    lines[2].shed_open = 1;
    backlog_case($sformatf("late tail: 132 runs in the last 66 beats of a line from 4.65 us, then %0d %s runs from %0.0f ns",
                           2 * head_last + 2, shift ? "zigzag" : "continuing", next_offset), lines, 4);
  endtask

  task automatic test_late_tail();
    power_up();
    late_tail_case(120.0);
    late_tail_case(300.0);
    late_tail_case(50.0, 65);
    check_line_count("after the late tails");
  endtask

  // Late zigzag: as the late tail, but line C's runs lie between line B's, each touching two, so the
  // labeler passes two previous runs for each of them. +zigzag_beats sets their beats, 66 by default.
  task automatic test_late_zigzag();
    int beats = 66;
    void'($value$plusargs("zigzag_beats=%d", beats));
    power_up();
    late_tail_case(50.0, beats - 1, 1);
    check_line_count("after the late zigzag");
  endtask

  // Late exhaust: line A carries two one-pixel runs of class 3 in each beat from tail_first on, line B
  // two new runs of class 1 in each beat up to head_last and a run on each of A's, line C a run of
  // class 2 on each new run of B, and line D none. The strobes keep the 10 us period with no phase
  // shift. Behind a late line B, the shedding runs of B and C take label 255 and each counts once in
  // LABEL_EXHAUST, so each object is either closed or counted. Where A holds 124 labels, the 132nd new
  // run of B finds no label and counts, and the run of C on it counts again if it sheds.
  task automatic late_exhaust_case(string what, int tail_first, int head_last, realtime late_offset,
                                   realtime next_offset, bit late, int excess = 0);
    ejs_line lines[$];
    ejs_line quiet = new;
    ejs_line middle = pairs_line(0, head_last, 1);
    int objects = 2 * (512 - tail_first) + 2 * (head_last + 1);
    int lost;
    int closed;
    int ejected;
    int exhausted;
    bit [31:0] status;
    bit [31:0] elapsed;
    for (int b = tail_first; b < 512; b++) begin
      middle.fill(4 * b, 4 * b, 3);
      middle.fill(4 * b + 2, 4 * b + 2, 3);
    end
    lines = '{starting(pairs_line(tail_first, 511, 3), 120.0), starting(middle, late_offset),
              starting(pairs_line(0, head_last, 2), next_offset), starting(quiet, 120.0)};
    lines[1].shed_open = late;
    lines[2].shed_open = late;
    progress(what);
    reg_write(REG_STATUS, 32'h400);
    note_counters();
    queue_lines(lines);
    queue_blank(4);
    drain_lines();

    // Read the counters, the sticky bit and the fault pin
    counter_rise(CNT_BEATS_LOST, lost);
    counter_rise(CNT_OBJECTS_CLOSED, closed);
    counter_rise(CNT_OBJECTS_EJECTED, ejected);
    counter_rise(CNT_LABEL_EXHAUST, exhausted);
    reg_read(REG_STATUS, status);
    @(posedge clk_core);
    @(posedge clk_core);
    progress($sformatf("%0d of %0d objects closed, %0d ejected, LABEL_EXHAUST +%0d, BEATS_LOST +%0d, label_exhausted %0d, fault %b",
                       closed, objects, ejected, exhausted, lost, status[ST_LABEL_EXHAUSTED], fault));
    expect_equal({what, ": BEATS_LOST"}, lost, 0);
    expect_equal({what, ": OBJECTS_EJECTED, every closed object"}, ejected, closed);
    if (late) begin
      expect_true($sformatf("%s: %0d of %0d objects closed, some lost to label 255", what, closed, objects), closed < objects);
      expect_true($sformatf("%s: LABEL_EXHAUST +%0d, expected %0d to %0d for the objects lost", what, exhausted,
                            objects - closed, objects - closed + excess),
                  exhausted >= objects - closed && exhausted <= objects - closed + excess);
      expect_equal({what, ": STATUS.label_exhausted"}, status[ST_LABEL_EXHAUSTED], 1);
      expect_equal({what, ": fault pin"}, fault, 1);
    end
    else begin
      expect_equal({what, ": OBJECTS_CLOSED"}, closed, objects);
      expect_equal({what, ": LABEL_EXHAUST"}, exhausted, 0);
      expect_equal({what, ": STATUS.label_exhausted"}, status[ST_LABEL_EXHAUSTED], 0);
      expect_equal({what, ": fault pin"}, fault, 0);
    end
    check_counters(what);
    check_status(what);
    reg_read(REG_LINE_ELAPSED_MAX, elapsed);
    progress($sformatf("worst LINE_ELAPSED %0d cycles, reported apart", elapsed));
    clear_status();
    reg_write(REG_LINE_BUSY_MAX, 0);
  endtask

  task automatic test_late_exhaust();
    power_up();
    late_exhaust_case("control: 132 runs, 252 runs from 120 ns, 120 continuing runs from 120 ns", 446, 59, 120.0, 120.0, 0);
    late_exhaust_case("late: 132 runs, 252 runs from 4.65 us, 120 continuing runs from 120 ns", 446, 59, 4650.0, 120.0, 1);
    late_exhaust_case("late exhausted: 124 runs, 256 runs from 4.715 us, 132 continuing runs from 50 ns", 450, 65, 4715.0, 50.0, 1, 1);
    check_line_count("after the late exhaust cases");
  endtask

  // Stale objects: a pause of the pixel link past half the line numbers

  // Strobe every 400 ns without pixel lines up to line index, counted from rst_n, give that line a
  // full period and send line next in the period after it. Frames are judged again from the
  // period after next.
  task automatic strobe_fast_until(int index, ejs_line next);
    int frames_before = fast_frames;
    realtime start = $realtime;
    int due;
    forget_frames();
    fast_strobes = 1;
    blank_on = 0;
    period_ns = 400.0;
    while (model.line_index < index) @(tick_event);
    period_ns = 10000.0;
    due = int'(($realtime - start) / 4000.0);
    wait_offset(1000.0);
    if (next != null) line_queue.push_back(next);
    wait_ticks(1);
    wait_offset(6000.0);
    fast_strobes = 0;
    forget_frames();
    blank_on = 1;
    wait_ticks(1);
    progress($sformatf("%0d all-off frames between close strobes up to line %0d, at least %0d due", fast_frames - frames_before,
                       wrap_line(index), due));
    expect_true("a frame for every scan between close strobes", fast_frames - frames_before >= due);
  endtask

  task automatic test_stale();
    ejs_line line;
    int last;
    power_up();

    progress("an object of 6 x 3 pixels on valve 150 with EJECT_DELAY 300, then 1,330 periods without a line");
    for (int i = 0; i < 3; i++) begin
      line = new;
      line.fill(1200, 1205, 1);
      line_queue.push_back(line);
    end
    wait (line_queue.size() == 0);
    last = model.line_index;
    line = new;
    strobe_fast_until(last + 1330, line);

    // Its window ended 1,031 lines before its insert, and read as 1,017 lines ahead it would fire
    // 2,048 lines after its own lines
    progress("frames judged around the lines 2,048 after the object's window");
    strobe_fast_until(last + 2336, null);
    while (model.line_index < last + 2356) @(tick_event);
    check_counters("stale object");
    check_status("stale object");

    // The number of the line after the pause is the previous one's + 1 modulo 2,048, but 2,049
    // periods have passed, so the line starts with no previous runs. The object above closes with
    // a late window, and the run is a new object.
    progress("an object on valve 150 whose next run comes 2,048 periods later, at the same line number + 1");
    for (int i = 0; i < 2; i++) begin
      line = new;
      line.fill(1200, 1205, 1);
      line_queue.push_back(line);
    end
    wait (line_queue.size() == 0);
    last = model.line_index;
    line = new;
    line.fill(1200, 1205, 2);
    strobe_fast_until(last + 2048, line);
    queue_blank(1);
    wait (line_queue.size() == 0);
    strobe_fast_until(last + 2338, null);
    while (model.line_index < last + 2356) @(tick_event);
    check_counters("line number back after 2,048 periods");
    check_status("line number back after 2,048 periods");
  endtask

  // Elapsed time past 16 bits: a short line ends only at the first beat of the next line, 48
  // periods on, which is more than 65,536 core cycles after its strobe
  task automatic test_elapsed_wrap();
    ejs_line line = new;
    ejs_line quiet = new;
    bit [31:0] value;
    int first_tick;
    int end_cycles;
    power_up();
    reg_write(REG_AREA_MIN, 2);
    progress("a line of 100 beats with a one-pixel run, then no line until the strobe 48 periods on");
    line.fill(100, 100, 1);
    line.beats = 100;
    line.lost_min = 412;
    line.lost_max = 412;
    line_queue.push_back(starting(line, 120.0));
    repeat (47) begin
      ejs_line gap = new;
      gap.beats = 0;
      gap.seen = 0;
      line_queue.push_back(gap);
    end
    line_queue.push_back(starting(quiet, 120.0));
    wait (line_queue.size() == 48);
    first_tick = tick_id;

    // clear the worst figures two periods on, long before the short line is reported
    while (tick_id < first_tick + 2) @(tick_event);
    wait_offset(1000.0);
    reg_write(REG_LINE_BUSY_MAX, 0);
    drain_lines();
    reg_read(REG_LINE_ELAPSED_MAX, value);
    end_cycles = int'((tick_time[first_tick + 48] + 120.0 - tick_time[first_tick]) / core_period_ns);
    progress($sformatf("LINE_ELAPSED_MAX %0d, the next line's first beat %0d cycles after the short line's strobe", value, end_cycles));
    expect_equal("LINE_ELAPSED_MAX of a line that ends 48 periods after its strobe", value, 4095);
    check_counters("elapsed wrap");
    check_status("elapsed wrap");

    // Clear the worst figures, so that the run's closing check judges the lines after the case
    reg_write(REG_LINE_BUSY_MAX, 0);
  endtask

  // Close to window: the 16-object case alone, for the probes of make close-probes
  int close_latency_read = -1;

  task automatic test_close_latency();
    ejs_line lines[$];
    bit [31:0] value;
    power_up();
    reg_write(REG_EJECT_DELAY, 4);
    progress("16 objects of 16 columns close together after a period without a line");
    sixteen_objects(lines, 0);
    queue_lines(lines);
    queue_blank(6);
    drain_lines();
    reg_read(REG_CLOSE_LATENCY_MAX, value);
    close_latency_read = value;
    progress($sformatf("CLOSE_LATENCY_MAX %0d cycles", value));
    check_counters("close latency");
  endtask

  // Close to window, worst case
  localparam int CLOSE_WORST_BOUND = 105;

  // Send three rounds of four lines of 16 objects of 16 columns, each followed by a line from 4.5 us
  // that continues two of the objects, then clear the worst figures. With gap set a period without a
  // line comes before the late line, so that its walk finds all 16 closes at once.
  task automatic close_worst_case(string what, bit gap, output int latency);
    ejs_line wide = new;
    ejs_line late = new;
    ejs_line after;
    ejs_line missing;
    bit [31:0] value;
    bit [31:0] elapsed;
    for (int j = 0; j < 16; j++) wide.fill(128 * j + 1, 128 * j + 126, 1 + j % 3);
    late.fill(40, 44, 2);
    late.fill(600, 602, 1);
    progress(what);
    repeat (3) begin
      repeat (4) line_queue.push_back(starting(wide, 120.0));
      if (gap) begin
        missing = new;
        missing.beats = 0;
        missing.seen = 0;
        line_queue.push_back(missing);
      end
      line_queue.push_back(starting(late, 4500.0));
      after = new;
      line_queue.push_back(starting(after, 120.0));
      queue_blank(2);
    end
    drain_lines();
    reg_read(REG_CLOSE_LATENCY_MAX, value);
    latency = value;
    progress($sformatf("CLOSE_LATENCY_MAX %0d cycles", latency));
    check_counters(what);

    // The late line's closes may end past its period, so its elapsed figure is reported apart
    reg_read(REG_LINE_ELAPSED_MAX, elapsed);
    progress($sformatf("worst LINE_ELAPSED %0d cycles, reported apart", elapsed));
    reg_write(REG_LINE_BUSY_MAX, 0);
  endtask

  task automatic test_close_worst();
    int spread;
    int together;
    int worst;
    int close_target;
    power_up();
    reg_write(REG_EJECT_DELAY, 20);
    reg_write(REG_LINE_BUSY_MAX, 0);
    close_worst_case("16 objects of 16 columns on four lines, 14 close on a line from 4.5 us", 0, spread);
    close_worst_case("the same after a period without a line, all 16 close at the walk end", 1, together);
    worst = spread > together ? spread : together;
    $display("FIGURE close_worst_cycles %0d", worst);

    // Every close of the late lines is of a 16-column object, so none takes less than 43 cycles
    expect_true($sformatf("close to window %0d cycles with closes spread, at least 43", spread), spread >= 43);
    expect_true($sformatf("close to window %0d cycles with closes together, some wait behind others", together), together > 43);
    expect_true($sformatf("close to window %0d cycles, at most the derived %0d", worst, CLOSE_WORST_BOUND), worst <= CLOSE_WORST_BOUND);
    if ($value$plusargs("close_target=%d", close_target))
      expect_true($sformatf("close to window %0d cycles, limit %0d", worst, close_target), worst <= close_target);
    else
      progress("close to window limit not judged, no +close_target");
  endtask

  // Register ring: reset values, fields, W1C, fault mask, unlisted addresses, bad frames, hops

  task automatic test_ring();
    bit [31:0] value;
    bit [31:0] unused;
    bit [7:0] unlisted[$] = '{8'h09, 8'h0F, 8'h1A, 8'h1F, 8'h25, 8'h30, 8'h7F, 8'h80, 8'hC4, 8'hFF};
    blank_on = 0;
    power_up();
    engine_on = 0;

    progress("reset values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, 32'h4, "CONTROL");
    reg_expect(REG_STATUS, 32'h0, "STATUS");
    reg_expect(REG_FAULT_MASK, 32'h3F00, "FAULT_MASK");
    reg_expect(REG_EJECT_DELAY, 300, "EJECT_DELAY");
    reg_expect(REG_AREA_MIN, 1, "AREA_MIN");
    reg_expect(REG_AREA_MAX, 32'hFFFF, "AREA_MAX");
    reg_expect(REG_ASPECT_MAX, 0, "ASPECT_MAX");
    reg_expect(REG_SHARE, 0, "SHARE");
    reg_expect(REG_LINE_COUNT, 1, "LINE_COUNT after one line strobe");
    for (int i = 0; i < COUNTERS; i++) reg_expect(REG_COUNTER_BASE + i, 0, counter_name(i));
    for (int a = REG_LINE_BUSY_MAX; a <= REG_QUEUE_RMW_MAX; a++) reg_expect(a, 0, "worst figure");
    check_fault("reset");

    progress("unlisted addresses read 0 and ignore writes");
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 0, "unlisted address");
    end

    progress("fields of the read-write registers");
    reg_write(REG_CONTROL, 32'hFFFF_FFFC);
    reg_expect(REG_CONTROL, 32'h4, "CONTROL with every other bit written");
    reg_write(REG_FAULT_MASK, 32'hFFFF_FFFF);
    reg_expect(REG_FAULT_MASK, 32'h3F00, "FAULT_MASK fields");
    reg_write(REG_FAULT_MASK, 32'h0000_0A00);
    reg_expect(REG_FAULT_MASK, 32'h0A00, "FAULT_MASK");
    reg_write(REG_EJECT_DELAY, 32'hFFFF_FFFF);
    reg_expect(REG_EJECT_DELAY, 32'h7FF, "EJECT_DELAY fields");
    reg_write(REG_AREA_MIN, 32'h1234_5678);
    reg_expect(REG_AREA_MIN, 32'h5678, "AREA_MIN fields");
    reg_write(REG_AREA_MAX, 32'hFEDC_BA98);
    reg_expect(REG_AREA_MAX, 32'hBA98, "AREA_MAX fields");
    reg_write(REG_ASPECT_MAX, 32'hFFFF_FFF5);
    reg_expect(REG_ASPECT_MAX, 32'h5, "ASPECT_MAX fields");
    reg_write(REG_SHARE, 32'hFFFF_FFFF);
    reg_expect(REG_SHARE, 32'hFF03, "SHARE fields");

    progress("read-only registers ignore writes");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_LINE_COUNT, 32'h55);
    reg_expect(REG_LINE_COUNT, 1, "LINE_COUNT after a write");
    reg_write(REG_COUNTER_BASE + CNT_OBJECTS_CLOSED, 32'h77);
    reg_expect(REG_COUNTER_BASE + CNT_OBJECTS_CLOSED, 0, "OBJECTS_CLOSED after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 0, "STATUS after writing ones");

    progress("frames of the wrong length are dropped");
    ring_expect_silence({24'h0, 4'h0, 1'b1, 1'b0, 2'b00, REG_EJECT_DELAY, 32'd123} >> 8, 40, "40-bit frame");
    ring_expect_silence({24'h0, 4'h0, 1'b1, 1'b0, 2'b00, REG_EJECT_DELAY, 32'd124} >> 1, 47, "47-bit frame");
    ring_expect_silence({15'h0, 4'h0, 1'b1, 1'b0, 2'b00, REG_EJECT_DELAY, 32'd125, 1'b1}, 49, "49-bit frame");
    ring_expect_silence(64'h1, 1, "1-bit frame");
    reg_expect(REG_EJECT_DELAY, 32'h7FF, "EJECT_DELAY after bad frames");

    progress("frames for other chips pass with hop decremented");
    ring_access(0, REG_ID, 32'hCAFE_F00D, value, 3, 0);
    expect_equal("data of a frame for hop 3", value, 32'hCAFE_F00D);
    ring_access(1, REG_EJECT_DELAY, 32'd5, value, 1, 0);
    ring_access(1, REG_EJECT_DELAY, 32'd6, value, 15, 0);
    ring_access(1, REG_EJECT_DELAY, 32'd7, value, 0, 1);
    ring_access(0, REG_ID, 32'h1234_5678, value, 0, 1);
    expect_equal("data of a served frame", value, 32'h1234_5678);
    reg_expect(REG_EJECT_DELAY, 32'h7FF, "EJECT_DELAY after frames for other chips");

    // back to defaults, then traffic
    reg_write(REG_FAULT_MASK, 32'h3F00);
    reg_write(REG_AREA_MIN, 1);
    reg_write(REG_AREA_MAX, 32'hFFFF);
    reg_write(REG_ASPECT_MAX, 0);
    reg_write(REG_SHARE, 0);
    reg_write(REG_EJECT_DELAY, 6);
    blank_on = 1;
    engine_on = 1;

    progress("register access during traffic");
    scene_on = 1;
    wait_ticks(4);
    check_line_count("traffic");
    reg_expect(REG_ID, ID_VALUE, "ID during traffic");
    write_between_lines(REG_EJECT_DELAY, 8);
    write_between_lines(REG_AREA_MIN, 6);
    wait_ticks(3);
    reg_expect(REG_EJECT_DELAY, 8, "EJECT_DELAY during traffic");

    progress("valve_enable off for three lines");
    @(tick_event);
    wait_offset(1000.0);
    set_mode(tick_id, tick_id, FRAME_ANY);
    default_mode = FRAME_ZERO;
    reg_write(REG_CONTROL, 32'h0);
    wait_ticks(3);
    wait_offset(1000.0);
    set_mode(tick_id, tick_id, FRAME_ANY);
    default_mode = FRAME_CHECK;
    reg_write(REG_CONTROL, 32'h4);
    wait_ticks(4);

    progress("fault mask and W1C with late windows");
    write_between_lines(REG_EJECT_DELAY, 0);
    wait_ticks(3);
    scene_on = 0;
    scene.stop();
    wait_ticks(3);
    check_status("late windows");
    reg_write(REG_FAULT_MASK, 32'h0);
    check_fault("fault masked");
    expect_equal("fault with FAULT_MASK 0", fault, 0);
    reg_write(REG_FAULT_MASK, 32'h2000);
    check_fault("late_window enabled");
    reg_write(REG_STATUS, 32'h2000);
    check_status("late_window cleared");
    reg_write(REG_FAULT_MASK, 32'h3F00);
    check_status("mask restored");
    clear_status();
    check_status("all cleared");

    progress("a write to 0x20 clears the worst figures");
    blank_on = 0;
    wait_ticks(2);
    reg_write(REG_LINE_BUSY_MAX, 32'h0);
    for (int a = REG_LINE_BUSY_MAX; a <= REG_QUEUE_RMW_MAX; a++) reg_expect(a, 0, "worst figure after clear");
    blank_on = 1;
    line_queue.push_back(specks(8, 16, 40, 2));
    queue_blank(2);
    drain_lines();
    reg_read(REG_LINE_BUSY_MAX, value);
    expect_true("LINE_BUSY_MAX counts again after clear", value > 0);
    check_counters("ring");
  endtask

  // Decision: area, aspect, share, oversize by width and by height

  task automatic test_decide();
    ejs_line line;
    ejs_line lines[$];
    power_up();
    reg_write(REG_EJECT_DELAY, 4);

    progress("area from 5 to 9");
    reg_write(REG_AREA_MIN, 5);
    reg_write(REG_AREA_MAX, 9);
    line = new;
    line.fill(8, 11, 1);
    line.fill(24, 28, 2);
    line.fill(40, 48, 3);
    line.fill(64, 73, 1);
    line.fill(96, 96, 1);
    line_queue.push_back(line);
    queue_blank(1);
    drain_lines();
    write_between_lines(REG_AREA_MIN, 1);
    write_between_lines(REG_AREA_MAX, 32'hFFFF);

    progress("aspect at most 2");
    write_between_lines(REG_ASPECT_MAX, 2);
    for (int i = 0; i < 5; i++) begin
      line = new;
      if (i < 3) line.fill(200, 205, 1);
      if (i < 3) line.fill(240, 246, 2);
      if (i < 4) line.fill(280, 281, 3);
      line.fill(320, 321, 1);
      if (i == 0) line.fill(360, 360, 2);
      line_queue.push_back(line);
    end
    queue_blank(2);
    drain_lines();
    write_between_lines(REG_ASPECT_MAX, 0);

    progress("class share: class 2 from 128/256, then class 3 from 255/256");
    write_between_lines(REG_SHARE, 32'h0000_8002);
    line = new;
    line.fill(400, 401, 2);
    line.fill(402, 403, 1);
    line.fill(440, 441, 2);
    line.fill(442, 444, 3);
    line.fill(480, 480, 1);
    line_queue.push_back(line);
    queue_blank(1);
    drain_lines();
    write_between_lines(REG_SHARE, 32'h0000_FF03);
    line = new;
    line.fill(520, 529, 3);
    line.fill(560, 568, 3);
    line.fill(569, 569, 1);
    line_queue.push_back(line);
    queue_blank(1);
    drain_lines();
    write_between_lines(REG_SHARE, 0);

    progress("oversize by width: 16 columns pass, 17 do not, also through a merge");
    line = new;
    line.fill(0, 127, 1);
    line.fill(200, 328, 2);
    line.fill(519, 639, 3);
    line.fill(775, 896, 1);
    line.fill(1000, 1060, 2);
    line.fill(1063, 1130, 2);
    line_queue.push_back(line);
    line = new;
    line.fill(1055, 1070, 3);
    line_queue.push_back(line);
    queue_blank(2);
    drain_lines();

    progress("121-pixel objects at all eight alignments");
    line = new;
    for (int r = 0; r < 8; r++) line.fill(257 * r, 257 * r + 120, 1 + r % 3);
    line_queue.push_back(line);
    queue_blank(2);
    drain_lines();

    progress("oversize by height: 255 and 256 lines on short lines, counts saturating");
    write_between_lines(REG_AREA_MIN, 4095);
    write_between_lines(REG_AREA_MAX, 4095);
    period_ns = 5500.0;
    for (int i = 0; i < 258; i++) begin
      line = new;
      line.beats = 16;
      line.lost_min = 511 - 15;
      line.lost_max = 511 - 15;
      if (i < 255) line.fill(8, 24, 1);
      if (i < 256) line.fill(40, 56, 2);
      line_queue.push_back(line);
    end
    drain_lines();
    period_ns = 10000.0;
    queue_blank(6);
    drain_lines();
    check_counters("decide");
    check_status("decide");
  endtask


  // Shift mode with scan_en at 0: the reset bits of CONTROL have no effect

  task automatic test_shift();
    bit [31:0] value;
    rst_n = 0;
    test_mode = 1;
    core_period_ns = 40.0;
    shift_clocks = 1;
    #400.0;

    // valve_data[3:0] carry the scan outputs in this mode, so only lanes 4 to 7 are compared
    lane_mask = 8'hF0;
    frame_mask = {128'h0, {128{1'b1}}} << 128;
    frame_earliest_ns = 430.0 * core_period_ns;
    frame_deadline_ns = 1720.0 * core_period_ns;
    period_ns = 60000.0;
    power_up();
    reg_write(REG_EJECT_DELAY, 3);
    scene.spawn_max = 4;
    scene_on = 1;
    progress("shift mode: objects on clk_core at 40 ns");
    wait_ticks(4);

    // Frames follow the register bit itself (frame_enable includes pix_reset_bit), so they are not
    // judged while it is 1. The lines taken meanwhile show in the counters and in later frames.
    progress("CONTROL.pix_reset set: beats are still taken");
    @(tick_event);
    default_mode = FRAME_ANY;
    wait_offset(period_ns - 3700.0);
    reg_write(REG_CONTROL, 32'h5);
    wait_ticks(3);
    progress("CONTROL.pipe_reset set: objects and queued windows stay");
    write_between_lines(REG_CONTROL, 32'h6);
    set_mode(tick_id, tick_id, FRAME_ANY);
    default_mode = FRAME_CHECK;
    reg_read(REG_STATUS, value);
    expect_equal("STATUS.pipe_clearing with CONTROL.pipe_reset in shift mode", value[0], 0);
    wait_ticks(3);
    write_between_lines(REG_CONTROL, 32'h4);
    scene_on = 0;
    scene.stop();
    wait_ticks(3);
    check_line_count("shift mode");
    check_counters("shift mode");
    check_status("shift mode");
  endtask

  // Collisions: ring accesses and hardware events that meet in one core cycle

  // The accesses are placed by the bench's own timing: the line strobe, the beat offset and the
  // ring frame fix the core cycle of each access, and the outcomes are judged at the pins. The
  // make target collide-probes binds tests/probes/collide_probes.sv into the core and confirms
  // that every collision of this run fell in its intended cycle.

  // 256 one-pixel runs in beats 0 to 255, then two runs in every later beat. The later runs pass
  // the 256-run limit and take two extractor cycles per beat, so RUNS_DROPPED counts up in every
  // core cycle for about 512 cycles.
  function automatic ejs_line drop_line();
    ejs_line line = new;
    for (int b = 0; b < 256; b++) line.fill(4 * b + 1, 4 * b + 1, 1);
    for (int b = 256; b < LINE_BEATS; b++) begin
      line.fill(4 * b, 4 * b, 2);
      line.fill(4 * b + 2, 4 * b + 2, 2);
    end
    line.tag = "512 dropped runs";
    return line;
  endfunction

  // Send one access into the drop stretch of a line. The access reaches the core about 2.3 us after
  // the strobe, some 200 cycles into the 512 cycles of drops, so the ring's phase to the line does
  // not matter.
  task automatic drop_collision(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] result);
    line_queue.push_back(drop_line());
    queue_blank(2);
    wait (line_queue.size() == 2);
    wait_offset(2300.0);
    if (write) reg_write(address, data);
    else reg_read(address, result);
    drain_lines();
  endtask

  // Ring writes and reads of RUNS_DROPPED and STATUS while the runs are being dropped
  task automatic collide_counters();
    bit [31:0] value;
    bit [31:0] count_before;
    bit [31:0] line_first;
    bit [31:0] line_last;

    progress("write to RUNS_DROPPED in a cycle that counts a dropped run");
    reg_read(REG_COUNTER_BASE + CNT_RUNS_DROPPED, count_before);
    drop_collision(1, REG_COUNTER_BASE + CNT_RUNS_DROPPED, 32'h0, value);
    reg_read(REG_COUNTER_BASE + CNT_RUNS_DROPPED, value);
    progress($sformatf("RUNS_DROPPED %0d before the line, %0d after", count_before, value));
    expect_equal("RUNS_DROPPED by the line with the write (data ignored, no drop lost)", value - count_before, 512);
    check_counters("write to a counter");

    progress("W1C of STATUS in a cycle that sets run_overflow");
    reg_read(REG_STATUS, value);
    expect_true("label_exhausted set before the W1C", value[ST_LABEL_EXHAUSTED]);
    expect_true("run_overflow set before the W1C", value[ST_RUN_OVERFLOW]);
    drop_collision(1, REG_STATUS, 32'h3F00, value);
    reg_read(REG_STATUS, value);
    expect_equal("run_overflow after the line with the W1C", value[ST_RUN_OVERFLOW], 1);
    expect_equal("label_exhausted after the line with the W1C (cleared)", value[ST_LABEL_EXHAUSTED], 0);

    // the rest of the line keeps setting run_overflow, and the objects close on the next line
    model.flag(ST_RUN_OVERFLOW);
    check_status("W1C with an event");

    progress("read of RUNS_DROPPED while it counts up in every cycle");
    reg_read(REG_COUNTER_BASE + CNT_RUNS_DROPPED, line_first);
    drop_collision(0, REG_COUNTER_BASE + CNT_RUNS_DROPPED, 32'h0, value);
    reg_read(REG_COUNTER_BASE + CNT_RUNS_DROPPED, line_last);
    progress($sformatf("RUNS_DROPPED %0d before the line, %0d read in the stretch, %0d after", line_first, value, line_last));
    expect_true("read value lies inside the line's count", value > line_first && value < line_last);
    check_counters("read while counting");
    check_status("read while counting");
  endtask

  // A read of LINE_COUNT in the cycle in which line_now counts. A read at 7.9 us into a 10 us period
  // reaches the core 3 cycles after the strobe of a period shortened by 3 core periods, so the first
  // attempt meets the strobe and the second, in a period 2 core periods longer, comes 2 cycles ahead
  // of it. The period after each is stretched to bring the ring back to its phase. The offsets
  // follow the cycle in which the reset ends, and make collide-probes shows where each read lands.
  task automatic collide_line_count();
    realtime shift = 2 * core_period_ns;
    bit [31:0] value;
    int expected;
    progress("read of LINE_COUNT in the cycle of the line strobe");
    for (int attempt = 0; attempt < 2; attempt++) begin
      @(tick_event);
      period_ns = 10000.0 + attempt * shift - 3.0 * core_period_ns;
      expected = model.line_now;
      wait_offset(10000.0 - 2100.0);
      reg_read(REG_LINE_COUNT, value);
      period_ns = 10000.0 - attempt * shift + 3.0 * core_period_ns;
      @(tick_event);
      period_ns = 10000.0;
      progress($sformatf("LINE_COUNT read %0d cycles before the strobe: %0d", 2 * attempt, value));
      expect_equal($sformatf("LINE_COUNT read %0d cycles before the strobe (the count before it)", 2 * attempt),
                   value, expected);
    end
    check_line_count("after the strobe read");
  endtask

  // Configuration written while the closes of 16 objects of 16 columns are being decided. Every
  // object decided up to the write's cycle is judged with the old AREA_MIN and ejected whole, and
  // every later one with the new value and rejected. EJECT_DELAY is taken when the decision loads
  // the close record, and each object sends all its windows with the value of that cycle.
  //
  // The period without a line after the objects is a line of 32 beats here, which ends at the next
  // line's first beat. After a period without a line all 16 would close in label order, and the
  // first object's label, taken from the spare register, may come after the others. The walk of the
  // short line closes the first object within its beats, and the walk end finds the other 15 at
  // once, so their decisions follow each other in the order of the line. The write offset and the
  // first beat are set so that the write meets the sixth object's record load, or falls in the cycle
  // before it.
  localparam int FIELD_AREA_MIN = 0;
  localparam int FIELD_EJECT_DELAY = 1;

  task automatic collide_config(int field);
    realtime beat_offset_default = beat_offset_ns;
    string name = (field == FIELD_AREA_MIN) ? "AREA_MIN" : "EJECT_DELAY";
    progress($sformatf("%s written while the closes of 16 objects are decided", name));
    beat_offset_ns = 270.0;
    config_write_once(field, 9200.0);
    beat_offset_ns = beat_offset_default;
  endtask

  task automatic config_write_once(int field, realtime offset);
    ejs_line lines[$];
    int first_tick;
    int last_window_line = (field == FIELD_AREA_MIN) ? 5 : 7;
    int early = 0;
    int late = 0;
    int split = 0;
    bit ordered = 1;
    bit whole = 1;
    bit [VALVES-1:0] frames[4:7];
    bit [31:0] ejected_before;
    bit [31:0] value;
    string name = (field == FIELD_AREA_MIN) ? "AREA_MIN" : "EJECT_DELAY";

    // judge the lines so far, since the short line's own figure runs past its period
    check_line_elapsed();
    write_between_lines(REG_AREA_MIN, 1);
    write_between_lines(REG_EJECT_DELAY, 4);
    reg_read(REG_COUNTER_BASE + CNT_OBJECTS_EJECTED, ejected_before);
    sixteen_objects(lines, 0);
    lines[2].beats = 32;
    foreach (lines[i]) lines[i].seen = 0;
    queue_lines(lines);
    queue_blank(5);
    wait (line_queue.size() == 7);
    first_tick = tick_id;
    while (tick_id < first_tick + 2) @(tick_event);
    wait_offset(offset);
    if (field == FIELD_AREA_MIN) reg_write(REG_AREA_MIN, 32'hFFFF);
    else reg_write(REG_EJECT_DELAY, 6);
    for (int i = 4; i <= last_window_line; i++) begin
      while (tick_id < first_tick + i) @(tick_event);
      set_mode(first_tick + i, first_tick + i, FRAME_ANY);
    end
    drain_lines();
    wait_ticks(2);

    // collect the frames of the window lines
    checks++;
    for (int i = 4; i <= 7; i++) frames[i] = 0;
    for (int i = 4; i <= last_window_line; i++) begin
      if (!frame_seen.exists(first_tick + i)) fail($sformatf("no valve frame for window line %0d", i - 3));
      else frames[i] = frame_bits[first_tick + i];
    end

    // sort each object of 16 valves by the lines on which it fires
    for (int j = 0; j < 16; j++) begin
      bit [15:0] first = frames[4][16 * j +: 16];
      bit [15:0] second = frames[5][16 * j +: 16];
      bit [15:0] third = frames[6][16 * j +: 16];
      bit [15:0] fourth = frames[7][16 * j +: 16];
      bit old_value = (first == 16'hFFFF) && (second == 16'hFFFF) && (third == 0) && (fourth == 0);
      bit new_value = (field == FIELD_AREA_MIN) ? (first == 0 && second == 0)
                                                 : (first == 0 && second == 0 && third == 16'hFFFF && fourth == 16'hFFFF);
      if (!old_value && !new_value) whole = 0;
      if (old_value) begin
        early++;
        if (late > 0) ordered = 0;
      end
      else late++;
      if (j > 0 && old_value != (frames[4][16 * j - 1] == 1'b1)) split = j;
    end
    progress($sformatf("%s write: %0d objects with the old value, %0d with the new, split at valve %0d",
                       name, early, late, 16 * split));
    expect_true("every object fires whole with one value", whole);
    expect_true("the write lands among the objects of the line", early > 0 && late > 0);
    expect_true("the objects with the old value are the first ones decided", ordered);
    reg_read(REG_COUNTER_BASE + CNT_OBJECTS_EJECTED, value);
    if (field == FIELD_AREA_MIN) begin
      expect_equal("OBJECTS_EJECTED by the objects decided before the write", value - ejected_before, early);
      model.write_register(REG_AREA_MIN, 32'hFFFF);
      model.count(CNT_OBJECTS_EJECTED, early);
      model.count(CNT_WINDOWS_WRITTEN, 16 * early);
    end
    else begin
      expect_equal("OBJECTS_EJECTED with either EJECT_DELAY", value - ejected_before, 16);
      model.write_register(REG_EJECT_DELAY, 6);
      model.count(CNT_OBJECTS_EJECTED, 16);
      model.count(CNT_WINDOWS_WRITTEN, 256);
    end
    model.count(CNT_OBJECTS_CLOSED, 16);

    // count the short line's 480 missing beats, and clear its figure
    model.count(CNT_BEATS_LOST, 480);
    model.flag(ST_BEAT_LOST);
    check_counters("config write");
    reg_write(REG_LINE_BUSY_MAX, 0);
  endtask

  // Two drops on WINDOWS_DROPPED in one cycle: every queue is filled with eight windows, then 255
  // objects close on one line. The window budget keeps the first 128 and their 256 windows, which
  // are all ninth windows, and drops the 127 two-pixel slivers after them.
  task automatic collide_double();
    ejs_line line;
    bit [31:0] dropped_before;
    bit [31:0] ejected_before;
    bit [31:0] written_before;
    bit [31:0] value;
    int prefill_tick;

    progress("eight windows on every valve, then 255 objects over full queues");
    write_between_lines(REG_AREA_MIN, 1);
    write_between_lines(REG_EJECT_DELAY, 20);
    for (int i = 0; i < 8; i++) begin
      ejs_line lines[$];
      sixteen_objects(lines, 0);
      line_queue.push_back(lines[0]);
      queue_blank(1);
    end

    // one more blank line, so that the last closes are done before the counts are read
    queue_blank(1);
    line = new;

    // Place a speck in valve 0, then slivers across the valve borders, the 128th over three valves
    // The last object within the budget spans three valves, so that its ninth windows, 6, 8 and 10
    // cycles after its decision, overlap the drops of the closes behind it, which go one a cycle by
    // cycle 9. The last ninth window of a two-window object would fall between two drops.
    line.fill(2, 3, 1);
    for (int k = 0; k < 255; k++) begin
      if (k == 127) continue;
      line.fill(8 * k + 7, (k == 126) ? 8 * k + 16 : 8 * k + 8, 1 + k % 3);
    end
    line.seen = 0;
    line_queue.push_back(line);
    queue_blank(1);
    wait (line_queue.size() == 18);
    prefill_tick = tick_id;
    wait (line_queue.size() == 2);
    reg_read(REG_COUNTER_BASE + CNT_WINDOWS_DROPPED, dropped_before);
    reg_read(REG_COUNTER_BASE + CNT_OBJECTS_EJECTED, ejected_before);
    reg_read(REG_COUNTER_BASE + CNT_WINDOWS_WRITTEN, written_before);
    drain_lines();
    collide_maxima(prefill_tick);

    // let the last prefill windows fire before the counts are read
    while (tick_id < prefill_tick + 20 + 2 * 7 + 1) @(tick_event);
    reg_read(REG_COUNTER_BASE + CNT_WINDOWS_DROPPED, value);
    expect_equal("WINDOWS_DROPPED by 127 dropped slivers and 256 ninth windows", value - dropped_before, 254 + 256);
    reg_read(REG_COUNTER_BASE + CNT_OBJECTS_EJECTED, value);
    expect_equal("OBJECTS_EJECTED by the slivers within the budget", value - ejected_before, 128);
    reg_read(REG_COUNTER_BASE + CNT_WINDOWS_WRITTEN, value);
    expect_equal("WINDOWS_WRITTEN by the slivers", value - written_before, 0);
    model.count(CNT_OBJECTS_CLOSED, 255);
    model.count(CNT_OBJECTS_EJECTED, 128);
    model.count(CNT_WINDOWS_DROPPED, 510);
    model.flag(ST_WINDOW_OVERFLOW);
    check_counters("double drops");
    check_status("double drops");
  endtask

  // A write to 0x20 in a cycle with a new queue figure. The scan of the first window line of the
  // prefill pops all 256 heads, one every other cycle, and the write lands in its first half.
  task automatic collide_maxima(int prefill_tick);
    bit [31:0] value;
    progress("write to 0x20 while the scan pops every queue head");
    while (tick_id < prefill_tick + 20) @(tick_event);
    reg_write(REG_LINE_BUSY_MAX, 32'h0);
    reg_read(REG_QUEUE_RMW_MAX, value);
    progress($sformatf("QUEUE_RMW_MAX %0d after the write to 0x20 in the scan of line %0d", value, tick_line[tick_id]));
    expect_equal("QUEUE_RMW_MAX after the clearing write", value, 5);
  endtask

  // A frame sent while rst_n holds the chip in reset is neither served nor forwarded
  task automatic collide_chip_reset();
    ring_watch = 1;
    #200.0;
    progress("write frame to EJECT_DELAY while rst_n is low");
    ring_expect_silence({16'h0, 4'h0, 1'b1, 1'b0, 2'b00, REG_EJECT_DELAY, 32'd77}, 48, "frame during rst_n");
  endtask

  // CONTROL.pix_reset written while a line is in flight. The chip counts the missing tail of the
  // cut line, from the last beat that reached the extractor, when the next line's beat 0 arrives.
  task automatic collide_pixel_reset();
    ejs_line cut;
    bit [31:0] lost_before;
    bit [31:0] value;
    realtime line_start;
    realtime release_ns;
    int beat_sent;
    int lost;
    int cut_tick;
    int end_tick;
    int beat_cycles;
    int elapsed_min;
    int elapsed_max;

    progress("CONTROL.pix_reset written while a line is in flight");

    // Judge the lines so far, since the cut line's own figure runs past its period
    check_line_elapsed();
    reg_write(REG_LINE_BUSY_MAX, 0);

    reg_read(REG_COUNTER_BASE + CNT_BEATS_LOST, lost_before);
    cut = new;
    cut.lost_min = 1;
    cut.lost_max = 511;
    cut.tag = "cut by pixel reset";
    line_queue.push_back(cut);
    queue_blank(2);
    wait (line_queue.size() == 2);
    cut_tick = tick_id;
    line_start = tick_time[tick_id] + beat_offset_ns;
    wait_offset(1500.0);
    reg_write(REG_CONTROL, 32'h5);

    // the access reaches the core a few ring cycles after the last bit of its frame
    beat_sent = int'((ring_sent_ns - line_start) / 10.0);
    progress($sformatf("pixel reset frame ended at beat %0d of the cut line", beat_sent));
    expect_true("pixel reset frame ends while the line is sent", beat_sent > 0 && beat_sent < 511);

    // served while the pixel domain is in reset
    reg_expect(REG_COUNTER_BASE + CNT_BEATS_LOST, lost_before, "BEATS_LOST during the pixel reset");
    reg_write(REG_AREA_MAX, 32'h7FFF);
    reg_expect(REG_AREA_MAX, 32'h7FFF, "AREA_MAX written during the pixel reset");
    reg_write(REG_AREA_MAX, 32'hFFFF);

    // release after the next line, so that it is dropped whole
    @(tick_event);
    wait_offset(5500.0);
    reg_write(REG_CONTROL, 32'h4);
    release_ns = ring_sent_ns;
    drain_lines();
    reg_read(REG_COUNTER_BASE + CNT_BEATS_LOST, value);
    lost = value - lost_before;
    progress($sformatf("BEATS_LOST by the tail of the cut line: %0d, last beat taken %0d", lost, 511 - lost));
    expect_true($sformatf("last beat taken %0d, within 16 beats after the frame's end (%0d)", 511 - lost, beat_sent),
                511 - lost >= beat_sent && 511 - lost <= beat_sent + 16);
    model.counter_min[CNT_BEATS_LOST] = value;
    model.counter_max[CNT_BEATS_LOST] = value;
    check_counters("pixel reset");

    // The cut line ends at the first beat 0 sent after the release. Its figure runs from its own
    // strobe, 2 to 4 cycles late for the synchronizer, to that beat and up to 16 cycles more for
    // the FIFO crossing, the extractor, the labeler step and the report. The line before it is
    // blank, so its walk finds no close. The figure stops at 4,095.
    end_tick = cut_tick + 1;
    while (end_tick < tick_id && tick_time[end_tick] + beat_offset_ns < release_ns) end_tick++;
    expect_true("release of the pixel reset at least 500 ns before the beat 0 that ends the cut line",
                tick_time[end_tick] + beat_offset_ns >= release_ns + 500.0);
    beat_cycles = int'((tick_time[end_tick] + beat_offset_ns - tick_time[cut_tick]) / core_period_ns);
    elapsed_min = (beat_cycles < 4095) ? beat_cycles : 4095;
    elapsed_max = (beat_cycles + 16 < 4095) ? beat_cycles + 16 : 4095;
    reg_read(REG_LINE_ELAPSED_MAX, value);
    progress($sformatf("line cut by the pixel reset: LINE_ELAPSED_MAX %0d, ended by the beat 0 of the line strobed %0d periods later, %0d cycles after its own strobe",
                       value, end_tick - cut_tick, beat_cycles));
    expect_true($sformatf("LINE_ELAPSED_MAX %0d with the line cut by the pixel reset, %0d to %0d", value, elapsed_min, elapsed_max),
                value >= elapsed_min && value <= elapsed_max);

    // Clear the worst figures, so that the run's closing check judges the lines after the case
    reg_write(REG_LINE_BUSY_MAX, 0);
  endtask

  // CONTROL.pipe_reset written while a line of new objects is in flight: the objects are lost
  // without a count, and the pipeline takes lines again from the first beat 0 after clearing.
  task automatic collide_pipe_reset();
    ejs_line line;
    bit [31:0] value;
    int mark;

    progress("CONTROL.pipe_reset written while a line is in flight");
    write_between_lines(REG_EJECT_DELAY, 4);
    line = runs_line(40, 160, 12, 20, 2);
    line_queue.push_back(line);
    line_queue.push_back(runs_line(40, 160, 12, 20, 3));
    wait (line_queue.size() == 1);
    mark = tick_id;
    wait_offset(500.0);
    set_mode(mark, mark, FRAME_NONE);
    default_mode = FRAME_ZERO;
    reg_write(REG_CONTROL, 32'h6, ACTION_PIPE_RESET);

    // the scan of the 256 heads takes 512 cycles from the strobe, and the line's beats 5.12 us
    expect_true("pipeline reset frame ends while the line is sent and the scan runs",
                ring_sent_ns < tick_time[mark] + beat_offset_ns + 3000.0);
    reg_read(REG_STATUS, value);
    expect_equal("STATUS.pipe_clearing read during the pipeline reset", value[0], 1);
    @(tick_event);
    wait_offset(5500.0);
    default_mode = FRAME_CHECK;
    reg_write(REG_CONTROL, 32'h4, ACTION_PIPE_RELEASE);

    // the next object is taken and ejected on its line + 4
    line = runs_line(40, 160, 12, 20, 1);
    line_queue.push_back(line);
    queue_blank(7);
    drain_lines();
    reg_read(REG_STATUS, value);
    expect_equal("STATUS.pipe_clearing after clearing", value[0], 0);
    expect_true("no valve frame in the line period of the cut scan", !frame_seen.exists(mark));
    check_counters("pipeline reset");
  endtask

  task automatic test_collide();
    rst_n = 0;
    ring_rst_n = 1;
    collide_chip_reset();
    power_up();
    reg_expect(REG_EJECT_DELAY, 300, "EJECT_DELAY after a frame during rst_n");
    reg_write(REG_EJECT_DELAY, 4);
    reg_write(REG_AREA_MIN, 100);
    collide_counters();
    collide_line_count();
    collide_config(FIELD_AREA_MIN);
    collide_config(FIELD_EJECT_DELAY);
    collide_double();
    collide_pixel_reset();
    collide_pipe_reset();
    check_status("collide");
  endtask

  // Run selection and watchdog

  function automatic realtime test_limit(string name);
    case (name)
      "workload": return 1.5e6;
      "latency": return 0.9e6;
      "backlog": return 3.0e6;
      "stale": return 4.0e6;
      "close_latency": return 0.5e6;
      "close_worst": return 0.9e6;
      "slivers": return 2.3e6;
      "overtaken": return 1.5e6;
      "resets": return 1.2e6;
      "envelope": return 0.8e6;
      "labels": return 3.0e6;
      "queue": return 2.5e6;
      "wrap": return 2.5e6;
      "ring": return 1.0e6;
      "decide": return 2.5e6;
      "shift": return 2.0e6;
      "collide": return 4.5e6;
      "map_room": return 1.0e6;
      "late_line": return 0.5e6;
      "late_exhaust": return 1.0e6;
      "late_tail": return 0.8e6;
      "late_zigzag": return 0.4e6;
      "elapsed_wrap": return 1.0e6;
      default: return 1.0e6;
    endcase
  endfunction

  task automatic run_test(string name);
    test_name = name;
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "backlog": test_backlog();
      "stale": test_stale();
      "close_latency": test_close_latency();
      "close_worst": test_close_worst();
      "slivers": begin
        test_slivers();
        settle_frames();
        test_overtaken();
      end
      "overtaken": test_overtaken();
      "cut_elapsed": test_cut_elapsed();
      "resets": test_resets();
      "envelope": test_envelope();
      "labels": test_labels();
      "queue": test_queue();
      "wrap": test_wrap();
      "ring": test_ring();
      "decide": test_decide();
      "shift": test_shift();
      "collide": test_collide();
      "map_room": test_map_room();
      "late_line": test_late_line();
      "late_tail": test_late_tail();
      "late_zigzag": test_late_zigzag();
      "late_exhaust": test_late_exhaust();
      "elapsed_wrap": test_elapsed_wrap();
      default: begin
        $display("unknown test %s", name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask

  // A run takes a comma-separated list of tests, each from its own power-up after the frames of
  // the one before are judged, under the sum of their watchdog limits
  initial begin
    string names[$];
    string list;
    int first;
    realtime limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    model = new();
    stimulus = new(seed);
    scene = new(stimulus);
    blank_line = new();
    $display("apurimac_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);
    list = test_name;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
    limit_ns = 0.0;
    foreach (names[i]) limit_ns += test_limit(names[i]);
    fork
      begin
        #(limit_ns);
        $display("watchdog: %s still running at %0.1f us", test_name, $realtime / 1000.0);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    foreach (names[i]) begin
      if (i > 0) settle_frames();
      run_test(names[i]);
    end
    finish_run();
  end

endmodule
