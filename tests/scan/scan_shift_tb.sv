// Scan shift through the four chains
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int LONGEST = 4096;
  localparam real SHIFT_PERIOD_NS = 40.0;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] pix_data = 8'd0;
  logic [7:0] valve_data;
  logic       valve_clk;
  logic       valve_latch;
  logic       ring_out_frame;
  logic       ring_out_data;
  logic       fault;

  int expected_flops;
  int length [CHAINS];
  int errors = 0;
  string names [4] = '{"all zeros", "all ones", "alternating", "pseudo-random"};

  apurimac dut (
    .pix_clk(1'b0),
    .pix_sol(1'b0),
    .pix_valid(1'b0),
    .pix_data(pix_data),
    .ring_clk(1'b0),
    .ring_rst_n(1'b1),
    .ring_in_frame(1'b0),
    .ring_in_data(1'b0),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .sect_sync(1'b0),
    .valve_data(valve_data),
    .valve_clk(valve_clk),
    .valve_latch(valve_latch),
    .ring_out_frame(ring_out_frame),
    .ring_out_data(ring_out_data),
    .fault(fault)
  );

  always #(SHIFT_PERIOD_NS / 2.0) clk_core = ~clk_core;

  // Drive scan-in bits after the falling edge and sample scan-out before the rising edge
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clk_core);
    pix_data[CHAINS-1:0] = bits;
    #(SHIFT_PERIOD_NS / 2.0 - 2.0);
    seen = valve_data[CHAINS-1:0];
  endtask

  // Pattern bit k of pattern number p
  function automatic logic pattern_bit(int p, int chain, int k);
    case (p)
      0: return 1'b0;
      1: return 1'b1;
      2: return logic'((k + chain) % 2);
      default: return logic'(((k * 2654435761) >> (7 + chain)) & 1);
    endcase
  endfunction

  initial begin
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] bits;
    int total;
    int found [CHAINS];

    if (!$value$plusargs("flops=%d", expected_flops)) begin
      $display("scan: no +flops=N given");
      $fatal(1);
    end

    // Reset once, then shift with rst_n high
    $display("scan: reset in shift mode");
    repeat (4) @(posedge clk_core);
    rst_n = 1'b1;
    repeat (2) @(posedge clk_core);

    // Flush zeros, then time a single one through each chain
    $display("scan: measuring chain lengths");
    for (int k = 0; k < LONGEST; k++) shift('0, seen);
    for (int c = 0; c < CHAINS; c++) found[c] = 0;
    for (int k = 0; k < LONGEST; k++) begin
      bits = (k == 0) ? '1 : '0;
      shift(bits, seen);
      for (int c = 0; c < CHAINS; c++) begin
        if (seen[c] === 1'b1 && found[c] == 0) begin
          found[c] = 1;
          length[c] = k;
        end
      end
    end
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!found[c]) begin
        $display("scan: chain %0d: FAIL, the marker never came out", c);
        errors++;
        length[c] = 0;
      end else begin
        $display("scan: chain %0d: %0d flops", c, length[c]);
      end
      total += length[c];
    end
    if (total != expected_flops) begin
      $display("scan: FAIL, the chains hold %0d flops, the netlist has %0d scan flops", total, expected_flops);
      errors++;
    end

    // Shift each pattern through and compare what comes out with what went in
    for (int p = 0; p < 4; p++) begin
      automatic int mismatches = 0;
      automatic int longest = 0;
      for (int c = 0; c < CHAINS; c++) if (length[c] > longest) longest = length[c];
      for (int k = 0; k < 2 * longest; k++) begin
        for (int c = 0; c < CHAINS; c++) bits[c] = pattern_bit(p, c, k);
        shift(bits, seen);
        for (int c = 0; c < CHAINS; c++) begin
          if (length[c] > 0 && k >= length[c] && seen[c] !== pattern_bit(p, c, k - length[c])) begin
            if (mismatches < 5) $display("scan: chain %0d, %s, bit %0d: sent %b, seen %b", c, names[p], k - length[c],
                                         pattern_bit(p, c, k - length[c]), seen[c]);
            mismatches++;
          end
        end
      end
      $display("scan: %s: %0d mismatches", names[p], mismatches);
      errors += mismatches;
    end

    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
