package dsk_pkg;

  // sizing
  localparam int ALIGN_OFFSETS = 8;

  // lanes and ports
  localparam int OCTET_LANES = 8;
  localparam int OCTETS = 4;
  localparam int LANES = 32;
  localparam int PORTS = 16;

  // scan chains, from the flop counts of synthesis
  // The top's 10,430 scan flops need 42 core chains of at most 250 and one apb chain.
  localparam int OCTET_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = 44;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + OCTETS * OCTET_SCAN_CHAINS;

  // deskew marker codes on lane_marker
  localparam logic [1:0] MARKER_NONE = 2'd0;
  localparam logic [1:0] MARKER_SKP = 2'd1;
  localparam logic [1:0] MARKER_EIEOS = 2'd2;
  localparam logic [1:0] MARKER_SDS = 2'd3;

endpackage
