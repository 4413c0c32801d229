package drv_pkg;

  // sizing
  localparam int LANES = 1;

  // swath and patch geometry
  localparam int STRIPES = 4;
  localparam int STRIPE_WORDS = 32;
  localparam int LINE_BEATS = 128;
  localparam int PATCH_LINES = 16;
  localparam int STRIPE_PIXELS = 256;

  // correlation sum set, local columns and lines
  localparam int SET_FIRST_COLUMN = 3;
  localparam int SET_LAST_COLUMN = 252;
  localparam int SET_FIRST_LINE = 3;
  localparam int SET_LAST_LINE = 12;
  localparam int SET_PIXELS = 2500;

  // widths
  localparam int PRODUCT_SUM_BITS = 30;
  localparam int PIXEL_SUM_BITS = 20;
  localparam int MEASURE_BITS = 9;
  localparam int WEIGHT_BITS = 16;
  localparam int HEIGHT_BITS = 24;
  localparam int CENTER_BITS = 3;
  localparam int PEAK_BITS = 150;
  localparam int CENTER_DATA_BITS = 20;
  localparam int SHIFT_BITS = 48;

  // lane sum bus, one lane: 27 product sums, 27 reference sums, the test sum
  localparam int LANE_SUM_BITS = 27 * PRODUCT_SUM_BITS + 27 * PIXEL_SUM_BITS + PIXEL_SUM_BITS;

  // lane pipeline depths: a pixel presented in cycle t is in the sums, or
  // leaves as a result, this many clock edges later
  localparam int LANE_CORR_LATENCY = 3;
  localparam int LANE_RS_LATENCY = 5;

  // configuration ring
  localparam int RING_TOP_BITS = 102;
  localparam int RING_STRIPE_BITS = 97;

  // scan chains
  localparam int STRIPE_CHAINS = 4;
  localparam int TOP_CHAINS = 2 + STRIPES * STRIPE_CHAINS;

endpackage
