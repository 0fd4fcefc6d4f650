// Apurimac-EJS shared constants

package ejs_pkg;

  // Line and pixel geometry
  localparam int LINE_BITS = 11;
  localparam int BEAT_BITS = 9;
  localparam int BEATS_PER_LINE = 512;
  localparam int PIXELS_PER_BEAT = 4;
  localparam int PIXEL_BITS = 11;
  localparam int CLASS_COUNT_BITS = 12;

  // Runs and labels
  localparam int MAX_RUNS = 256;
  localparam int LABEL_BITS = 8;
  localparam logic [7:0] RESERVED_LABEL = 8'd255;

  // Object record
  localparam int OUTLINE_COLUMNS = 16;
  localparam int OUTLINE_WIDTH = 16 * OUTLINE_COLUMNS;
  localparam int OUTLINE_RAMS = (OUTLINE_COLUMNS + 3) / 4;
  localparam int STATS_WIDTH = 64;

  // Valves and queues
  localparam int VALVE_COUNT = 256;
  localparam int VALVE_BITS = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam int WINDOW_BITS = 24;

  // Pixel FIFO
  localparam int PIX_FIFO_DEPTH = 128;
  localparam int PIX_FIFO_ADDR_BITS = 7;
  localparam int PIX_FIFO_WIDTH = 17;
  localparam int PIX_BACKLOG_LIMIT = 64;
  localparam int PIX_BACKLOG_NEAR = 48;

  // Ring frame
  localparam int RING_FRAME_BITS = 48;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FAULT_MASK = 8'h03;
  localparam logic [7:0] ADDR_EJECT_DELAY = 8'h04;
  localparam logic [7:0] ADDR_AREA_MIN = 8'h05;
  localparam logic [7:0] ADDR_AREA_MAX = 8'h06;
  localparam logic [7:0] ADDR_ASPECT_MAX = 8'h07;
  localparam logic [7:0] ADDR_SHARE = 8'h08;
  localparam logic [7:0] ADDR_LINE_COUNT = 8'h10;
  localparam logic [7:0] ADDR_OBJECTS_CLOSED = 8'h11;
  localparam logic [7:0] ADDR_OBJECTS_EJECTED = 8'h12;
  localparam logic [7:0] ADDR_WINDOWS_WRITTEN = 8'h13;
  localparam logic [7:0] ADDR_BEATS_LOST = 8'h14;
  localparam logic [7:0] ADDR_RUNS_DROPPED = 8'h15;
  localparam logic [7:0] ADDR_LABEL_EXHAUST = 8'h16;
  localparam logic [7:0] ADDR_WINDOWS_DROPPED = 8'h17;
  localparam logic [7:0] ADDR_OVERSIZE_COUNT = 8'h18;
  localparam logic [7:0] ADDR_LATE_WINDOWS = 8'h19;
  localparam logic [7:0] ADDR_LINE_BUSY_MAX = 8'h20;
  localparam logic [7:0] ADDR_LINE_ELAPSED_MAX = 8'h21;
  localparam logic [7:0] ADDR_CLOSE_LATENCY_MAX = 8'h22;
  localparam logic [7:0] ADDR_CLOSE_WAIT_MAX = 8'h23;
  localparam logic [7:0] ADDR_QUEUE_RMW_MAX = 8'h24;

  // Register reset values
  localparam logic [31:0] CHIP_ID = 32'h454A_5301;
  localparam logic [2:0] CONTROL_RESET = 3'b100;
  localparam logic [5:0] FAULT_MASK_RESET = 6'b11_1111;
  localparam logic [10:0] EJECT_DELAY_RESET = 11'd300;
  localparam logic [15:0] AREA_MIN_RESET = 16'd1;
  localparam logic [15:0] AREA_MAX_RESET = 16'hFFFF;

  // STATUS bit positions
  localparam int STATUS_PIPE_CLEARING = 0;
  localparam int STATUS_BEAT_LOST = 8;
  localparam int STATUS_RUN_OVERFLOW = 9;
  localparam int STATUS_LABEL_EXHAUSTED = 10;
  localparam int STATUS_WINDOW_OVERFLOW = 11;
  localparam int STATUS_OVERSIZE = 12;
  localparam int STATUS_LATE_WINDOW = 13;

endpackage
