// Engine parameters and formats

package ceq_pkg;

  // Sizing
  localparam int LANES = 3;

  // Group geometry
  localparam int SUBCARRIERS = 16;
  localparam int MAX_SYMBOLS = 64;
  localparam int ANTENNAS = 4;
  localparam int STREAMS = 4;
  localparam int MAX_PASSES = 8;
  localparam int ROUND_CYCLES = 16;

  // Sample and coefficient widths
  localparam int BIN_WIDTH = 16;
  localparam int COEF_WIDTH = 14;
  localparam int COEF_FRACTION = 12;
  localparam int LEVEL_INDEX_WIDTH = 6;

  // Exact sums
  localparam int CROSS_SUM_WIDTH = 30;
  localparam int GRAM_SUM_WIDTH = 20;

  // Result beat kinds
  localparam logic [1:0] BEAT_VECTOR = 2'd0;
  localparam logic [1:0] BEAT_ESTIMATE = 2'd1;
  localparam logic [1:0] BEAT_STATUS = 2'd2;

  // Ring frame
  localparam int RING_WIDTH = 48;

  // Vector descriptor that travels with a lane's vector
  typedef struct packed {
    logic valid;
    logic [3:0] pass;
    logic [3:0] subcarrier;
    logic [5:0] symbol;
    logic last;
  } descriptor_t;

  // Configuration snapshot, as carried into the core
  typedef struct packed {
    logic [12:0] change_threshold;
    logic [3:0] pass_limit;
    logic [3:0][3:0] slicer_shift;
    logic [3:0][2:0] axis_bits;
  } config_t;

  // Group outcome, as carried to the ring domain
  typedef struct packed {
    logic [15:0] singular;
    logic malformed;
    logic [6:0] symbols;
    logic [3:0] passes;
    logic [7:0][12:0] changes;
  } status_t;

endpackage
