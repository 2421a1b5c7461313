// Shared sizes, formats and time arithmetic of provins-daq
package daq_pkg;

  // Sizes
  localparam int MAX_LANES      = 26;
  localparam int LANE_BITS      = 5;
  localparam int REGIONS        = 8;
  localparam int PRIM_PAIRS     = 4;
  localparam int EXTRACTORS     = 4;

  localparam int SLOT_SHIFT     = 8;            // 256 ticks of 25 ns per slot
  localparam int PAGE_WORDS     = 256;
  localparam int PAGES          = 8192;
  localparam int PAGE_BITS      = 13;
  localparam int SRAM_ADDR_BITS = 21;
  localparam int SLOT_ENTRIES   = 8192;         // slot table, pin table
  localparam int SLOT_INDEX_BITS = 13;
  localparam int EPOCH_BITS     = 5;            // slot[17:13] kept in a slot-table entry
  localparam int QUEUE_DEPTH    = 2048;
  localparam int BURST_DEPTH    = 1024;
  localparam int SUBTREE_DEPTH  = 8192;
  localparam int PIN_BITS       = 12;
  localparam int FRAGMENT_WORDS = 1536;
  localparam int DGRAM_MAX_BYTES = 1472;
  localparam int EVENT_HEADER_WORDS = 5;
  localparam int DGRAM_MAX_EVENT_WORDS = (DGRAM_MAX_BYTES / 4) - EVENT_HEADER_WORDS;  // 363
  localparam int SEARCH_PROBES  = 13;

  // Register defaults, in 25 ns ticks unless stated
  localparam logic [15:0] DEF_TOLERANCE  = 16'd80;        // 2 us
  localparam logic [15:0] DEF_CAP        = 16'd880;       // 22 us
  localparam logic [15:0] DEF_DEAD       = 16'd4000;      // 100 us
  // A lane held back by the cap and one ahead of board time by the tolerance must never
  // be eight slots apart at the tracker, so CAP is clipped to this sum less TOLERANCE. It
  // is seven slots, and the eighth covers the summaries' way to the tracker.
  localparam logic [15:0] MAX_CAP_TOLERANCE = 16'd1792;
  localparam logic [15:0] DEF_LATENCY    = 16'd100;       // D = 2.5 us
  localparam logic [15:0] MAX_LATENCY    = 16'd116;       // D = 2.9 us, so the latest frame leaves within 3 us
  localparam logic [31:0] DEF_RETENTION  = 32'd1_600_000; // 40 ms, also the maximum
  localparam logic [31:0] DEF_EXPIRY     = 32'd1_800_000; // 45 ms after window start
  localparam logic [31:0] DEF_REFUSE     = 32'd800_000;   // 20 ms after a new epoch
  localparam logic [15:0] DEF_RESYNC_WINDOW = 16'd1000;   // 25 us marker collection
  localparam logic [12:0] DEF_LOW_MARK   = 13'd512;       // free pages
  localparam logic [12:0] DEF_BUSY_MARK  = 13'd256;
  localparam logic [12:0] DEF_CRIT_MARK  = 13'd128;
  localparam logic [11:0] DEF_BUSY_QUEUE = 12'd1024;

  // 8b/10b control symbols
  localparam logic [7:0] K28_5 = 8'hBC;  // idle and comma
  localparam logic [7:0] K28_1 = 8'h3C;  // time marker start
  localparam logic [7:0] K27_7 = 8'hFB;  // request or primitive frame start
  localparam logic [7:0] K29_7 = 8'hFD;  // primitive frame end

  typedef logic [31:0] tick_t;
  typedef logic [23:0] slot_t;

  // Modular time order: a is before b when the signed difference is negative
  function automatic logic time_before(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] d;
    d = a - b;
    return d[31];
  endfunction

  function automatic logic slot_before(input slot_t a, input slot_t b);
    logic [23:0] d;
    d = a - b;
    return d[23];
  endfunction

  // Region of a lane in the three-bit-per-lane region map, zero beyond the last lane
  function automatic logic [2:0] lane_region(input logic [MAX_LANES*3-1:0] map, input logic [4:0] lane);
    logic [2:0] region;
    region = '0;
    for (int index = 0; index < MAX_LANES; index++)
      if (lane == 5'(index)) region = map[3 * index +: 3];
    return region;
  endfunction

  // Front-end hit on the link
  typedef struct packed {
    logic [5:0]  channel;
    logic [7:0]  tot;
    logic [4:0]  fine;
    logic [12:0] coarse;
  } fe_hit_t;

  // Burst-buffer entry from a lane receiver to its merge leaf
  typedef enum logic [1:0] {
    ENTRY_HIT    = 2'd0,   // payload is the raw front-end hit
    ENTRY_MARKER = 2'd1,   // payload is the marker time, the new watermark
    ENTRY_FLOOR  = 2'd2    // payload is the new floor, a slot start
  } entry_kind_t;

  typedef struct packed {
    entry_kind_t kind;
    logic        late;     // floor moved by the cap
    logic        dead;     // floor moved while the lane is dead
    logic [31:0] payload;
  } lane_entry_t;

  // SRAM word, the slot table supplies time[31:12]
  typedef struct packed {
    logic [4:0]  lane;
    logic [5:0]  channel;
    logic [7:0]  tot;
    logic [4:0]  fine;
    logic [11:0] coarse;
  } sram_word_t;

  // Merged hit leaving the slot merger
  typedef struct packed {
    logic [31:0] ticks;    // full coarse time
    sram_word_t  word;
  } merged_hit_t;

  // Event word sent to the host
  typedef struct packed {
    logic [4:0] lane;
    logic [5:0] channel;
    logic [7:0] tot;
    logic [7:0] offset;    // coarse ticks from the window start
    logic [4:0] fine;
  } event_word_t;

  // Trigger request, as received on the request link
  typedef struct packed {
    logic [31:0] event_number;
    logic [31:0] start;
    logic [15:0] length;
  } request_t;

  // Answer status of a request
  typedef enum logic [1:0] {
    ANSWER_DATA    = 2'd0,
    ANSWER_EXPIRED = 2'd1,
    ANSWER_INVALID = 2'd2,
    ANSWER_ABORTED = 2'd3
  } answer_t;

  // Event datagram header word 0
  localparam logic [7:0] EVENT_TYPE = 8'hE1;
  typedef struct packed {
    logic [7:0] dgram_type;   // EVENT_TYPE
    logic [7:0] fragment;
    logic       last;
    logic       expired;
    logic       invalid;
    logic       aborted;
    logic       incomplete;   // a covered slot has late or dead lanes
    logic       ecc_error;    // an uncorrectable table error touched the event
    logic       gap;          // a covered slot was closed empty after a time gap
    logic       reserved_flag;
    logic [7:0] reserved;
  } event_header0_t;

  // Lane slot summary to the primitive path
  typedef struct packed {
    logic [4:0]  lane;
    slot_t       slot;
    logic [15:0] count;
    logic [19:0] tot_sum;
    logic        late;
    logic        dead;
    logic [15:0] close_tick;  // free-running system tick of the closing symbol
  } slot_summary_t;

  // Slot information from the completion tracker to the core
  typedef struct packed {
    slot_t       slot;
    logic [MAX_LANES-1:0] late_mask;
    logic [MAX_LANES-1:0] dead_mask;
    logic        gap;
    logic        resync;
  } slot_info_t;

  // Per-lane counters, read through the statistics bus
  typedef enum logic [3:0] {
    LANE_HITS        = 4'd0,
    LANE_MARKERS     = 4'd1,
    LANE_CODE_ERR    = 4'd2,
    LANE_DISP_ERR    = 4'd3,
    LANE_TIME_ERR    = 4'd4,
    LANE_LATE_DROP   = 4'd5,
    LANE_OVERFLOW    = 4'd6,
    LANE_ALIGN_LOSS  = 4'd7,
    LANE_FRAME_ERR   = 4'd8,
    LANE_STATE       = 4'd15   // {aligned, dead, synced, 5'b0, delay tap 8, watermark slot low 16}
  } lane_counter_t;

  localparam int LANE_COUNTERS = 9;

  // Counter store of a side: cycles per lane in its round, one per counter and one
  // left for a register read
  localparam int STAT_SLOTS = LANE_COUNTERS + 1;

  // Lane port indices of the state word's four bytes, the highest byte first
  localparam logic [3:0] LANE_STATE_BYTES = 4'd12;

  // Configuration carried into each word80 side
  typedef struct packed {
    logic [MAX_LANES-1:0] lane_enable;
    logic [15:0] tolerance;
    logic [15:0] cap;
    logic [15:0] dead_timeout;
    logic [31:0] time_offset;     // board time = free-running system tick + offset
    slot_t       first_slot;      // slot the lane opens at when it starts
  } lane_cfg_t;

  // Configuration carried into sys40
  typedef struct packed {
    logic [MAX_LANES*3-1:0] region_map;
    logic [15:0] latency;         // D, pin to pin, in ticks
    logic [MAX_LANES-1:0] lane_enable;
  } prim_cfg_t;

endpackage
