// Pixel link receiver

module pix_rx (
  input  logic       pix_clk,
  input  logic       pix_rst_n,
  input  logic       pix_sol,
  input  logic       pix_valid,
  input  logic [7:0] pix_data,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  output logic       beat_valid,
  input  logic       beat_ready,
  output logic [8:0] beat_index,
  output logic [7:0] beat_data,
  output logic       backlog_high,
  output logic       backlog_near
);

  import ejs_pkg::PIX_FIFO_ADDR_BITS;
  import ejs_pkg::PIX_FIFO_DEPTH;
  import ejs_pkg::PIX_FIFO_WIDTH;
  import ejs_pkg::PIX_BACKLOG_LIMIT;
  import ejs_pkg::PIX_BACKLOG_NEAR;

  localparam int PTR_BITS = PIX_FIFO_ADDR_BITS + 1;

  // Input capture registers
  logic       sol_q;
  logic       valid_q;
  logic [7:0] data_q;

  // Beat numbering
  logic       line_seen;
  logic [9:0] next_index;
  logic [8:0] write_index;
  logic       beat_accept;
  logic       line_start;

  // Write side pointers
  logic [PTR_BITS-1:0] write_bin;
  logic [PTR_BITS-1:0] write_bin_next;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_gray_sync;
  logic                fifo_full;
  logic                fifo_write;

  // Storage
  // The entries form a packed array. Written on 128 clocks, an unpacked array
  // stays a memory of 128 write ports in Yosys, which its proofs cannot model.
  logic [PIX_FIFO_DEPTH-1:0][PIX_FIFO_WIDTH-1:0] entry;

  // Read side pointers
  logic [PTR_BITS-1:0] read_bin;
  logic [PTR_BITS-1:0] read_bin_next;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] write_gray_sync;
  logic                fifo_empty;
  logic                output_load;
  logic [PIX_FIFO_WIDTH-1:0] read_word;
  logic [PTR_BITS-1:0] write_bin_sync;
  logic [PTR_BITS-1:0] fill;

  // Capture the link
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      sol_q <= 1'b0;
      valid_q <= 1'b0;
      data_q <= 8'd0;
    end else begin
      sol_q <= pix_sol;
      valid_q <= pix_valid;
      data_q <= pix_data;
    end
  end

  // Number the beats of a line
  assign line_start = valid_q & sol_q;
  assign beat_accept = valid_q & (sol_q | (line_seen & ~next_index[9]));
  assign write_index = line_start ? 9'd0 : next_index[8:0];

  logic index_clk;

  // Open the gates of reset banks in reset
  // A two-state simulation that starts with the reset already low sees no falling
  // edge, so a gated bank takes its reset value only from a clock edge in reset.
  clk_gate u_gate_index (
    .clk(pix_clk),
    .enable(~pix_rst_n | beat_accept),
    .test_enable(test_enable),
    .gated_clk(index_clk)
  );

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      line_seen <= 1'b0;
    end else if (line_start) begin
      line_seen <= 1'b1;
    end
  end

  always_ff @(posedge index_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      next_index <= 10'd0;
    end else begin
      next_index <= line_start ? 10'd1 : next_index + 10'd1;
    end
  end

  // Write side
  assign fifo_full = (write_gray[PTR_BITS-1:PTR_BITS-2] == ~read_gray_sync[PTR_BITS-1:PTR_BITS-2]) &&
                     (write_gray[PTR_BITS-3:0] == read_gray_sync[PTR_BITS-3:0]);
  assign fifo_write = beat_accept & ~fifo_full;
  assign write_bin_next = write_bin + 1'b1;

  logic write_clk;

  clk_gate u_gate_write (
    .clk(pix_clk),
    .enable(~pix_rst_n | fifo_write),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Write each entry on a clock of its own
  // Entries hold no reset because a word is read only after its write.
  for (genvar slot = 0; slot < PIX_FIFO_DEPTH; slot++) begin : g_entry
    logic entry_clk;

    clk_gate u_gate_entry (
      .clk(pix_clk),
      .enable(fifo_write && write_bin[PTR_BITS-2:0] == PIX_FIFO_ADDR_BITS'(slot)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[slot] <= {write_index, data_q};
    end
  end

  // Synchronize the pointers
  for (genvar bit_index = 0; bit_index < PTR_BITS; bit_index++) begin : g_pointer_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_read_gray_sync (
      .clk(pix_clk),
      .rst_n(pix_rst_n),
      .d(read_gray[bit_index]),
      .q(read_gray_sync[bit_index])
    );

    sync_2ff #(.RESET_VALUE(1'b0)) u_write_gray_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(write_gray[bit_index]),
      .q(write_gray_sync[bit_index])
    );
  end

  // Read side
  assign fifo_empty = (read_gray == write_gray_sync);
  assign output_load = ~fifo_empty & (~beat_valid | beat_ready);
  assign read_bin_next = read_bin + 1'b1;
  assign read_word = entry[read_bin[PTR_BITS-2:0]];

  logic read_clk;

  clk_gate u_gate_read (
    .clk(clk),
    .enable(~rst_n | output_load),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Hold the head beat in an output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (output_load) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= 9'd0;
      beat_data <= 8'd0;
    end else begin
      beat_index <= read_word[16:8];
      beat_data <= read_word[7:0];
    end
  end

  // Flag the backlog for the labeler from the synchronized write pointer, at two levels
  always_comb begin
    write_bin_sync[PTR_BITS-1] = write_gray_sync[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      write_bin_sync[bit_index] = write_bin_sync[bit_index + 1] ^ write_gray_sync[bit_index];
    end
  end
  assign fill = write_bin_sync - read_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog_high <= 1'b0;
      backlog_near <= 1'b0;
    end else begin
      backlog_high <= fill >= PTR_BITS'(PIX_BACKLOG_LIMIT);
      backlog_near <= fill >= PTR_BITS'(PIX_BACKLOG_NEAR);
    end
  end

endmodule
