// Pixel FIFO backlog probes

// The probe reads the fill that the core side of the pixel FIFO sees, which trails the write side by
// up to 3 beats, and the labeler's shed flag. It prints the peak of each stretch in which the FIFO
// holds beats, once the FIFO is empty again.

module backlog_probes (
  input logic       clk,
  input logic [7:0] fill,
  input logic       shed
);

  int peak = 0;
  int shed_cycles = 0;
  int stretches = 0;

  always @(posedge clk) begin
    if (shed) shed_cycles++;
    if (fill > peak) peak = fill;

    // Report a stretch that reached 20 beats
    if (fill == 0 && peak > 0) begin
      if (peak >= 20) begin
        $display("backlog probes: peak %0d beats, %0d cycles of shedding, FIFO empty at %0.1f us",
                 peak, shed_cycles, $realtime / 1000.0);
        stretches++;
      end
      peak = 0;
      shed_cycles = 0;
    end
  end

  final begin
    if (stretches > 0) $display("BACKLOG PROBES PASS");
    else $display("BACKLOG PROBES FAIL: no stretch of 20 beats or more");
  end

endmodule

bind ejs_core backlog_probes u_backlog_probes (
  .clk(clk_core),
  .fill(8'(u_pix_rx.fill)),
  .shed(u_run_labeler.shed)
);
