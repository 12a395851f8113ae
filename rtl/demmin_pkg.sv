package demmin_pkg;

  localparam int SCAN_CHAINS = 32;

  localparam int SEARCH_WIDTH = 22;

  localparam logic [7:0] RING_ID = 8'hD7;

  localparam int COUNTERS = 10;

  typedef struct packed {
    logic       bist_run;
    logic [1:0] lane_enable;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{bist_run: 1'b0, lane_enable: 2'b11};

  // counters in register map order, from address 0x08
  typedef struct packed {
    logic [COUNTERS-1:0][7:0] counters;
    logic [15:0]              bist_fail_map;
    logic                     bist_fail;
    logic                     bist_done;
    logic                     bist_busy;
    logic                     paired;
    logic [1:0]               locked;
  } status_t;

endpackage
