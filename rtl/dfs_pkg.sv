// Shared sizes and types of Dalby-DFS
package dfs_pkg;

  // Channel
  localparam int RINGS = 8;
  localparam int BANKS = 32;
  localparam int PLANES = 4;
  localparam int ROW_BITS = 17;
  localparam int TIME_BITS = 19;
  localparam int LINE_BITS = 12;

  // Commands on the port
  localparam logic [1:0] CMD_ACT = 2'd1;
  localparam logic [1:0] CMD_RD = 2'd2;
  localparam logic [1:0] CMD_PRE = 2'd3;

  // Bank event kinds
  localparam logic [1:0] EVT_CLOSE = 2'd0;
  localparam logic [1:0] EVT_OPEN = 2'd1;
  localparam logic [1:0] EVT_REFRESH = 2'd2;
  localparam logic [1:0] EVT_REFRESH_ALL = 2'd3;

  // Ring word; rank and bank group are given by the ring that holds it
  typedef struct packed {
    logic [ROW_BITS-1:0]  row;
    logic [1:0]           bank;
    logic [4:0]           column;
    logic [5:0]           count;
    logic [1:0]           plane;
    logic [LINE_BITS-1:0] line;
    logic                 epoch;
    logic [TIME_BITS-1:0] deadline;
  } desc_t;

  // Register values as the units see them
  typedef struct packed {
    logic [3:0]       plane_enable;
    logic [6:0]       t_rcd;
    logic [6:0]       t_ras;
    logic [6:0]       t_rp;
    logic [6:0]       t_rc;
    logic [7:0]       t_rfc_pb;
    logic [7:0]       t_rfc_ab;
    logic [15:0]      urgent_margin;
    logic [3:0]       read_interval;
    logic [7:0]       window_quota;
    logic [15:0]      recent_cycles;
    logic [3:0]       credit_total;
    logic [7:0]       rebalance_threshold;
    logic [15:0]      pixel_ratio;
    logic [15:0]      line_period;
    logic [11:0]      active_lines;
    logic [11:0]      total_lines;
    logic [15:0]      guard;
    logic [3:0][26:0] base;
    logic [3:0][17:0] stride;
    logic [3:0][9:0]  width;
  } cfg_t;

endpackage
