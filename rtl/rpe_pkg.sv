// Chemainus-RPE shared constants and unit interface types
package rpe_pkg;

  // framing symbols
  localparam logic [7:0] SYM_START = 8'hFB;
  localparam logic [7:0] SYM_END   = 8'hFD;

  // packet limits, in 8-byte segments
  localparam int SEG_BITS      = 64;
  localparam int BEAT_SEGS     = 4;
  localparam int MAX_PAYLOAD   = 8;
  localparam int MGMT_PAYLOAD  = 1;

  // queue sizes
  localparam int HDRQ_DEPTH    = 64;   // header words per memory channel
  localparam int MGMTQ_RECORDS = 32;   // two-word records on channel 3
  localparam int DATAQ_LINES   = 128;
  localparam int LINE_BITS     = 512;

  // staging buffer
  localparam int STAGE_PACKETS  = 16;
  localparam int STAGE_SEGMENTS = 64;

  // fixed data queue partitions for channels 0 to 2
  localparam int DQ_BASE0 = 0;
  localparam int DQ_BASE1 = 43;
  localparam int DQ_BASE2 = 86;
  localparam int DQ_SIZE0 = 43;
  localparam int DQ_SIZE1 = 43;
  localparam int DQ_SIZE2 = 42;

  // scanner output, one record per slot and beat (cycle 2)
  typedef struct packed {
    logic                           valid;
    logic                           first;
    logic                           last;
    logic [2:0]                     count;
    logic [BEAT_SEGS-1:0][SEG_BITS-1:0] seg;
  } slot_t;

  // CRC and framing verdict per slot (cycle 4), for slots whose packet ended
  typedef struct packed {
    logic        valid;
    logic        crc_err;
    logic        frame_err;
    logic [11:0] seq;
    logic [1:0]  vc;
    logic [3:0]  len;
  } verdict_t;

endpackage
