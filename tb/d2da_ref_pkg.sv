package d2da_ref_pkg;

  // SIZES
  localparam int PORTS = 4;
  localparam int CHANNELS = 4;
  localparam int TABLE_ENTRIES = 128;
  localparam int CREDITS = 128;
  localparam int MAX_UNACKED = 63;
  localparam int TIMEOUT_CYCLES = 256;

  // KINDS
  localparam logic [2:0] KIND_IDLE = 3'd0;
  localparam logic [2:0] KIND_INIT = 3'd1;
  localparam logic [2:0] KIND_CREDIT = 3'd2;
  localparam logic [2:0] KIND_AR = 3'd3;
  localparam logic [2:0] KIND_AW = 3'd4;
  localparam logic [2:0] KIND_W = 3'd5;
  localparam logic [2:0] KIND_WSTRB = 3'd6;
  localparam logic [2:0] KIND_R = 3'd3;
  localparam logic [2:0] KIND_B = 3'd4;

  // AXI
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_EXOKAY = 2'b01;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;

  // REGISTER MAP
  localparam logic [31:0] REG_ID = 32'h0000;
  localparam logic [31:0] REG_LINK_STATUS = 32'h0004;
  localparam logic [31:0] REG_CRC_ERRORS = 32'h0010;
  localparam logic [31:0] REG_REPLAYS = 32'h0020;
  localparam logic [31:0] REG_DECERRS = 32'h0030;
  localparam logic [31:0] REG_WINDOWS = 32'h1000;
  localparam logic [31:0] REG_TBL_DATA_LO = 32'h1300;
  localparam logic [31:0] REG_TBL_DATA_HI = 32'h1304;
  localparam logic [31:0] REG_TBL_CMD = 32'h1308;
  localparam int PORT_STRIDE = 'h400;
  localparam logic [1:0] TBL_WRITE = 2'd1;
  localparam logic [1:0] TBL_READ = 2'd2;
  localparam logic [1:0] TBL_CLEAR = 2'd3;

  // FLIT
  typedef struct packed {
    logic [2:0] kind;
    logic [5:0] seq;
    logic [5:0] ack;
    logic       nak;
    logic [1:0] credit;
    logic [9:0] info;
  } header_t;

  typedef struct packed {
    header_t      header;
    logic [255:0] payload;
  } flit_t;

  // AR and AW payload bits 96:0, zero above
  typedef struct packed {
    logic [7:0]  tag;
    logic [1:0]  port;
    logic [7:0]  id;
    logic [1:0]  order_class;
    logic [3:0]  memory_type;
    logic [3:0]  qos;
    logic [2:0]  prot;
    logic [3:0]  cache;
    logic        lock;
    logic [1:0]  burst;
    logic [2:0]  size;
    logic [7:0]  len;
    logic [47:0] addr;
  } request_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } beat_t;

  function automatic logic is_sequenced(input logic [2:0] kind);
    return kind == KIND_CREDIT || kind == KIND_AR || kind == KIND_AW || kind == KIND_W || kind == KIND_WSTRB;
  endfunction

  function automatic logic is_stored_request(input logic [2:0] kind);
    return kind == KIND_AR || kind == KIND_AW || kind == KIND_W || kind == KIND_WSTRB;
  endfunction

  function automatic logic is_stored_response(input logic [2:0] kind);
    return kind == KIND_R || kind == KIND_B;
  endfunction

  // CRC-16
  // The table version runs the leading four bits one at a time and then 35 whole bytes.
  function automatic logic [15:0] crc16_bitwise(input logic [283:0] bits, input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = count - 1; i >= 0; i--) begin
      if (crc[15] ^ bits[i]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    return crc;
  endfunction

  logic [15:0] crc_table [256];
  bit          crc_table_ready = 0;

  function automatic void build_crc_table();
    for (int b = 0; b < 256; b++) begin
      logic [15:0] crc;
      crc = 16'(b) << 8;
      for (int i = 0; i < 8; i++) begin
        if (crc[15]) begin
          crc = {crc[14:0], 1'b0} ^ 16'h1021;
        end else begin
          crc = {crc[14:0], 1'b0};
        end
      end
      crc_table[b] = crc;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [15:0] crc16(input logic [283:0] bits);
    logic [15:0] crc;
    if (!crc_table_ready) begin
      build_crc_table();
    end
    crc = 16'hFFFF;
    for (int i = 283; i >= 280; i--) begin
      if (crc[15] ^ bits[i]) begin
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc = {crc[14:0], 1'b0};
      end
    end
    for (int k = 34; k >= 0; k--) begin
      logic [7:0] data;
      data = bits[k*8 +: 8];
      crc = {crc[7:0], 8'h00} ^ crc_table[crc[15:8] ^ data];
    end
    return crc;
  endfunction

  function automatic logic [299:0] phy_word(input flit_t flit);
    return {crc16(flit), flit};
  endfunction

  function automatic logic crc_good(input logic [299:0] word);
    return crc16(word[283:0]) == word[299:284];
  endfunction

  function automatic header_t header_of(input logic [299:0] word);
    return word[283:256];
  endfunction

  function automatic logic [255:0] pack_request(input request_t request);
    return {159'b0, request};
  endfunction

  function automatic request_t unpack_request(input logic [255:0] payload);
    return payload[96:0];
  endfunction

  // SEQUENCE ARITHMETIC
  function automatic int seq_distance(input logic [5:0] from, input logic [5:0] to);
    logic [5:0] difference;
    difference = to - from;
    return int'(difference);
  endfunction

  // RANDOM NUMBERS
  // An own generator keeps a seed reproducible on every simulator.
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_random(input longint unsigned seed);
    random_state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic longint unsigned mix64(input longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [255:0] mix256(input longint unsigned key);
    logic [255:0] value;
    for (int i = 0; i < 4; i++) begin
      value[i*64 +: 64] = mix64(key ^ (longint'(i) << 56));
    end
    return value;
  endfunction

  // ADDRESS MAP MODEL
  typedef struct packed {
    logic        enable;
    logic [5:0]  size_code;
    logic [35:0] base;
  } window_t;

  typedef struct packed {
    logic        decerr;
    logic [1:0]  channel;
    logic [47:0] remote_addr;
    logic [3:0]  memory_type;
    logic [1:0]  order_class;
    logic [6:0]  index;
  } translation_t;

  int          num_windows = 16;
  window_t     windows [PORTS][32];
  logic [63:0] entries [PORTS][TABLE_ENTRIES];
  logic        entry_valid [PORTS][TABLE_ENTRIES];

  function automatic int segment_bits();
    return $clog2(128 / num_windows);
  endfunction

  function automatic int min_size_code();
    return 12 + segment_bits();
  endfunction

  function automatic void clear_address_map();
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < 32; w++) begin
        windows[p][w] = '0;
      end
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        entries[p][i] = '0;
        entry_valid[p][i] = 0;
      end
    end
  endfunction

  function automatic logic window_hit(input window_t window, input logic [47:0] addr);
    logic [47:0] base;
    base = {window.base, 12'b0};
    return window.enable && ((addr >> window.size_code) == (base >> window.size_code));
  endfunction

  function automatic translation_t translate(input int port, input logic [47:0] addr);
    translation_t result;
    int          hit;
    int          segment_size;
    int          segment;
    logic [47:0] mask;
    logic [63:0] entry;
    result = '0;
    hit = -1;
    for (int w = num_windows - 1; w >= 0; w--) begin
      if (window_hit(windows[port][w], addr)) begin
        hit = w;
      end
    end
    if (hit < 0) begin
      result.decerr = 1;
      return result;
    end
    segment_size = int'(windows[port][hit].size_code) - segment_bits();
    segment = int'((addr >> segment_size) & ((48'd1 << segment_bits()) - 1));
    result.index = 7'(hit * (1 << segment_bits()) + segment);
    if (!entry_valid[port][result.index]) begin
      result.decerr = 1;
      return result;
    end
    entry = entries[port][result.index];
    mask = (48'd1 << segment_size) - 1;
    result.remote_addr = ({entry[35:0], 12'b0} & ~mask) | (addr & mask);
    result.channel = entry[37:36];
    result.memory_type = entry[41:38];
    result.order_class = entry[43:42];
    return result;
  endfunction

  function automatic logic [63:0] make_entry(input logic [47:0] remote_base, input int channel,
                                             input int memory_type, input int order_class);
    logic [63:0] entry;
    entry = '0;
    entry[35:0] = remote_base[47:12];
    entry[37:36] = 2'(channel);
    entry[41:38] = 4'(memory_type);
    entry[43:42] = 2'(order_class);
    return entry;
  endfunction

  // AXI BURSTS
  function automatic logic [47:0] beat_address(input logic [47:0] addr, input logic [2:0] size,
                                               input logic [7:0] len, input logic [1:0] burst, input int beat);
    longint unsigned bytes;
    longint unsigned aligned;
    longint unsigned wrap_bytes;
    longint unsigned lower;
    bytes = 64'd1 << size;
    aligned = longint'(addr) & ~(bytes - 1);
    if (beat == 0 || burst == BURST_FIXED) begin
      return addr;
    end
    if (burst == BURST_WRAP) begin
      wrap_bytes = bytes * (longint'(len) + 1);
      lower = longint'(addr) & ~(wrap_bytes - 1);
      return 48'(lower + ((aligned - lower + longint'(beat) * bytes) % wrap_bytes));
    end
    return 48'(aligned + longint'(beat) * bytes);
  endfunction

  function automatic logic [31:0] lane_mask(input logic [47:0] addr, input logic [2:0] size);
    logic [31:0] mask;
    int          first;
    mask = '0;
    first = int'(addr[4:0]) & ~((1 << size) - 1);
    for (int b = 0; b < (1 << size); b++) begin
      mask[first + b] = 1;
    end
    return mask;
  endfunction

  // REMOTE MEMORY CONTENT
  function automatic logic [255:0] initial_word(input logic [42:0] word);
    return mix256(64'h5EED0000_00000000 ^ longint'(word));
  endfunction

  function automatic logic [255:0] merge_strobes(input logic [255:0] old_data, input logic [255:0] new_data,
                                                 input logic [31:0] strobe);
    logic [255:0] result;
    result = old_data;
    for (int b = 0; b < 32; b++) begin
      if (strobe[b]) begin
        result[b*8 +: 8] = new_data[b*8 +: 8];
      end
    end
    return result;
  endfunction

  // Remote address classes: the upper half of each 32 MiB region answers slowly, and one
  // 1 MiB block of the lower half answers SLVERR.
  function automatic logic slow_address(input logic [47:0] remote_addr);
    return remote_addr[24];
  endfunction

  function automatic logic error_address(input logic [47:0] remote_addr);
    return !remote_addr[24] && remote_addr[23:20] == 4'hF;
  endfunction

  // SHARED SCOREBOARD
  // The bench pushes what the remote must receive, per channel and source port.
  request_t     expected_ar [CHANNELS * PORTS][$];
  request_t     expected_aw [CHANNELS * PORTS][$];
  beat_t        expected_w [CHANNELS * PORTS][$];
  logic [255:0] shadow [logic [42:0]];

  function automatic logic [255:0] shadow_word(input logic [42:0] word);
    if (shadow.exists(word)) begin
      return shadow[word];
    end
    return initial_word(word);
  endfunction

  // REQUESTS WITH MORE THAN ONE LAWFUL MAPPING
  // A request that meets a remap may take any mapping that the registers held while it waited.
  // The remote picks the candidate that its flit matches, and a request that no flit matched must
  // have been answered by the port with DECERR.
  localparam int MAX_CANDIDATES = 3;

  typedef struct {
    bit           write;
    int           port;
    int           count;
    bit           decerr [MAX_CANDIDATES];
    logic [1:0]   channel [MAX_CANDIDATES];
    request_t     request [MAX_CANDIDATES];
    translation_t translation [MAX_CANDIDATES];
    beat_t        beat;                    // single-beat writes only
    int           chosen;
  } choice_t;

  choice_t choices [int];                  // by serial

  function automatic void clear_scoreboard();
    for (int i = 0; i < CHANNELS * PORTS; i++) begin
      expected_ar[i].delete();
      expected_aw[i].delete();
      expected_w[i].delete();
    end
    choices.delete();
  endfunction

  // The W beat of a write is expected only once its AW has shown which channel it took.
  function automatic bit match_choice(input int channel, input bit is_aw, input request_t request);
    foreach (choices[serial]) begin
      if (choices[serial].chosen < 0 && choices[serial].write == is_aw &&
          choices[serial].port == int'(request.port)) begin
        for (int k = 0; k < choices[serial].count; k++) begin
          request_t expected;
          expected = choices[serial].request[k];
          expected.tag = request.tag;
          if (!choices[serial].decerr[k] && int'(choices[serial].channel[k]) == channel && expected == request) begin
            choices[serial].chosen = k;
            if (is_aw) begin
              expected_w[channel * PORTS + choices[serial].port].push_back(choices[serial].beat);
            end
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  // CHECK REPORTING
  longint cycle = 0;
  int     errors = 0;
  int     error_limit = 40;

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_limit) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

endpackage
