// Register addresses, settings and status of the register block
package reg_types_pkg;
  // Constants here also serve units that a partial lint leaves out
  /* verilator lint_off UNUSEDPARAM */

  // Addresses
  localparam logic [15:0] ADDR_ID                 = 16'h000;
  localparam logic [15:0] ADDR_VERSION            = 16'h004;
  localparam logic [15:0] ADDR_BUILD              = 16'h008;
  localparam logic [15:0] ADDR_CONTROL            = 16'h00C;
  localparam logic [15:0] ADDR_STATUS             = 16'h010;
  localparam logic [15:0] ADDR_BOARD_TIME         = 16'h014;
  localparam logic [15:0] ADDR_EPOCH              = 16'h018;
  localparam logic [15:0] ADDR_CLOCK_LOSSES       = 16'h01C;
  localparam logic [15:0] ADDR_LANES_ALIGNED      = 16'h020;
  localparam logic [15:0] ADDR_LANES_DEAD         = 16'h024;
  localparam logic [15:0] ADDR_SCRATCH            = 16'h028;
  localparam logic [15:0] ADDR_DOMAIN_RESET       = 16'h02C;
  localparam logic [15:0] ADDR_LANE_ENABLE        = 16'h100;
  localparam logic [15:0] ADDR_TOLERANCE          = 16'h104;
  localparam logic [15:0] ADDR_CAP                = 16'h108;
  localparam logic [15:0] ADDR_DEAD_TIMEOUT       = 16'h10C;
  localparam logic [15:0] ADDR_LATENCY            = 16'h110;
  localparam logic [15:0] ADDR_RETENTION          = 16'h114;
  localparam logic [15:0] ADDR_EXPIRY             = 16'h118;
  localparam logic [15:0] ADDR_POOL_LOW_MARK      = 16'h11C;
  localparam logic [15:0] ADDR_POOL_BUSY_MARK     = 16'h120;
  localparam logic [15:0] ADDR_POOL_CRITICAL_MARK = 16'h124;
  localparam logic [15:0] ADDR_BUSY_QUEUE_LEVEL   = 16'h128;
  localparam logic [15:0] ADDR_REGION_MAP0        = 16'h12C;
  localparam logic [15:0] ADDR_REGION_MAP1        = 16'h130;
  localparam logic [15:0] ADDR_REGION_MAP2        = 16'h134;
  localparam logic [15:0] ADDR_REFUSE_TIME        = 16'h138;
  localparam logic [15:0] ADDR_MAC_HIGH           = 16'h140;
  localparam logic [15:0] ADDR_MAC_LOW            = 16'h144;
  localparam logic [15:0] ADDR_IP_ADDRESS         = 16'h148;
  localparam logic [15:0] ADDR_PORTS              = 16'h14C;
  localparam logic [15:0] ADDR_ECC_INJECT         = 16'h150;
  localparam logic [15:0] ADDR_FREE_PAGES         = 16'h200;
  localparam logic [15:0] ADDR_RECLAIM_SLOT       = 16'h204;
  localparam logic [15:0] ADDR_CLOSED_SLOT        = 16'h208;
  localparam logic [15:0] ADDR_READABLE_SLOT      = 16'h20C;
  localparam logic [15:0] ADDR_QUEUE_LEVEL        = 16'h210;
  localparam logic [15:0] ADDR_CREDITS            = 16'h214;
  localparam logic [15:0] ADDR_WORDS_WRITTEN      = 16'h218;
  localparam logic [15:0] ADDR_WORDS_READ         = 16'h21C;
  localparam logic [15:0] ADDR_SRAM_BUSY_CYCLES   = 16'h220;
  localparam logic [15:0] ADDR_SRAM_CYCLES        = 16'h224;
  localparam logic [15:0] ADDR_REQUESTS_RECEIVED  = 16'h228;
  localparam logic [15:0] ADDR_REQUESTS_ADMITTED  = 16'h22C;
  localparam logic [15:0] ADDR_REQUESTS_EXPIRED   = 16'h230;
  localparam logic [15:0] ADDR_REQUESTS_INVALID   = 16'h234;
  localparam logic [15:0] ADDR_REQUESTS_DROPPED   = 16'h238;
  localparam logic [15:0] ADDR_EVENTS_SENT        = 16'h23C;
  localparam logic [15:0] ADDR_DATAGRAMS_SENT     = 16'h240;
  localparam logic [15:0] ADDR_EARLY_FREES        = 16'h244;
  localparam logic [15:0] ADDR_WRITER_STALLS      = 16'h248;
  localparam logic [15:0] ADDR_ECC_CORRECTED      = 16'h24C;
  localparam logic [15:0] ADDR_ECC_UNCORRECTABLE  = 16'h250;
  localparam logic [15:0] ADDR_LEAF_DROPS         = 16'h254;
  localparam logic [15:0] ADDR_RX_BAD_FRAMES      = 16'h258;
  localparam logic [15:0] ADDR_REGISTER_REQUESTS  = 16'h25C;
  localparam logic [15:0] ADDR_PRIMITIVES_SENT    = 16'h260;
  localparam logic [15:0] ADDR_RETENTION_NOW      = 16'h264;
  localparam logic [15:0] ADDR_REQUEST_LINK_ERRORS = 16'h268;
  localparam logic [15:0] ADDR_BURST_MAX_LEVEL    = 16'h26C;
  localparam logic [15:0] ADDR_SUBTREE_MAX_LEVEL  = 16'h270;
  localparam logic [15:0] ADDR_TX_LOST_DATAGRAMS  = 16'h274;
  localparam logic [15:0] ADDR_EARLY_EXPIRIES     = 16'h278;
  localparam logic [15:0] ADDR_SUMMARIES_DROPPED  = 16'h27C;
  localparam logic [15:0] ADDR_PRIMITIVES_DELAYED = 16'h280;
  localparam logic [15:0] ADDR_LANE_COUNTERS      = 16'h400;

  // Flash and I2C area, 0xC00 to 0xDFF
  localparam logic [15:0] ADDR_HOUSE_AREA         = 16'hC00;
  localparam logic [15:0] ADDR_FLASH_DATA         = 16'hC00;
  localparam logic [15:0] ADDR_FLASH_CONTROL      = 16'hD00;
  localparam logic [15:0] ADDR_FLASH_ADDRESS      = 16'hD04;
  localparam logic [15:0] ADDR_I2C_CONTROL        = 16'hD80;
  localparam logic [15:0] ADDR_I2C_DATA           = 16'hD84;

  localparam logic [31:0] ID_VALUE = 32'h5056_4451;

  // LATENCY below this leaves the tracker and builders no time to finish a frame
  localparam logic [15:0] MIN_LATENCY = 16'd50;

  // Register bus errors
  localparam logic [1:0] BUS_DONE      = 2'd0;
  localparam logic [1:0] BUS_NO_SUCH   = 2'd1;
  localparam logic [1:0] BUS_READ_ONLY = 2'd2;

  // DOMAIN_RESET bits
  localparam int RESET_SYS40       = 0;
  localparam int RESET_WORD80_LEFT = 1;
  localparam int RESET_WORD80_RIGHT = 2;
  localparam int RESET_CORE80      = 3;
  localparam int RESET_SRAM100     = 4;
  localparam int RESET_TX125       = 5;
  localparam int RESET_RX125       = 6;

  // STATUS bits 6:0, taken with the other board words. The register block adds
  // bit 7, the clock loss it has held since the last clear, and the strap pins.
  typedef struct packed {
    logic refusing;
    logic eth_locked;
    logic xtal_locked;
    logic sys_locked;
    logic busy;
    logic time_set;
    logic sys_present;
  } status_bits_t;

  // Status read chain
  // A read of a status word leaves the register block with the word's address
  // bits 9:2 and passes one slice per owning unit. The owner ORs its value in.
  typedef struct packed {
    logic        valid;
    logic [7:0]  word;
    logic        taken;
    logic [31:0] value;
  } status_link_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] status_word(input logic [15:0] address);
    return address[9:2];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic is_status_word(input logic [15:0] address);
    return address[1:0] == 2'b00
           && ((address >= ADDR_STATUS && address <= ADDR_LANES_DEAD)
               || (address >= ADDR_FREE_PAGES && address <= ADDR_PRIMITIVES_DELAYED));
  endfunction

  // Settings, each kept to the bits its users need
  typedef struct packed {
    logic        accept_requests;
    logic [31:0] scratch;
    logic [25:0] lane_enable;
    logic [15:0] tolerance;
    logic [15:0] cap;
    logic [15:0] dead_timeout;
    logic [15:0] latency;
    logic [31:0] retention;
    logic [31:0] expiry;
    logic [12:0] pool_low_mark;
    logic [12:0] pool_busy_mark;
    logic [12:0] pool_critical_mark;
    logic [11:0] busy_queue_level;
    logic [77:0] region_map;        // 3 bits per lane, lane 0 lowest
    logic [31:0] refuse_time;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] event_port;
    logic [15:0] reg_port;
    logic [3:0]  ecc_inject;        // table 1:0, double error 2, arm 3
  } reg_settings_t;

  /* verilator lint_on UNUSEDPARAM */
endpackage
