// Shared sizes, field positions and codes
package cms_pkg;

  // Sizes
  localparam int NUM_PORTS = 4;
  localparam int NUM_CHANNELS = 4;
  localparam int NUM_SLOTS = 64;
  localparam int WBUF_LINES = 64;
  localparam int NUM_RANKS = 4;
  localparam int BANKS_PER_RANK = 8;
  localparam int NUM_BANKS = 32;
  localparam int NUM_RESETS = 8;

  // Header fields
  localparam int HDR_CMD_LSB = 0;
  localparam int HDR_SLOT_LSB = 2;
  localparam int HDR_REL_EN = 8;
  localparam int HDR_REL_SLOT_LSB = 9;
  localparam int HDR_ADDR_LSB = 16;
  localparam int HDR_PARAMS_LSB = 48;

  typedef enum logic [1:0] {
    CMD_NONE = 2'd0,
    CMD_READ = 2'd1,
    CMD_WRITE = 2'd2,
    CMD_CONFIG = 2'd3
  } cmd_e;

  // Line address map
  localparam int ADDR_BITS = 30;
  localparam int ADDR_CHAN_LSB = 0;
  localparam int ADDR_COL_LSB = 2;
  localparam int ADDR_BANK_LSB = 9;
  localparam int ADDR_RANK_BIT = 12;
  localparam int ADDR_POS_BIT = 13;
  localparam int ADDR_ROW_LSB = 14;

  // Status code bits
  localparam int STAT_BITS = 6;
  localparam int STAT_READ_BUSY = 0;
  localparam int STAT_READ_UNCONFIGURED = 1;
  localparam int STAT_CONFIG_PORT = 2;
  localparam int STAT_RELEASE_REFUSED = 3;
  localparam int STAT_DROPPED = 4;
  localparam int STAT_CONFIG_DONE = 5;

  // Downstream commands
  localparam int ROW_CMD_BITS = 24;
  localparam int COL_CMD_BITS = 14;

  typedef enum logic [2:0] {
    ROW_NOP = 3'd0,
    ROW_ACT = 3'd1,
    ROW_PRE = 3'd2,
    ROW_PREA = 3'd3,
    ROW_REF = 3'd4
  } row_cmd_e;

  typedef enum logic [1:0] {
    COL_NOP = 2'd0,
    COL_RD = 2'd1,
    COL_WR = 2'd2
  } col_cmd_e;

  // Timing parameters, one 16-bit header lane each. The turnarounds of the
  // two cascade positions sit in the upper bytes of lanes 0 to 3.
  typedef struct packed {
    logic [1:0][5:0] twrrd;
    logic [1:0][5:0] trdwr;
    logic [13:0] trefi;
    logic [8:0] trfc;
    logic [5:0] twtr;
    logic [5:0] tfaw;
    logic [3:0] trrd;
    logic [5:0] twr;
    logic [3:0] trtp;
    logic [6:0] trc;
    logic [5:0] tras;
    logic [4:0] trp;
    logic [4:0] trcd;
    logic [5:0] rl1;
    logic [5:0] rl0;
  } params_t;

  localparam params_t PARAMS_RESET = '{
    twrrd: {2{6'd63}},
    trdwr: {2{6'd63}},
    trefi: 14'd3500,
    trfc: 9'd511,
    twtr: 6'd63,
    tfaw: 6'd63,
    trrd: 4'd15,
    twr: 6'd63,
    trtp: 4'd15,
    trc: 7'd127,
    tras: 6'd63,
    trp: 5'd31,
    trcd: 5'd31,
    rl1: 6'd40,
    rl0: 6'd40
  };

  // Recovery after reset, counted from the first cycle out of internal reset
  localparam int RECOVERY_WAIT = 528;
  localparam int READY_CYCLE = 600;

  // Request as it enters a channel queue
  typedef struct packed {
    logic is_write;
    logic [1:0] port;
    logic [5:0] slot;
    logic [5:0] wbuf;
    logic pos;
    logic rank;
    logic [2:0] bank;
    logic [15:0] row;
    logic [6:0] col;
  } entry_t;

  // Return calendar record, written at the grant
  typedef struct packed {
    logic valid;
    logic [1:0] port;
    logic [5:0] slot;
  } cal_rec_t;

  // Response beats held between the read buffer and the response pins
  localparam int RSP_BEATS = 5;

  // Request port queue toward the crossbar
  localparam int PORT_QUEUE_DEPTH = 3;

  // Request kinds from the port queues
  typedef enum logic [1:0] {
    KIND_READ = 2'd0,
    KIND_WRITE = 2'd1,
    KIND_DATA = 2'd2,
    KIND_ABORT = 2'd3
  } req_kind_e;

endpackage
