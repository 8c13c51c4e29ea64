// Faujasite shared definitions

package faujasite_pkg;

  // Sizes
  localparam int LANES = 2;
  localparam int STREAMS = 16 / LANES;
  localparam int STRIPES = 16;
  localparam int STREAM_BITS = (STREAMS > 1) ? $clog2(STREAMS) : 1;
  localparam int REGION_WORDS = 512 / STREAMS;
  localparam int DESCRIPTOR_DEPTH = 4;

  // Macros of a lane, line buffers first
  localparam int BUFFER_MACROS = (STREAMS + 3) / 4;
  localparam int LANE_MACROS = BUFFER_MACROS + 3;

  // Segment header
  localparam logic [15:0] SYNC_PATTERN = 16'hFA57;
  localparam logic [7:0] CRC_POLYNOMIAL = 8'h07;

  // Line received by the distributor
  typedef struct packed {
    logic frame_start;
    logic [7:0] frame;
    logic [11:0] line;
    logic [1:0] row;
  } line_info_t;

  // Line being decided in a lane
  typedef struct packed {
    logic frame_start;
    logic [7:0] frame;
    logic [11:0] line;
    logic [STREAMS-1:0] restart;
  } coding_info_t;

  // Finished segment in a lane FIFO
  typedef struct packed {
    logic frame_start;
    logic restart;
    logic lost;
    logic [7:0] frame;
    logic [11:0] line;
    logic [7:0] length_words;
    logic [1:0] pad_bytes;
  } descriptor_t;

endpackage
