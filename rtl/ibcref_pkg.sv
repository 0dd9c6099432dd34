// Reference store package
package ibcref_pkg;

  // decoders in each lane, 1 to 3
  localparam int DECODERS_PER_LANE = 2;

  localparam int DECODE_INTERVAL = (6 + DECODERS_PER_LANE - 1) / DECODERS_PER_LANE;
  localparam int FETCH_LATENCY   = 12 + DECODE_INTERVAL;

  localparam int LINE_BITS       = 128;
  localparam int MAX_LINES       = 7;
  localparam int TILE_BITS       = LINE_BITS * MAX_LINES;
  localparam int BANKS           = 4;
  localparam int RING_LINES      = 512;
  localparam int SLOTS           = 16;
  localparam int REF_BITS        = 912;

  // packet types in rc_tuser
  localparam logic [1:0] PACKET_TILE     = 2'd0;
  localparam logic [1:0] PACKET_PICTURE  = 2'd1;
  localparam logic [1:0] PACKET_SNAPSHOT = 2'd2;
  localparam logic [1:0] PACKET_RESTORE  = 2'd3;

  // events from the compressor to the allocator
  localparam logic [1:0] EVENT_TILE      = 2'd0;
  localparam logic [1:0] EVENT_DROPPED   = 2'd1;
  localparam logic [1:0] EVENT_PICTURE   = 2'd2;

endpackage
