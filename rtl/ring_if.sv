// Register ring interface

module ring_if (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_frame,
  input  logic        ring_in_data,
  output logic        ring_out_frame,
  output logic        ring_out_data,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  output logic        reg_req_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] SEND_IDLE = 2'd0;
  localparam logic [1:0] SEND_ACCESS = 2'd1;
  localparam logic [1:0] SEND_SHIFT = 2'd2;

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_ACCESS = 2'd1;
  localparam logic [1:0] CORE_ACKED = 2'd2;

  // Ring side
  logic        in_frame_q;
  logic        in_data_q;
  logic [5:0]  receive_count;
  logic [47:0] receive_shift;
  logic        frame_complete;
  logic        frame_for_us;
  logic [3:0]  frame_hop;
  logic [3:0]  hop_next;
  logic [1:0]  send_state;
  logic [5:0]  send_count;
  logic [47:0] send_shift;
  logic        access_req;
  logic        access_ack_sync;

  // Core side
  logic        access_req_sync;
  logic [1:0]  core_state;
  logic        access_ack;
  logic [31:0] read_data_hold;

  // Sample the ring input
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_frame_q <= 1'b0;
      in_data_q <= 1'b0;
    end else begin
      in_frame_q <= ring_in_frame;
      in_data_q <= ring_in_data;
    end
  end

  // Receive a frame
  // A frame that was running when the ring reset ended arrives short, so the length check discards it.
  logic receive_clk;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      receive_count <= 6'd0;
    end else if (!in_frame_q) begin
      receive_count <= 6'd0;
    end else if (receive_count != 6'd49) begin
      receive_count <= receive_count + 6'd1;
    end
  end

  // Open the gates of reset banks in reset
  // A two-state simulation that starts with the reset already low sees no falling
  // edge, so a gated bank takes its reset value only from a clock edge in reset.
  clk_gate u_gate_receive (
    .clk(ring_clk),
    .enable(~ring_rst_n | in_frame_q),
    .test_enable(test_enable),
    .gated_clk(receive_clk)
  );

  always_ff @(posedge receive_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      receive_shift <= 48'd0;
    end else begin
      receive_shift <= {receive_shift[46:0], in_data_q};
    end
  end

  assign frame_complete = ~in_frame_q & (receive_count == 6'd48);
  assign frame_hop = receive_shift[47:44];
  assign frame_for_us = (frame_hop == 4'd0) & ~receive_shift[42];
  assign hop_next = (frame_hop == 4'd0) ? 4'd0 : frame_hop - 4'd1;

  // Serve and forward
  // A frame that completes while the previous one is still in service is discarded.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      send_state <= SEND_IDLE;
      send_count <= 6'd0;
      access_req <= 1'b0;
      ring_out_frame <= 1'b0;
      ring_out_data <= 1'b0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          ring_out_frame <= 1'b0;
          ring_out_data <= 1'b0;
          send_count <= 6'd0;
          if (frame_complete & frame_for_us) begin
            send_state <= SEND_ACCESS;
          end else if (frame_complete) begin
            send_state <= SEND_SHIFT;
          end
        end
        SEND_ACCESS: begin
          if (access_req & access_ack_sync) begin
            access_req <= 1'b0;
            send_state <= SEND_SHIFT;
          end else if (!access_ack_sync) begin
            access_req <= 1'b1;
          end
        end
        SEND_SHIFT: begin
          ring_out_frame <= 1'b1;
          ring_out_data <= send_shift[47];
          send_count <= send_count + 6'd1;
          if (send_count == 6'd47) begin
            send_state <= SEND_IDLE;
          end
        end
        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  // Load the send register on a gated clock
  // It loads a frame, shifts, or takes the answer of an access, and holds otherwise.
  logic        send_load;
  logic [47:0] send_next;
  logic        send_clk;

  always_comb begin
    send_load = 1'b0;
    send_next = send_shift;
    case (send_state)
      SEND_IDLE: begin
        send_load = frame_complete;
        send_next = frame_for_us ? receive_shift : {hop_next, receive_shift[43:0]};
      end
      SEND_ACCESS: begin
        send_load = access_req & access_ack_sync;
        send_next[42] = 1'b1;
        if (!send_shift[43]) begin
          send_next[31:0] = read_data_hold;
        end
      end
      SEND_SHIFT: begin
        send_load = 1'b1;
        send_next = {send_shift[46:0], 1'b0};
      end
      default: begin
      end
    endcase
  end

  clk_gate u_gate_send (
    .clk(ring_clk),
    .enable(~ring_rst_n | send_load),
    .test_enable(test_enable),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      send_shift <= 48'd0;
    end else begin
      send_shift <= send_next;
    end
  end

  // Cross the handshake
  sync_2ff #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(access_ack),
    .q(access_ack_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(access_req),
    .q(access_req_sync)
  );

  // Perform the access in clk_core
  // The frame fields are stable in send_shift while access_req is high, so they are captured without a synchronizer.
  logic request_load;
  logic request_clk;
  logic answer_clk;

  assign request_load = (core_state == CORE_IDLE) & access_req_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      reg_req_valid <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      reg_req_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (access_req_sync) begin
            reg_req_valid <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          access_ack <= 1'b1;
          core_state <= CORE_ACKED;
        end
        CORE_ACKED: begin
          if (!access_req_sync) begin
            access_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  clk_gate u_gate_request (
    .clk(clk),
    .enable(~core_rst_n | request_load),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_write <= 1'b0;
      reg_addr <= 8'd0;
      reg_wdata <= 32'd0;
    end else begin
      reg_write <= send_shift[43];
      reg_addr <= send_shift[39:32];
      reg_wdata <= send_shift[31:0];
    end
  end

  clk_gate u_gate_answer (
    .clk(clk),
    .enable(~core_rst_n | (core_state == CORE_ACCESS)),
    .test_enable(test_enable),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data_hold <= 32'd0;
    end else begin
      read_data_hold <= reg_rdata;
    end
  end

endmodule
