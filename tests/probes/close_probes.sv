// Close to window probes

// The probes see only the operation port between the labeler and the accumulator and the write
// ports of the queue RAMs, so that a change of how closes are issued or held inside either unit
// leaves them as they are.

module close_probes (
  input logic         clk,
  input logic         op_valid,
  input logic         op_ready,
  input logic [1:0]   op_kind,
  input logic [7:0]   op_label,
  input logic [7:0]   op_other,
  input logic         op_new,
  input logic [10:0]  op_start,
  input logic [10:0]  op_end,
  input logic         ram_enable,
  input logic         ram_write,
  input logic [7:0]   ram_address,
  input logic [191:0] ram_word
);

  // Operation kinds of the labeler
  localparam logic [1:0] OP_RUN = 2'd0;
  localparam logic [1:0] OP_MERGE = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;

  typedef struct {
    int label;
    int first;
    int last;
    int matched;
    int issued;
  } close_t;

  int low[256];
  int high[256];
  close_t waiting[$];
  logic [191:0] shadow[256];
  int cycle = 0;
  bit shown = 0;
  int shown_cycle = 0;
  int measured = 0;
  int worst = -1;
  int without_last = 0;
  int stray = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      low[i] = -1;
      high[i] = -1;
      shadow[i] = '0;
    end
  end

  function automatic void widen(int label, int first, int last);
    if (first < 0) return;
    if (low[label] < 0 || first < low[label]) low[label] = first;
    if (last > high[label]) high[label] = last;
  endfunction

  // Pair an insert's write-back with the oldest close that can still send a window to its valve.
  // A close passed over without a window on its last valve sent none there (rejected, label 255,
  // dropped or late), and is not measured.
  function automatic void window_written(int valve);
    while (waiting.size() > 0 && !(valve >= waiting[0].first && valve <= waiting[0].last && valve > waiting[0].matched)) begin
      if (waiting[0].matched >= waiting[0].first) without_last++;
      void'(waiting.pop_front());
    end
    if (waiting.size() == 0) begin
      stray++;
      return;
    end
    waiting[0].matched = valve;
    if (valve == waiting[0].last) begin
      int cycles = cycle - waiting[0].issued;
      $display("close probes: label %0d, valves %0d to %0d, last window written %0d cycles after the close left the labeler",
               waiting[0].label, waiting[0].first, waiting[0].last, cycles);
      measured++;
      if (cycles > worst) worst = cycles;
      void'(waiting.pop_front());
    end
  endfunction

  // Sample in mid-cycle, after every clock gate's edge
  always @(negedge clk) begin
    cycle++;

    // note the cycle in which the port first shows each close
    if (op_valid === 1'b1 && op_kind == OP_CLOSE && !shown) begin
      shown = 1;
      shown_cycle = cycle;
    end

    // follow each label's pixel span through runs and merges
    if (op_valid === 1'b1 && op_ready === 1'b1) begin
      case (op_kind)
        OP_RUN: begin
          if (op_new) begin
            low[op_label] = -1;
            high[op_label] = -1;
          end
          widen(op_label, op_start, op_end);
        end
        OP_MERGE: begin
          widen(op_label, op_start, op_end);
          widen(op_label, low[op_other], high[op_other]);
          low[op_other] = -1;
          high[op_other] = -1;
        end
        OP_CLOSE: begin
          close_t entry;
          entry.label = op_label;
          entry.first = low[op_label] >> 3;
          entry.last = high[op_label] >> 3;
          entry.matched = entry.first - 1;
          entry.issued = shown_cycle;
          if (low[op_label] >= 0) waiting.push_back(entry);
          low[op_label] = -1;
          high[op_label] = -1;
        end
        default: ;
      endcase
      shown = 0;
    end
    if (op_valid !== 1'b1) shown = 0;

    // Tell an insert's write-back from a scan's pop, which writes the word moved down by one slot
    if (ram_enable === 1'b1 && ram_write === 1'b1) begin
      bit pop;
      pop = ram_word == (shadow[ram_address] >> 24);
      shadow[ram_address] = ram_word;
      if (!pop) window_written(ram_address);
    end
  end

  // CLOSE_LATENCY_MAX may stamp a close when the labeler loads its operation register, one cycle
  // before the port shows it, so it reads the worst figure or one more
  final begin
    int read;
    read = apurimac_tb.close_latency_read;
    $display("close probes: %0d closes measured, worst %0d cycles from the labeler's issue to the last window's write-back",
             measured, worst);
    $display("close probes: CLOSE_LATENCY_MAX read %0d", read);
    if (without_last > 0 || stray > 0)
      $display("close probes: %0d closes without a window on their last valve, %0d window writes paired with no close", without_last, stray);
    if (measured > 0 && read >= worst && read <= worst + 1) $display("CLOSE PROBES PASS");
    else $display("CLOSE PROBES FAIL: CLOSE_LATENCY_MAX %0d against %0d measured", read, worst);
  end

endmodule

bind ejs_core close_probes u_close_probes (
  .clk(clk_core),
  .op_valid(op_valid),
  .op_ready(op_ready),
  .op_kind(op_kind),
  .op_label(op_label),
  .op_other(op_other),
  .op_new(op_new),
  .op_start(op_start),
  .op_end(op_end),
  .ram_enable(u_win_queue.u_queue_ram0.en),
  .ram_write(u_win_queue.u_queue_ram0.we),
  .ram_address(u_win_queue.u_queue_ram0.addr),
  .ram_word({u_win_queue.u_queue_ram2.wdata, u_win_queue.u_queue_ram1.wdata, u_win_queue.u_queue_ram0.wdata})
);
