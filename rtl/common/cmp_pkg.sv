package cmp_pkg;

  // counter width, 6 to 8 allowed
  localparam int COUNTER_WIDTH = 8;

  localparam int CHAINS = 64;
  localparam int PART_CHAINS = 16;
  localparam int PARTITIONS = 4;
  localparam int WORDS = 128;
  localparam int DOMAINS = 4;

  localparam int ROUND_TRIP_MIN = 4;
  localparam int ROUND_TRIP_MAX = 120;
  localparam int ROUND_TRIP_RESET = 16;

  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = PARTITIONS * 4 + TOP_SCAN_CHAINS;

endpackage
