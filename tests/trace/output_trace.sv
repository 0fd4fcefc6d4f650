// Output trace of the chip

module output_trace (
  input wire [7:0] valve_data,
  input wire       valve_clk,
  input wire       valve_latch,
  input wire       ring_out_frame,
  input wire       ring_out_data,
  input wire       fault
);

  int trace_file;

  // Open the trace named on the command line
  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      path = "outputs.trace";
    end
    trace_file = $fopen(path, "w");
  end

  // Write every change of an output with its time
  always @(valve_data or valve_clk or valve_latch or ring_out_frame or ring_out_data or fault) begin
    $fwrite(trace_file, "%0t %b %b %b %b %b %b\n", $time, valve_data, valve_clk, valve_latch, ring_out_frame,
            ring_out_data, fault);
  end

endmodule

bind apurimac output_trace u_output_trace (.*);
