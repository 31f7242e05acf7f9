// Sizes, flit layout and unit interface types of the die-to-die adapter.
package d2da_pkg;

  // SIZES
  localparam int NUM_PORTS = 4;
  localparam int NUM_CHANNELS = 4;
  localparam int ID_WIDTH = 8;
  localparam int ADDR_WIDTH = 48;
  localparam int DATA_WIDTH = 256;
  localparam int STRB_WIDTH = 32;
  localparam int TABLE_ENTRIES = 128;
  localparam int TABLE_INDEX_WIDTH = 7;
  localparam int MIN_PAGE_BITS = 12;

  // FLIT LAYOUT
  localparam int HEADER_WIDTH = 28;
  localparam int FLIT_WIDTH = 284;
  localparam int CRC_WIDTH = 16;
  localparam int PHY_WIDTH = 300;
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  localparam int SEQ_WIDTH = 6;
  localparam int MAX_UNACKED = 63;
  localparam int CREDITS = 128;
  localparam int RX_ENTRIES = 128;
  localparam int TIMEOUT_CYCLES = 256;

  // TRACKER
  localparam int TAG_WIDTH = 8;
  localparam int MACRO_TAGS = 224;     // tags 0 to 223 live in the 256x34 macro
  localparam int FLOP_TAGS = 32;       // tags 224 to 255 live in flops

  // KINDS, BOTH DIRECTIONS
  localparam logic [2:0] KIND_IDLE = 3'd0;
  localparam logic [2:0] KIND_INIT = 3'd1;
  localparam logic [2:0] KIND_CREDIT = 3'd2;

  // KINDS, REQUEST DIRECTION
  localparam logic [2:0] KIND_AR = 3'd3;
  localparam logic [2:0] KIND_AW = 3'd4;
  localparam logic [2:0] KIND_W = 3'd5;
  localparam logic [2:0] KIND_WSTRB = 3'd6;

  // KINDS, RESPONSE DIRECTION
  localparam logic [2:0] KIND_R = 3'd3;
  localparam logic [2:0] KIND_B = 3'd4;

  // AXI RESPONSES
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_EXOKAY = 2'b01;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef struct packed {
    logic [2:0] kind;
    logic [5:0] seq;
    logic [5:0] ack;
    logic       nak;
    logic [1:0] credit;
    logic [9:0] info;
  } header_t;

  // AR and AW flit payload; the AXI port fills it with the local address,
  // translation replaces the address and adds memory type and ordering class
  typedef struct packed {
    logic [158:0] zero;
    logic [7:0]   tag;                 // AR only, set at grant
    logic [1:0]   port;
    logic [7:0]   id;
    logic [1:0]   order_class;
    logic [3:0]   memory_type;
    logic [3:0]   qos;
    logic [2:0]   prot;
    logic [3:0]   cache;
    logic         lock;
    logic [1:0]   burst;
    logic [2:0]   size;
    logic [7:0]   len;
    logic [47:0]  addr;
  } request_t;

  // PORT PIPELINE ITEM
  localparam logic [1:0] ITEM_AR = 2'd0;
  localparam logic [1:0] ITEM_AW = 2'd1;
  localparam logic [1:0] ITEM_W = 2'd2;
  localparam logic [1:0] ITEM_WSTRB = 2'd3;

  typedef struct packed {
    logic [1:0]   kind;                // ITEM_*
    logic         last;                // WLAST of a W item
    logic [255:0] payload;             // request_t, write data or strobes in [31:0]
  } item_t;

  // after window match: table index and the window's segment size
  typedef struct packed {
    item_t       item;
    logic        hit;
    logic [6:0]  table_index;
    logic [5:0]  size_code;            // log2 of the segment size
    logic        kept;                 // entry taken before a table command
    logic        kept_valid;
    logic [43:0] kept_entry;           // entry bits 43:0
  } matched_t;

  // after translation
  typedef struct packed {
    item_t      item;                  // payload holds the remote address and attributes
    logic [1:0] channel;
    logic       decerr;                // window miss or invalid table entry
  } translated_t;

  // one crossbar request from a port
  typedef struct packed {
    logic [2:0]   kind;                // KIND_AR, KIND_AW, KIND_W or KIND_WSTRB
    logic [1:0]   channel;
    logic         last;
    logic [255:0] payload;
  } xbar_request_t;

  // one flit from the crossbar to a TX channel
  typedef struct packed {
    logic [2:0]   kind;
    logic [9:0]   info;
    logic [255:0] payload;
  } tx_flit_t;

  // tracker entry, 34 bits in the macro
  typedef struct packed {
    logic [15:0] spare;
    logic [7:0]  len;
    logic [1:0]  port;
    logic [7:0]  id;
  } tracker_entry_t;

  // one response beat from an RX channel, ready for a port
  typedef struct packed {
    logic         is_b;
    logic [1:0]   port;
    logic [7:0]   id;
    logic [1:0]   resp;
    logic         last;
    logic [7:0]   tag;
    logic [255:0] data;
  } rx_beat_t;

  // R beat and B response towards an AXI port
  typedef struct packed {
    logic [7:0]   id;
    logic [1:0]   resp;
    logic         last;
    logic [255:0] data;
  } r_beat_t;

  typedef struct packed {
    logic [7:0] id;
    logic [1:0] resp;
  } b_beat_t;

  // one window register set
  typedef struct packed {
    logic        enable;
    logic [5:0]  size_code;            // log2 of the window size
    logic [35:0] base;                 // address bits 47:12
  } window_t;

  // link state
  localparam logic [1:0] LINK_INIT = 2'd0;
  localparam logic [1:0] LINK_UP = 2'd1;
  localparam logic [1:0] LINK_ERROR = 2'd2;

endpackage
