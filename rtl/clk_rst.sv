// Clocks and reset synchronizers

module clk_rst (
  input  logic clk_core,
  input  logic pix_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic pix_reset_bit,
  input  logic pipe_reset_bit,
  output logic pix_clk_muxed,
  output logic ring_clk_muxed,
  output logic valve_div,
  output logic core_rst_n,
  output logic pix_rst_n,
  output logic pix_core_rst_n,
  output logic pipe_rst_n,
  output logic ring_rst_n_sync,
  output logic valve_rst_n
);

  logic core_rst_sync;
  logic pix_rst_sync;
  logic pix_core_rst_sync;
  logic pipe_rst_sync;
  logic ring_rst_sync;
  logic valve_rst_sync;
  logic pix_source_n;
  logic pipe_source_n;
  logic ring_source_n;
  logic divide_phase_q;
  logic valve_div_q;

  // Select the test clock in shift mode
  clk_mux u_pix_clk_mux (
    .clk0(pix_clk),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(pix_clk_muxed)
  );

  clk_mux u_ring_clk_mux (
    .clk0(ring_clk),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(ring_clk_muxed)
  );

  // Divide clk_core by four
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divide_phase_q <= 1'b0;
      valve_div_q <= 1'b0;
    end else begin
      divide_phase_q <= ~divide_phase_q;
      valve_div_q <= valve_div_q ^ divide_phase_q;
    end
  end

  clk_mux u_valve_clk_mux (
    .clk0(valve_div_q),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(valve_div)
  );

  // Combine reset sources
  // Mask the reset bits and ring_rst_n in shift mode, so that nothing shifted through the
  // chains clears a synchronizer.
  assign pix_source_n = rst_n & ~(pix_reset_bit & ~test_mode);
  assign pipe_source_n = rst_n & ~(pipe_reset_bit & ~test_mode);
  assign ring_source_n = rst_n & (ring_rst_n | test_mode);

  // Synchronize reset release per domain
  sync_2ff #(.RESET_VALUE(1'b0)) u_core_rst_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_rst_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_pix_rst_sync (
    .clk(pix_clk_muxed),
    .rst_n(pix_source_n),
    .d(1'b1),
    .q(pix_rst_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_pix_core_rst_sync (
    .clk(clk_core),
    .rst_n(pix_source_n),
    .d(1'b1),
    .q(pix_core_rst_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_pipe_rst_sync (
    .clk(clk_core),
    .rst_n(pipe_source_n),
    .d(1'b1),
    .q(pipe_rst_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_ring_rst_sync (
    .clk(ring_clk_muxed),
    .rst_n(ring_source_n),
    .d(1'b1),
    .q(ring_rst_sync)
  );

  // Take the valve synchronizer's reset from core_rst_n rather than the pad, because valve_div stands
  // still while core_rst_n is low. core_rst_n falls at a clk_core edge, so the synchronizer is reset in
  // simulation even when rst_n is low from time zero.
  sync_2ff #(.RESET_VALUE(1'b0)) u_valve_rst_sync (
    .clk(valve_div),
    .rst_n(core_rst_n),
    .d(1'b1),
    .q(valve_rst_sync)
  );

  // Bypass the synchronizers in shift mode
  // Each bypass is one mux cell, so that case analysis on test_mode cuts the raw rst_n
  // out of every functional reset tree.
  reset_mux u_core_rst_mux (
    .functional_rst_n(core_rst_sync),
    .test_rst_n(rst_n),
    .select(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_mux u_pix_rst_mux (
    .functional_rst_n(pix_rst_sync),
    .test_rst_n(rst_n),
    .select(test_mode),
    .rst_n_out(pix_rst_n)
  );

  reset_mux u_pix_core_rst_mux (
    .functional_rst_n(pix_core_rst_sync),
    .test_rst_n(rst_n),
    .select(test_mode),
    .rst_n_out(pix_core_rst_n)
  );

  reset_mux u_pipe_rst_mux (
    .functional_rst_n(pipe_rst_sync),
    .test_rst_n(rst_n),
    .select(test_mode),
    .rst_n_out(pipe_rst_n)
  );

  reset_mux u_ring_rst_mux (
    .functional_rst_n(ring_rst_sync),
    .test_rst_n(rst_n),
    .select(test_mode),
    .rst_n_out(ring_rst_n_sync)
  );

  reset_mux u_valve_rst_mux (
    .functional_rst_n(valve_rst_sync),
    .test_rst_n(rst_n),
    .select(test_mode),
    .rst_n_out(valve_rst_n)
  );

endmodule
