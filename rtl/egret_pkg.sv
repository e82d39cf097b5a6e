package egret_pkg;

  // entry kinds
  typedef enum logic [1:0] {
    ENTRY_CELL   = 2'd0,
    ENTRY_CONFIG = 2'd1,
    ENTRY_LOSS   = 2'd2
  } entry_kind_t;

  // symbol types
  localparam logic [1:0] SYMBOL_DATA    = 2'd0;
  localparam logic [1:0] SYMBOL_P2      = 2'd1;
  localparam logic [1:0] SYMBOL_CLOSING = 2'd2;

  // pilot boosts
  localparam logic [1:0] BOOST_4_3 = 2'd0;
  localparam logic [1:0] BOOST_7_4 = 2'd1;
  localparam logic [1:0] BOOST_7_3 = 2'd2;
  localparam logic [1:0] BOOST_P2  = 2'd3;

  // constellations
  localparam logic [1:0] CONSTELLATION_QPSK   = 2'd0;
  localparam logic [1:0] CONSTELLATION_QAM16  = 2'd1;
  localparam logic [1:0] CONSTELLATION_QAM64  = 2'd2;
  localparam logic [1:0] CONSTELLATION_QAM256 = 2'd3;

  // status packet kinds
  localparam logic [1:0] STATUS_READ   = 2'd0;
  localparam logic [1:0] STATUS_SYMBOL = 2'd1;
  localparam logic [1:0] STATUS_LOSS   = 2'd2;

  // one input word on its way from the front end through the core
  typedef struct packed {
    entry_kind_t kind;
    logic [23:0] data;
    logic [11:0] index;
    logic [5:0]  flags;
    logic        reference_pilot;
    logic        pilot_negative;
    logic [1:0]  boost;
    logic        continual_pilot;
    logic        restart;
    logic [1:0]  symbol_type;
    logic        frame_symbol_0;
    logic        frame_symbol_1;
    logic [7:0]  acquisition_count;
    logic        decisions_on;
    logic        acquisition;
    logic        pilots_only;
    logic        lattice_point;
    logic        point_held;
    logic        lattice_pilot;
    logic [1:0]  lattice_step;
    logic [11:0] kmax;
    logic [1:0]  constellation;
    logic        rotated;
    logic [7:0]  csi_floor;
    logic [11:0] min_terms;
    logic [3:0]  default_doppler_class;
    logic [3:0]  default_delay_class;
  } entry_t;

  // one entry's outcome, back from the core in entry order
  typedef struct packed {
    entry_kind_t kind;
    logic [23:0] data;
    logic [11:0] index;
    logic [5:0]  flags;
    logic [7:0]  csi;
    logic        symbol_report;
    logic [23:0] report_data;
  } result_t;

  // time coefficients of one symbol
  typedef struct packed {
    logic signed [15:0] a1;
    logic signed [15:0] a2;
    logic signed [15:0] b;
    logic signed [15:0] frame_a1_0;
    logic signed [15:0] frame_a2_0;
    logic signed [15:0] frame_a1_1;
    logic signed [15:0] frame_a2_1;
  } time_coefficients_t;

endpackage
