// Ejector scheduler reference model

package ejs_model_pkg;

  localparam int LINE_PIXELS = 2048;
  localparam int LINE_BEATS = 512;
  localparam int VALVES = 256;
  localparam int QUEUE_SLOTS = 8;
  localparam int RUN_LIMIT = 256;
  localparam int WINDOW_LIMIT = 256;
  localparam int POOL_LABELS = 255;
  localparam int BACKLOG_LIMIT = 64;
  localparam int BACKLOG_MARGIN = 16;
  localparam int LINE_MODULO = 2048;
  localparam int HEIGHT_LIMIT = 256;
  localparam int COUNT_LIMIT = 4095;
  localparam int COUNTER_LIMIT = 65535;

  // Set to the value of OUTLINE_COLUMNS in the RTL package. The bench keeps its own copy because the
  // netlist runs have no package to import.
  localparam int OUTLINE_COLUMNS = 16;

  // register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_FAULT_MASK = 8'h03;
  localparam bit [7:0] REG_EJECT_DELAY = 8'h04;
  localparam bit [7:0] REG_AREA_MIN = 8'h05;
  localparam bit [7:0] REG_AREA_MAX = 8'h06;
  localparam bit [7:0] REG_ASPECT_MAX = 8'h07;
  localparam bit [7:0] REG_SHARE = 8'h08;
  localparam bit [7:0] REG_LINE_COUNT = 8'h10;
  localparam bit [7:0] REG_COUNTER_BASE = 8'h11;
  localparam bit [7:0] REG_LINE_BUSY_MAX = 8'h20;
  localparam bit [7:0] REG_LINE_ELAPSED_MAX = 8'h21;
  localparam bit [7:0] REG_CLOSE_LATENCY_MAX = 8'h22;
  localparam bit [7:0] REG_CLOSE_WAIT_MAX = 8'h23;
  localparam bit [7:0] REG_QUEUE_RMW_MAX = 8'h24;
  localparam bit [31:0] ID_VALUE = 32'h454A_5301;

  // counters, in register order from 0x11
  localparam int CNT_OBJECTS_CLOSED = 0;
  localparam int CNT_OBJECTS_EJECTED = 1;
  localparam int CNT_WINDOWS_WRITTEN = 2;
  localparam int CNT_BEATS_LOST = 3;
  localparam int CNT_RUNS_DROPPED = 4;
  localparam int CNT_LABEL_EXHAUST = 5;
  localparam int CNT_WINDOWS_DROPPED = 6;
  localparam int CNT_OVERSIZE = 7;
  localparam int CNT_LATE_WINDOWS = 8;
  localparam int COUNTERS = 9;

  // sticky status bits
  localparam int ST_BEAT_LOST = 8;
  localparam int ST_RUN_OVERFLOW = 9;
  localparam int ST_LABEL_EXHAUSTED = 10;
  localparam int ST_WINDOW_OVERFLOW = 11;
  localparam int ST_OVERSIZE = 12;
  localparam int ST_LATE_WINDOW = 13;

  function automatic string counter_name(int index);
    case (index)
      CNT_OBJECTS_CLOSED: return "OBJECTS_CLOSED";
      CNT_OBJECTS_EJECTED: return "OBJECTS_EJECTED";
      CNT_WINDOWS_WRITTEN: return "WINDOWS_WRITTEN";
      CNT_BEATS_LOST: return "BEATS_LOST";
      CNT_RUNS_DROPPED: return "RUNS_DROPPED";
      CNT_LABEL_EXHAUST: return "LABEL_EXHAUST";
      CNT_WINDOWS_DROPPED: return "WINDOWS_DROPPED";
      CNT_OVERSIZE: return "OVERSIZE_COUNT";
      CNT_LATE_WINDOWS: return "LATE_WINDOWS";
      default: return "?";
    endcase
  endfunction

  function automatic int wrap_line(int value);
    return ((value % LINE_MODULO) + LINE_MODULO) % LINE_MODULO;
  endfunction

  // signed 11-bit distance of a line number from line_now
  function automatic int rel_line(int value, int now);
    int distance;
    distance = wrap_line(value - now);
    return (distance >= LINE_MODULO / 2) ? distance - LINE_MODULO : distance;
  endfunction

  // xorshift generator, so that stimulus depends on +seed alone
  class ejs_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ seed;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // uniform in lo..hi
    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(next() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // One camera line as the bench sends it
  class ejs_line;
    bit [1:0] pixel[LINE_PIXELS];
    int beats = LINE_BEATS;
    int gap_percent = 0;
    string tag = "";
    bit seen = 1;
    int lost_min = 0;
    int lost_max = 0;
    int dropped_min = -1;
    int dropped_max = -1;
    realtime offset_ns = 0.0;
    realtime period_ns = 0.0;
    int tick = -1;

    // Outcomes that the documents leave open on this line: which runs that need a new label take
    // label 255 under the FIFO bound, and which objects whose closes the walk finds the window
    // budget drops, when those closes may spill into the next period
    bit labels_open = 0;
    bit budget_open = 0;

    // A line whose work may meet the next line at the backlog limit: any of its runs may take label
    // 255, a continuing run then merging the object that it continues into label 255
    bit shed_open = 0;

    function void fill(int first, int last, int class_code);
      for (int x = first; x <= last; x++)
        if (x >= 0 && x < LINE_PIXELS) pixel[x] = class_code[1:0];
    endfunction

    function bit [7:0] beat_data(int beat);
      bit [7:0] data;
      for (int i = 0; i < 4; i++) data[2*i +: 2] = pixel[4*beat + i];
      return data;
    endfunction

    function int run_count();
      int count = 0;
      for (int x = 0; x < 4 * beats && x < LINE_PIXELS; x++)
        if (pixel[x] != 0 && (x == 0 || pixel[x-1] == 0)) count++;
      return count;
    endfunction
  endclass

  typedef struct {
    int start;
    int stop;
    int count[4];
  } run_t;

  // Object record, with merges resolved through absorbed_by
  class ejs_object;
    int id;
    bit reserved;
    bit mixed;
    bit uncertain;
    ejs_object absorbed_by;
    int stored_line = -1;
    int stored_end = -1;
    int x_min;
    int x_max;
    int count[4];
    int y_first;
    int y_last;
    int valve_first[int];
    int valve_last[int];

    function new(int id, bit reserved);
      this.id = id;
      this.reserved = reserved;
      x_min = LINE_PIXELS;
      x_max = -1;
      for (int c = 0; c < 4; c++) count[c] = 0;
      y_first = -1;
      y_last = -1;
    endfunction

    function ejs_object root();
      ejs_object node = this;
      while (node.absorbed_by != null) node = node.absorbed_by;
      return node;
    endfunction

    function void add_run(run_t run, int line);
      if (run.start < x_min) x_min = run.start;
      if (run.stop > x_max) x_max = run.stop;
      for (int c = 1; c < 4; c++) count[c] = saturate(count[c] + run.count[c]);
      if (y_first < 0 || line < y_first) y_first = line;
      if (line > y_last) y_last = line;
      for (int v = run.start / 8; v <= run.stop / 8; v++) note_valve(v, line, line);
    endfunction

    function void note_valve(int valve, int first, int last);
      if (!valve_first.exists(valve) || first < valve_first[valve]) valve_first[valve] = first;
      if (!valve_last.exists(valve) || last > valve_last[valve]) valve_last[valve] = last;
    endfunction

    function void absorb(ejs_object other);
      if (other.x_min < x_min) x_min = other.x_min;
      if (other.x_max > x_max) x_max = other.x_max;
      for (int c = 1; c < 4; c++) count[c] = saturate(count[c] + other.count[c]);
      if (y_first < 0 || (other.y_first >= 0 && other.y_first < y_first)) y_first = other.y_first;
      if (other.y_last > y_last) y_last = other.y_last;
      foreach (other.valve_first[v]) note_valve(v, other.valve_first[v], other.valve_last[v]);
      if (other.reserved != reserved) mixed = 1;
      mixed |= other.mixed;
      reserved |= other.reserved;
      uncertain |= other.uncertain;
      other.absorbed_by = this;
    endfunction

    static function int saturate(int value);
      return (value > COUNT_LIMIT) ? COUNT_LIMIT : value;
    endfunction
  endclass

  typedef struct {
    int start;
    int stop;
  } window_t;

  typedef struct {
    int valve;
    int start;
    int stop;
  } valve_window_t;

  typedef struct {
    int object_id;
    bit reserved;
    bit oversize;
    bit ejected;
    int area;
    int width;
    int height;
    int x_min;
    int x_max;
    int y_first;
    int y_last;
    int windows;
  } close_t;

  typedef struct {
    bit [VALVES-1:0] bits;
    bit [VALVES-1:0] unknown;
    int line;
  } frame_t;

  // Chip behaviour at line granularity
  class ejs_model;
    // configuration registers
    int eject_delay;
    int area_min;
    int area_max;
    int aspect_max;
    int share_class;
    int share_min;
    bit [31:0] fault_mask;

    // line numbering; line_index counts ticks since rst_n, line_now is its value modulo 2,048
    int line_index;
    int line_now;

    // labeler state
    run_t previous_runs[$];
    ejs_object previous_objects[$];
    int previous_index;
    bit previous_valid;
    ejs_object walk_absorbed[$];
    int line_end_held;
    int next_object_id;

    // queues: per valve, windows in start order
    window_t queue[VALVES][$];
    valve_window_t maybe_windows[$];
    int period_windows;
    int period_inserts[int];

    // expected frames by line_index
    frame_t frames[int];

    // counters as a range, sticky bits as set and maybe-set
    int counter_min[COUNTERS];
    int counter_max[COUNTERS];
    bit [31:0] sticky;
    bit [31:0] sticky_maybe;

    // closes of the current line that the window budget may drop, and the object being decided
    bit budget_open;
    ejs_object deciding;

    // notes for the bench
    close_t closes[$];
    int ambiguities;
    string ambiguity_note;

    function new();
      reset();
    endfunction

    // rst_n: everything, configuration included
    function void reset();
      eject_delay = 300;
      area_min = 1;
      area_max = 16'hFFFF;
      aspect_max = 0;
      share_class = 0;
      share_min = 0;
      fault_mask = 32'h3F00;
      line_index = 0;
      line_now = 0;
      for (int i = 0; i < COUNTERS; i++) begin
        counter_min[i] = 0;
        counter_max[i] = 0;
      end
      sticky = 0;
      sticky_maybe = 0;
      frames.delete();
      closes.delete();
      pipe_reset();
    endfunction

    // CONTROL.pipe_reset: run pipeline and queues, not registers or line numbering
    function void pipe_reset();
      previous_runs.delete();
      previous_objects.delete();
      previous_valid = 0;
      previous_index = 0;
      walk_absorbed.delete();
      line_end_held = 0;
      next_object_id = 0;
      for (int v = 0; v < VALVES; v++) queue[v].delete();
      maybe_windows.delete();
      period_windows = 0;
      period_inserts.delete();
    endfunction

    function void write_register(bit [7:0] address, bit [31:0] data);
      case (address)
        REG_FAULT_MASK: fault_mask = data;
        REG_EJECT_DELAY: eject_delay = data[10:0];
        REG_AREA_MIN: area_min = data[15:0];
        REG_AREA_MAX: area_max = data[15:0];
        REG_ASPECT_MAX: aspect_max = data[3:0];
        REG_SHARE: begin
          share_class = data[1:0];
          share_min = data[15:8];
        end
        REG_STATUS: begin
          sticky &= ~(data & 32'h3F00);
          sticky_maybe &= ~(data & 32'h3F00);
        end
        default: ;
      endcase
    endfunction

    function void note_ambiguity(string text);
      ambiguities++;
      if (ambiguity_note == "") ambiguity_note = text;
    endfunction

    function void count(int index, int low, int high = -1);
      if (high < 0) high = low;
      counter_min[index] = (counter_min[index] + low > COUNTER_LIMIT) ? COUNTER_LIMIT : counter_min[index] + low;
      counter_max[index] = (counter_max[index] + high > COUNTER_LIMIT) ? COUNTER_LIMIT : counter_max[index] + high;
    endfunction

    function void flag(int bit_index, bit surely = 1);
      if (surely) sticky[bit_index] = 1;
      else if (!sticky[bit_index]) sticky_maybe[bit_index] = 1;
    endfunction

    // fault is known when no maybe-bit is enabled by the mask
    function bit fault_known();
      return ((sticky_maybe & fault_mask & 32'h3F00) == 0) || ((sticky & fault_mask & 32'h3F00) != 0);
    endfunction

    function bit fault_expected();
      return (sticky & fault_mask & 32'h3F00) != 0;
    endfunction

    // line_tick: line_now advances, the scan reads every queue head
    function void tick();
      frame_t frame;
      line_index++;
      line_now = wrap_line(line_index);
      frame.bits = 0;
      frame.unknown = 0;
      frame.line = line_now;
      for (int v = 0; v < VALVES; v++) begin
        if (queue[v].size() > 0) begin
          window_t head = queue[v][0];
          if (rel_line(head.start, line_now) <= 0 && rel_line(head.stop, line_now) >= 0) frame.bits[v] = 1;
          if (rel_line(head.stop, line_now) <= 0) void'(queue[v].pop_front());
        end
      end
      for (int i = maybe_windows.size() - 1; i >= 0; i--) begin
        if (rel_line(maybe_windows[i].stop, line_now) < 0) maybe_windows.delete(i);
        else if (rel_line(maybe_windows[i].start, line_now) <= 0) frame.unknown[maybe_windows[i].valve] = 1;
      end
      frames[line_index] = frame;
      period_windows = 0;
      period_inserts.delete();
    endfunction

    // A window that ends more than 1,024 lines before line_now reads as a line ahead in the signed
    // 11-bit compare, so lateness is judged on the object's full line numbers as well
    function bit stale(int valve);
      if (deciding == null || !deciding.valve_last.exists(valve)) return 0;
      return deciding.valve_last[valve] + eject_delay + LINE_MODULO / 2 < line_index;
    endfunction

    // Insert into one valve queue; the scan of this line already ran, so a window that covers
    // line_now may or may not show in this line's frame.
    function void insert(int valve, int start, int stop);
      window_t merged;
      window_t kept[$];
      int position;
      int now = line_now;
      if (rel_line(stop, now) < 0 || stale(valve)) begin
        count(CNT_LATE_WINDOWS, 1);
        flag(ST_LATE_WINDOW);
        return;
      end
      merged.start = start;
      merged.stop = stop;
      foreach (queue[valve][i]) begin
        window_t other = queue[valve][i];
        if (rel_line(other.start, now) <= rel_line(stop, now) + 1 && rel_line(start, now) <= rel_line(other.stop, now) + 1) begin
          if (rel_line(other.start, now) < rel_line(merged.start, now)) merged.start = other.start;
          if (rel_line(other.stop, now) > rel_line(merged.stop, now)) merged.stop = other.stop;
        end
        else begin
          kept.push_back(other);
        end
      end
      position = kept.size();
      foreach (kept[i])
        if (rel_line(kept[i].start, now) > rel_line(merged.start, now)) begin
          position = i;
          break;
        end
      kept.insert(position, merged);
      if (kept.size() <= QUEUE_SLOTS || position < QUEUE_SLOTS) count(CNT_WINDOWS_WRITTEN, 1);
      if (kept.size() > QUEUE_SLOTS) begin
        void'(kept.pop_back());
        count(CNT_WINDOWS_DROPPED, 1);
        flag(ST_WINDOW_OVERFLOW);
        if (period_inserts.exists(valve) && period_inserts[valve] > 0)
          note_ambiguity($sformatf("ninth window on valve %0d with two inserts in line %0d", valve, line_now));
      end
      queue[valve] = kept;
      if (period_inserts.exists(valve)) period_inserts[valve]++;
      else period_inserts[valve] = 1;
      if (rel_line(merged.start, now) <= 0 && rel_line(merged.stop, now) >= 0 && !frames[line_index].bits[valve])
        frames[line_index].unknown[valve] = 1;
    endfunction

    // Decision on a closed object; windows go straight into the queues
    function void close_object(ejs_object record);
      close_t result;
      int windows;
      bit aspect_ok;
      bit share_ok;
      bit sure;
      result.object_id = record.id;
      result.reserved = record.reserved;
      result.x_min = record.x_min;
      result.x_max = record.x_max;
      result.y_first = record.y_first;
      result.y_last = record.y_last;
      result.area = record.count[1] + record.count[2] + record.count[3];
      result.width = record.x_max - record.x_min + 1;
      result.height = record.y_last - record.y_first + 1;
      result.oversize = ((record.x_max >> 3) - (record.x_min >> 3) > OUTLINE_COLUMNS - 1) || (result.height >= HEIGHT_LIMIT);
      result.ejected = 0;
      result.windows = 0;

      // label 255 alone, or folded into a real label: never ejected, and the close count is open
      // when the surviving label is internal
      if (record.reserved && !record.uncertain) begin
        if (record.mixed) count(CNT_OBJECTS_CLOSED, 0, 1);
        count(CNT_OVERSIZE, 0, 1);
        flag(ST_OVERSIZE, 0);
        closes.push_back(result);
        return;
      end

      // an uncertain object holds a label or label 255, depending on the FIFO backlog
      sure = !record.uncertain;
      count(CNT_OBJECTS_CLOSED, sure, 1);
      if (result.oversize) begin
        count(CNT_OVERSIZE, sure, 1);
        flag(ST_OVERSIZE, sure);
        closes.push_back(result);
        return;
      end
      aspect_ok = (aspect_max == 0) || (result.width <= aspect_max * result.height && result.height <= aspect_max * result.width);
      share_ok = (share_class == 0) || (record.count[share_class] * 256 >= share_min * result.area);
      if (result.area < area_min || result.area > area_max || !aspect_ok || !share_ok) begin
        closes.push_back(result);
        return;
      end
      windows = (record.x_max >> 3) - (record.x_min >> 3) + 1;
      result.windows = windows;
      deciding = record;

      // where the budget is open the object may be dropped whole, so its windows are possible
      if (budget_open) begin
        count(CNT_WINDOWS_DROPPED, 0, windows);
        flag(ST_WINDOW_OVERFLOW, 0);
        sure = 0;
      end
      else if (period_windows + windows > WINDOW_LIMIT) begin
        count(CNT_WINDOWS_DROPPED, windows);
        flag(ST_WINDOW_OVERFLOW);
        note_ambiguity($sformatf("window budget passed in line %0d", line_now));
        closes.push_back(result);
        return;
      end
      period_windows += windows;
      result.ejected = sure;
      count(CNT_OBJECTS_EJECTED, sure, 1);
      for (int v = record.x_min >> 3; v <= record.x_max >> 3; v++) begin
        int start = wrap_line(record.valve_first[v] + eject_delay);
        int stop = wrap_line(record.valve_last[v] + eject_delay);
        if (sure) begin
          insert(v, start, stop);
        end
        else begin
          valve_window_t maybe;
          maybe.valve = v;
          maybe.start = start;
          maybe.stop = stop;
          if (rel_line(stop, line_now) < 0 || stale(v)) begin
            count(CNT_LATE_WINDOWS, 0, 1);
            flag(ST_LATE_WINDOW, 0);
            continue;
          end
          count(CNT_WINDOWS_WRITTEN, 0, 1);
          if (rel_line(start, line_now) <= 0 && rel_line(stop, line_now) >= 0) frames[line_index].unknown[v] = 1;
          maybe_windows.push_back(maybe);
        end
      end
      closes.push_back(result);
    endfunction

    static function void extract(ejs_line line, ref run_t runs[$]);
      run_t run;
      bit open = 0;
      int limit = 4 * line.beats;
      runs.delete();
      if (limit > LINE_PIXELS) limit = LINE_PIXELS;
      for (int x = 0; x <= limit; x++) begin
        bit [1:0] code = (x < limit) ? line.pixel[x] : 2'd0;
        if (code != 0) begin
          if (!open) begin
            run.start = x;
            for (int c = 0; c < 4; c++) run.count[c] = 0;
            open = 1;
          end
          run.stop = x;
          run.count[code]++;
        end
        else if (open) begin
          runs.push_back(run);
          open = 0;
        end
      end
    endfunction

    // A pixel line whose first beat was taken in the current line period
    //
    // Labels are followed in walk order. A run that needs a new label finds one unless all 255 are
    // held. Held are the roots of the previous line that an earlier run continued or that still have a
    // run not left of the new run, the labels absorbed on the previous line whose last stored run is
    // not left of it, and every label given out on this line. A label absorbed without a stored run
    // on its line is free at that line's end. After a line gap the absorbed labels of the line before
    // are held to the end of the line. A label that label 255 absorbs from a run is held to the end
    // of the next line.
    function void process_line(ejs_line line);
      run_t runs[$];
      ejs_object run_objects[$];
      bit touched[$];
      bit continued[int];
      int last_end[int];
      ejs_object closing[$];
      ejs_object held_roots[$];
      int held_root_end[$];
      bit held_root_continued[$];
      int run_held_root[$];
      ejs_object absorbed_now[$];
      int new_labels = 0;
      int gap_held = 0;
      int close_windows = 1;
      int run_work[$];
      bit run_waits[$];
      int exhausted = 0;
      int waiting = 0;
      int next_run = 0;
      ejs_object waiting_objects[$];
      real extract_time = 0.0;
      real labeler_time = 0.0;
      real backlog_peak = 0.0;
      int dropped;
      bit consecutive;

      extract(line, runs);
      dropped = (runs.size() > RUN_LIMIT) ? runs.size() - RUN_LIMIT : 0;
      while (runs.size() > RUN_LIMIT) void'(runs.pop_back());
      if (line.dropped_min >= 0) begin
        count(CNT_RUNS_DROPPED, line.dropped_min, line.dropped_max);
        if (line.dropped_min > 0) flag(ST_RUN_OVERFLOW);
        else if (line.dropped_max > 0) flag(ST_RUN_OVERFLOW, 0);
      end
      else if (dropped > 0) begin
        count(CNT_RUNS_DROPPED, dropped);
        flag(ST_RUN_OVERFLOW);
      end
      if (line.lost_max > 0) begin
        count(CNT_BEATS_LOST, line.lost_min, line.lost_max);
        flag(ST_BEAT_LOST, line.lost_min > 0);
      end

      consecutive = previous_valid && (line_index == previous_index + 1);
      if (!consecutive) begin
        // a line that is not the next one starts with no previous runs, and the absorbed labels
        // that the walk would have passed come back at its end
        foreach (previous_objects[i]) begin
          ejs_object root = previous_objects[i].root();
          if (!last_end.exists(root.id)) closing.push_back(root);
          last_end[root.id] = -2;
        end
        previous_runs.delete();
        previous_objects.delete();
        line_end_held += walk_absorbed.size();
        walk_absorbed.delete();
        foreach (closing[i]) if (!closing[i].reserved) gap_held++;
      end

      // find the previous runs that each run touches
      foreach (previous_runs[p]) touched.push_back(0);
      foreach (runs[r]) begin
        foreach (previous_runs[p])
          if (previous_runs[p].start <= runs[r].stop + 1 && runs[r].start <= previous_runs[p].stop + 1) touched[p] = 1;
      end
      foreach (previous_runs[p]) begin
        ejs_object root = previous_objects[p].root();
        if (touched[p]) continued[root.id] = 1;
        last_end[root.id] = previous_runs[p].stop;
      end
      foreach (previous_runs[p]) begin
        ejs_object root = previous_objects[p].root();
        bit listed = 0;
        if (continued.exists(root.id)) continue;
        foreach (closing[i]) if (closing[i] == root) listed = 1;
        if (!listed) closing.push_back(root);
      end

      // roots of the previous line that hold a label, with the end of their last run
      foreach (previous_runs[p]) begin
        ejs_object root = previous_objects[p].root();
        int index = -1;
        if (!root.reserved) begin
          foreach (held_roots[i]) if (held_roots[i] == root) index = i;
          if (index < 0) begin
            index = held_roots.size();
            held_roots.push_back(root);
            held_root_end.push_back(0);
            held_root_continued.push_back(0);
          end
          held_root_end[index] = previous_runs[p].stop;
        end
        run_held_root.push_back(index);
      end

      // the widest closing object sets the decision time that a run waiting for a label costs
      foreach (closing[i])
        if (!closing[i].reserved && closing[i].x_max >= 0 && (closing[i].x_max >> 3) - (closing[i].x_min >> 3) + 1 > close_windows)
          close_windows = (closing[i].x_max >> 3) - (closing[i].x_min >> 3) + 1;

      // walk the runs in order: continue, merge or allocate
      foreach (runs[r]) begin
        ejs_object found[$];
        ejs_object target;
        foreach (previous_runs[p])
          if (previous_runs[p].start <= runs[r].stop + 1 && runs[r].start <= previous_runs[p].stop + 1) begin
            ejs_object root = previous_objects[p].root();
            bit listed = 0;
            foreach (found[i]) if (found[i] == root) listed = 1;
            if (!listed) found.push_back(root);
          end
        run_waits.push_back(0);
        run_work.push_back(2);
        if (found.size() == 0) begin
          int held = line_end_held + new_labels;
          run_work[r] = 1;

          // with every label of the line before still held the run waits for a return, and on a
          // line whose labels are open any run that needs one may wait
          if (line.labels_open || line_end_held + new_labels + held_roots.size() + walk_absorbed.size() + gap_held >= POOL_LABELS) begin
            run_waits[r] = 1;
            run_work[r] = 1 + 2 * close_windows;
            waiting++;
          end
          foreach (held_roots[i])
            if (held_root_continued[i] || held_root_end[i] + 1 >= runs[r].start) held++;
          foreach (walk_absorbed[i])
            if (walk_absorbed[i].stored_end + 1 >= runs[r].start) held++;
          if (held < POOL_LABELS) begin
            new_labels++;
            target = new(next_object_id++, 0);
          end
          else begin
            target = new(next_object_id++, 1);
            exhausted++;
          end
          if (run_waits[r]) waiting_objects.push_back(target);
        end
        else begin
          // label 255 survives every merge it takes part in, so a real label merged with it is
          // the one absorbed
          target = found[0];
          for (int i = 1; i < found.size(); i++) begin
            if (!found[i].reserved) begin
              absorbed_now.push_back(found[i]);
            end
            else if (!target.reserved) begin
              // the run's own label, absorbed into label 255, is held to the end of the next line
              absorbed_now.push_back(target);
              target.stored_line = line_index;
              target.stored_end = LINE_PIXELS;
            end
            target.absorb(found[i]);
          end
        end
        foreach (previous_runs[p])
          if (run_held_root[p] >= 0 && previous_runs[p].start <= runs[r].stop + 1 && runs[r].start <= previous_runs[p].stop + 1)
            held_root_continued[run_held_root[p]] = 1;
        if (line.shed_open) target.uncertain = 1;
        target.add_run(runs[r], line_index);
        if (!target.reserved) begin
          target.stored_line = line_index;
          target.stored_end = runs[r].stop;
        end
        run_objects.push_back(target);
      end

      // Estimate the FIFO backlog with the waits. Runs are taken with the beat of their end, the
      // extractor runs one waiting token ahead of the labeler, and the read side sees a beat 3 cycles
      // after its arrival.
      for (int b = 0; b < line.beats && b < LINE_BEATS; b++) begin
        int work = 0;
        real arrival = 3.0 + 1.429 * b;
        while (next_run < runs.size() && runs[next_run].stop / 4 == b) begin
          work += run_work[next_run];
          next_run++;
        end
        extract_time = (extract_time + 1.0 > arrival) ? extract_time + 1.0 : arrival;
        if (work > 0) begin
          if (labeler_time - 2.0 > extract_time) extract_time = labeler_time - 2.0;
          labeler_time = ((labeler_time > extract_time) ? labeler_time : extract_time) + work;
        end
        if ((extract_time - 3.0) / 1.429 + 1.0 - b > backlog_peak) backlog_peak = (extract_time - 3.0) / 1.429 + 1.0 - b;
      end

      // A run that waits takes label 255 at once while the backlog is high, so the count is a range
      // where the estimate comes near that level. On a line that may shed, every run that has no label
      // yet may take label 255 at once, and each counts once.
      if (line.shed_open && runs.size() > 0) begin
        count(CNT_LABEL_EXHAUST, 0, runs.size());
        flag(ST_LABEL_EXHAUSTED, 0);
        foreach (waiting_objects[i]) waiting_objects[i].uncertain = 1;
      end
      else if (waiting > 0 && (backlog_peak >= BACKLOG_LIMIT - BACKLOG_MARGIN || line.labels_open)) begin
        count(CNT_LABEL_EXHAUST, exhausted, waiting);
        if (exhausted > 0) flag(ST_LABEL_EXHAUSTED);
        else flag(ST_LABEL_EXHAUSTED, 0);
        foreach (waiting_objects[i]) waiting_objects[i].uncertain = 1;
      end
      else begin
        if (exhausted > 0) begin
          count(CNT_LABEL_EXHAUST, exhausted);
          flag(ST_LABEL_EXHAUSTED);
        end
      end

      // closes, in walk order
      budget_open = line.budget_open;
      foreach (closing[i]) close_object(closing[i]);
      budget_open = 0;
      deciding = null;

      // labels held into the next line: absorbed ones with a stored run on this line until the
      // walk passes it
      walk_absorbed.delete();
      line_end_held = 0;
      foreach (absorbed_now[i])
        if (absorbed_now[i].stored_line == line_index) walk_absorbed.push_back(absorbed_now[i]);

      previous_runs = runs;
      previous_objects = run_objects;
      previous_index = line_index;
      previous_valid = 1;
    endfunction
  endclass

endpackage
