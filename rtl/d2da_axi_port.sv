// AXI4 slave port with input skid buffers, request merge, issue stage and response outputs.
module d2da_axi_port
  import d2da_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          accept_enable,

  // AXI4 SLAVE
  input  logic [7:0]    awid,
  input  logic [47:0]   awaddr,
  input  logic [7:0]    awlen,
  input  logic [2:0]    awsize,
  input  logic [1:0]    awburst,
  input  logic          awlock,
  input  logic [3:0]    awcache,
  input  logic [2:0]    awprot,
  input  logic [3:0]    awqos,
  input  logic          awvalid,
  output logic          awready,
  input  logic [255:0]  wdata,
  input  logic [31:0]   wstrb,
  input  logic          wlast,
  input  logic          wvalid,
  output logic          wready,
  output logic [7:0]    bid,
  output logic [1:0]    bresp,
  output logic          bvalid,
  input  logic          bready,
  input  logic [7:0]    arid,
  input  logic [47:0]   araddr,
  input  logic [7:0]    arlen,
  input  logic [2:0]    arsize,
  input  logic [1:0]    arburst,
  input  logic          arlock,
  input  logic [3:0]    arcache,
  input  logic [2:0]    arprot,
  input  logic [3:0]    arqos,
  input  logic          arvalid,
  output logic          arready,
  output logic [7:0]    rid,
  output logic [255:0]  rdata,
  output logic [1:0]    rresp,
  output logic          rlast,
  output logic          rvalid,
  input  logic          rready,

  // PIPELINE
  output logic          item_valid,
  output item_t         item,
  input  logic          item_ready,
  input  logic          translated_valid,
  input  translated_t   translated,
  output logic          translated_ready,

  // CROSSBAR
  output logic          request_valid,
  output xbar_request_t request,
  input  logic          request_ready,
  input  logic          r_valid,
  input  r_beat_t       r_beat,
  output logic          r_ready,
  input  logic          b_valid,
  input  b_beat_t       b_beat,
  output logic          b_ready,

  output logic          decerr_event
);

  localparam int BUCKETS = 32;
  localparam logic [2:0] TARGET_DECERR = 3'd4;

  typedef struct packed {
    logic [7:0]  id;
    logic [47:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
  } address_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         full;                // every strobe bit set
    logic         last;
  } write_beat_t;

  typedef struct packed {
    logic [7:0] id;
    logic [7:0] len;
  } read_job_t;

  function automatic request_t address_fields(address_t a);
    request_t r;
    r = '0;
    r.port = 2'(PORT);
    r.id = a.id;
    r.qos = a.qos;
    r.prot = a.prot;
    r.cache = a.cache;
    r.lock = a.lock;
    r.burst = a.burst;
    r.size = a.size;
    r.len = a.len;
    r.addr = a.addr;
    return r;
  endfunction

  function automatic logic [4:0] bucket_of(logic [7:0] id);
    return id[4:0] ^ {2'b00, id[7:5]};
  endfunction

  // AW SKID BUFFER
  address_t    aw_in;
  address_t    aw_main;
  address_t    aw_skid;
  logic        aw_main_valid;
  logic        aw_skid_valid;
  logic        aw_space;
  logic        aw_accept;
  logic        aw_pop;
  logic        aw_skid_next;

  assign aw_in.id = awid;
  assign aw_in.addr = awaddr;
  assign aw_in.len = awlen;
  assign aw_in.size = awsize;
  assign aw_in.burst = awburst;
  assign aw_in.lock = awlock;
  assign aw_in.cache = awcache;
  assign aw_in.prot = awprot;
  assign aw_in.qos = awqos;

  assign awready = aw_space & accept_enable & ~reset;
  assign aw_accept = awvalid & awready;
  assign aw_skid_next = aw_skid_valid ? ~aw_pop : (aw_accept & aw_main_valid & ~aw_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_main_valid <= 1'b0;
      aw_skid_valid <= 1'b0;
      aw_space <= 1'b0;
    end else begin
      aw_main_valid <= (aw_main_valid & ~aw_pop) | aw_skid_valid | aw_accept;
      aw_skid_valid <= aw_skid_next;
      aw_space <= ~aw_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_skid_valid ? aw_pop : (aw_accept & (~aw_main_valid | aw_pop))) begin
      aw_main <= aw_skid_valid ? aw_skid : aw_in;
    end
    if (aw_accept & aw_main_valid & ~aw_pop) begin
      aw_skid <= aw_in;
    end
  end

  // AR SKID BUFFER
  address_t    ar_in;
  address_t    ar_main;
  address_t    ar_skid;
  logic        ar_main_valid;
  logic        ar_skid_valid;
  logic        ar_space;
  logic        ar_accept;
  logic        ar_pop;
  logic        ar_skid_next;

  assign ar_in.id = arid;
  assign ar_in.addr = araddr;
  assign ar_in.len = arlen;
  assign ar_in.size = arsize;
  assign ar_in.burst = arburst;
  assign ar_in.lock = arlock;
  assign ar_in.cache = arcache;
  assign ar_in.prot = arprot;
  assign ar_in.qos = arqos;

  assign arready = ar_space & accept_enable & ~reset;
  assign ar_accept = arvalid & arready;
  assign ar_skid_next = ar_skid_valid ? ~ar_pop : (ar_accept & ar_main_valid & ~ar_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_main_valid <= 1'b0;
      ar_skid_valid <= 1'b0;
      ar_space <= 1'b0;
    end else begin
      ar_main_valid <= (ar_main_valid & ~ar_pop) | ar_skid_valid | ar_accept;
      ar_skid_valid <= ar_skid_next;
      ar_space <= ~ar_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_skid_valid ? ar_pop : (ar_accept & (~ar_main_valid | ar_pop))) begin
      ar_main <= ar_skid_valid ? ar_skid : ar_in;
    end
    if (ar_accept & ar_main_valid & ~ar_pop) begin
      ar_skid <= ar_in;
    end
  end

  // W SKID BUFFER
  write_beat_t w_in;
  write_beat_t w_main;
  write_beat_t w_skid;
  logic        w_main_valid;
  logic        w_skid_valid;
  logic        w_space;
  logic        w_accept;
  logic        w_pop;
  logic        w_skid_next;

  assign w_in.data = wdata;
  assign w_in.strobe = wstrb;
  assign w_in.full = &wstrb;
  assign w_in.last = wlast;

  assign wready = w_space & accept_enable & ~reset;
  assign w_accept = wvalid & wready;
  assign w_skid_next = w_skid_valid ? ~w_pop : (w_accept & w_main_valid & ~w_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      w_main_valid <= 1'b0;
      w_skid_valid <= 1'b0;
      w_space <= 1'b0;
    end else begin
      w_main_valid <= (w_main_valid & ~w_pop) | w_skid_valid | w_accept;
      w_skid_valid <= w_skid_next;
      w_space <= ~w_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (w_skid_valid ? w_pop : (w_accept & (~w_main_valid | w_pop))) begin
      w_main <= w_skid_valid ? w_skid : w_in;
    end
    if (w_accept & w_main_valid & ~w_pop) begin
      w_skid <= w_in;
    end
  end

  // REQUEST MERGE
  logic        write_open;             // AW item taken, its WLAST item not yet
  logic        strobe_sent;            // WSTRB item of the head W beat taken
  logic        read_turn;
  logic        hold_valid;
  logic        hold_read;
  logic        read_candidate;
  logic        write_candidate;
  logic        strobe_item;
  logic        pick_read;
  logic        take;

  assign read_candidate = ar_main_valid;
  assign write_candidate = write_open ? w_main_valid : aw_main_valid;
  assign strobe_item = write_open & ~w_main.full & ~strobe_sent;

  // A stalled choice is kept, so the item holds until window match takes it.
  assign pick_read = hold_valid ? hold_read : (read_candidate & (read_turn | ~write_candidate));

  assign item_valid = read_candidate | write_candidate;
  assign take = item_valid & item_ready;
  assign ar_pop = take & pick_read;
  assign aw_pop = take & ~pick_read & ~write_open;
  assign w_pop = take & ~pick_read & write_open & ~strobe_item;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_open <= 1'b0;
      strobe_sent <= 1'b0;
      read_turn <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= item_valid & ~item_ready;
      if (take) begin
        read_turn <= ~pick_read;
      end
      if (aw_pop) begin
        write_open <= 1'b1;
      end else if (w_pop & w_main.last) begin
        write_open <= 1'b0;
      end
      if (w_pop) begin
        strobe_sent <= 1'b0;
      end else if (take & ~pick_read & strobe_item) begin
        strobe_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    hold_read <= pick_read;
  end

  always_comb begin
    item = '0;
    if (pick_read) begin
      item.kind = ITEM_AR;
      item.payload = address_fields(ar_main);
    end else if (~write_open) begin
      item.kind = ITEM_AW;
      item.payload = address_fields(aw_main);
    end else if (strobe_item) begin
      item.kind = ITEM_WSTRB;
      item.payload[31:0] = w_main.strobe;
    end else begin
      item.kind = ITEM_W;
      item.last = w_main.last;
      item.payload = w_main.data;
    end
  end

  // ISSUE STAGE
  logic [7:0]  issue_id;
  logic [7:0]  issue_len;
  logic [4:0]  issue_bucket;
  logic [2:0]  issue_target;
  logic        issue_read;
  logic        issue_write;
  logic        issue_wlast;
  logic        bucket_busy;
  logic        bucket_full;
  logic [2:0]  bucket_target;
  logic        lock_wait;
  logic        decerr_room;
  logic        issue_decerr;
  logic        issue;

  logic [10:0] read_count [BUCKETS];
  logic [2:0]  read_target [BUCKETS];
  logic [10:0] write_count [BUCKETS];
  logic [2:0]  write_target [BUCKETS];
  logic        read_done;
  logic [4:0]  read_done_bucket;
  logic        write_done;
  logic [4:0]  write_done_bucket;

  logic [1:0]  read_job_count;
  logic        read_job_head;
  logic        read_job_tail;
  read_job_t   read_jobs [2];
  logic [1:0]  write_job_count;
  logic        write_job_head;
  logic        write_job_tail;
  logic [7:0]  write_jobs [2];
  logic [7:0]  decerr_write_id;

  always_comb begin
    /* verilator lint_off UNUSEDSIGNAL */
    request_t fields;
    /* verilator lint_on UNUSEDSIGNAL */
    fields = translated.item.payload;
    issue_id = fields.id;
    issue_len = fields.len;
  end

  assign issue_bucket = bucket_of(issue_id);
  assign issue_target = translated.decerr ? TARGET_DECERR : {1'b0, translated.channel};
  assign issue_read = translated.item.kind == ITEM_AR;
  assign issue_write = translated.item.kind == ITEM_AW;
  assign issue_wlast = (translated.item.kind == ITEM_W) & translated.item.last;

  assign bucket_busy = issue_read ? (read_count[issue_bucket] != '0) : (write_count[issue_bucket] != '0);
  assign bucket_full = issue_read ? (&read_count[issue_bucket]) : (&write_count[issue_bucket]);
  assign bucket_target = issue_read ? read_target[issue_bucket] : write_target[issue_bucket];

  // Same-ID requests wait while their bucket is outstanding on another target.
  // A request whose bucket count is at its maximum waits whatever its target,
  // so the count never wraps.
  assign lock_wait = translated_valid & (issue_read | issue_write) & (bucket_full | (bucket_busy & (bucket_target != issue_target)));

  assign decerr_room = issue_read ? ~read_job_count[1] : (~issue_wlast | ~write_job_count[1]);

  assign issue_decerr = translated_valid & translated.decerr;
  assign request_valid = translated_valid & ~translated.decerr & ~lock_wait;
  assign translated_ready = ~lock_wait & (issue_decerr ? decerr_room : request_ready);
  assign issue = translated_valid & translated_ready;

  always_comb begin
    request.channel = translated.channel;
    request.last = translated.item.last;
    request.payload = translated.item.payload;
    case (translated.item.kind)
      ITEM_AR: request.kind = KIND_AR;
      ITEM_AW: request.kind = KIND_AW;
      ITEM_W: request.kind = KIND_W;
      default: request.kind = KIND_WSTRB;
    endcase
  end

  // LOCK TABLES
  // Completions are registered first because rready and bready arrive late in the cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
      write_done <= 1'b0;
    end else begin
      read_done <= rvalid & rready & rlast;
      write_done <= bvalid & bready;
    end
  end

  always_ff @(posedge clk) begin
    read_done_bucket <= bucket_of(rid);
    write_done_bucket <= bucket_of(bid);
  end

  logic [BUCKETS-1:0] read_up;
  logic [BUCKETS-1:0] read_down;
  logic [BUCKETS-1:0] write_up;
  logic [BUCKETS-1:0] write_down;

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      read_up[b] = issue & issue_read & (issue_bucket == 5'(b));
      read_down[b] = read_done & (read_done_bucket == 5'(b));
      write_up[b] = issue & issue_write & (issue_bucket == 5'(b));
      write_down[b] = write_done & (write_done_bucket == 5'(b));
    end
  end

  // Both next counts are formed ahead, so the late issue decision only
  // selects between them. An issue and a completion in one cycle cancel.
  logic [10:0] read_kept [BUCKETS];
  logic [10:0] read_raised [BUCKETS];
  logic [10:0] write_kept [BUCKETS];
  logic [10:0] write_raised [BUCKETS];

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      read_kept[b] = read_down[b] ? read_count[b] - 11'd1 : read_count[b];
      read_raised[b] = read_down[b] ? read_count[b] : read_count[b] + 11'd1;
      write_kept[b] = write_down[b] ? write_count[b] - 11'd1 : write_count[b];
      write_raised[b] = write_down[b] ? write_count[b] : write_count[b] + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (reset) begin
        read_count[b] <= '0;
        write_count[b] <= '0;
      end else begin
        read_count[b] <= read_up[b] ? read_raised[b] : read_kept[b];
        write_count[b] <= write_up[b] ? write_raised[b] : write_kept[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUCKETS; b++) begin
      if (read_up[b]) begin
        read_target[b] <= issue_target;
      end
      if (write_up[b]) begin
        write_target[b] <= issue_target;
      end
    end
  end

  // DECERR JOBS
  logic        read_job_push;
  logic        read_job_pop;
  logic        write_job_push;
  logic        write_job_pop;

  assign read_job_push = issue & issue_read & issue_decerr;
  assign write_job_push = issue & issue_wlast & issue_decerr;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_job_count <= '0;
      read_job_head <= 1'b0;
      read_job_tail <= 1'b0;
      write_job_count <= '0;
      write_job_head <= 1'b0;
      write_job_tail <= 1'b0;
      decerr_event <= 1'b0;
    end else begin
      read_job_count <= read_job_count + 2'(read_job_push) - 2'(read_job_pop);
      read_job_head <= read_job_head ^ read_job_pop;
      read_job_tail <= read_job_tail ^ read_job_push;
      write_job_count <= write_job_count + 2'(write_job_push) - 2'(write_job_pop);
      write_job_head <= write_job_head ^ write_job_pop;
      write_job_tail <= write_job_tail ^ write_job_push;
      decerr_event <= issue & (issue_read | issue_write) & issue_decerr;
    end
  end

  always_ff @(posedge clk) begin
    if (read_job_push) begin
      read_jobs[read_job_tail] <= '{id: issue_id, len: issue_len};
    end
    if (write_job_push) begin
      write_jobs[write_job_tail] <= decerr_write_id;
    end
    if (issue & issue_write & issue_decerr) begin
      decerr_write_id <= issue_id;
    end
  end

  // R OUTPUT
  // The source changes only between bursts, so beats of two bursts never mix.
  r_beat_t     r_in;
  r_beat_t     r_main;
  r_beat_t     r_skid;
  r_beat_t     decerr_beat;
  read_job_t   read_job;
  logic        r_in_valid;
  logic        r_in_accept;
  logic        r_main_valid;
  logic        r_skid_valid;
  logic        r_space;
  logic        r_pop;
  logic        r_skid_next;
  logic        r_from_decerr;
  logic        r_burst_open;
  logic        r_burst_open_next;
  logic [7:0]  decerr_beat_count;

  assign read_job = read_jobs[read_job_head];
  assign decerr_beat.id = read_job.id;
  assign decerr_beat.resp = RESP_DECERR;
  assign decerr_beat.last = decerr_beat_count == read_job.len;
  assign decerr_beat.data = '0;

  assign r_ready = r_space & ~r_from_decerr;
  assign r_in_valid = r_from_decerr ? (read_job_count != '0) : r_valid;
  assign r_in = r_from_decerr ? decerr_beat : r_beat;
  assign r_in_accept = r_in_valid & r_space;
  assign read_job_pop = r_in_accept & r_from_decerr & decerr_beat.last;
  assign r_burst_open_next = r_in_accept ? ~r_in.last : r_burst_open;

  assign r_pop = rvalid & rready;
  assign r_skid_next = r_skid_valid ? ~r_pop : (r_in_accept & r_main_valid & ~r_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      r_main_valid <= 1'b0;
      r_skid_valid <= 1'b0;
      r_space <= 1'b0;
      r_from_decerr <= 1'b0;
      r_burst_open <= 1'b0;
      decerr_beat_count <= '0;
    end else begin
      r_main_valid <= (r_main_valid & ~r_pop) | r_skid_valid | r_in_accept;
      r_skid_valid <= r_skid_next;
      r_space <= ~r_skid_next;
      r_burst_open <= r_burst_open_next;
      if (r_from_decerr) begin
        if (read_job_pop) begin
          r_from_decerr <= 1'b0;
        end
      end else if (~r_burst_open_next & (read_job_count != '0)) begin
        r_from_decerr <= 1'b1;
      end
      if (r_in_accept & r_from_decerr) begin
        decerr_beat_count <= decerr_beat.last ? 8'd0 : decerr_beat_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_skid_valid ? r_pop : (r_in_accept & (~r_main_valid | r_pop))) begin
      r_main <= r_skid_valid ? r_skid : r_in;
    end
    if (r_in_accept & r_main_valid & ~r_pop) begin
      r_skid <= r_in;
    end
  end

  assign rvalid = r_main_valid;
  assign rid = r_main.id;
  assign rresp = r_main.resp;
  assign rlast = r_main.last;
  assign rdata = r_main.data;

  // B OUTPUT
  b_beat_t     b_in;
  b_beat_t     b_main;
  b_beat_t     b_skid;
  logic        b_in_valid;
  logic        b_in_accept;
  logic        b_main_valid;
  logic        b_skid_valid;
  logic        b_space;
  logic        b_pop;
  logic        b_skid_next;
  logic        b_from_decerr;

  assign b_ready = b_space & ~b_from_decerr;
  assign b_in_valid = b_from_decerr ? (write_job_count != '0) : b_valid;
  assign b_in.id = b_from_decerr ? write_jobs[write_job_head] : b_beat.id;
  assign b_in.resp = b_from_decerr ? RESP_DECERR : b_beat.resp;
  assign b_in_accept = b_in_valid & b_space;
  assign write_job_pop = b_in_accept & b_from_decerr;

  assign b_pop = bvalid & bready;
  assign b_skid_next = b_skid_valid ? ~b_pop : (b_in_accept & b_main_valid & ~b_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      b_main_valid <= 1'b0;
      b_skid_valid <= 1'b0;
      b_space <= 1'b0;
      b_from_decerr <= 1'b0;
    end else begin
      b_main_valid <= (b_main_valid & ~b_pop) | b_skid_valid | b_in_accept;
      b_skid_valid <= b_skid_next;
      b_space <= ~b_skid_next;
      if (b_from_decerr) begin
        if (write_job_pop) begin
          b_from_decerr <= 1'b0;
        end
      end else if (write_job_count != '0) begin
        b_from_decerr <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_skid_valid ? b_pop : (b_in_accept & (~b_main_valid | b_pop))) begin
      b_main <= b_skid_valid ? b_skid : b_in;
    end
    if (b_in_accept & b_main_valid & ~b_pop) begin
      b_skid <= b_in;
    end
  end

  assign bvalid = b_main_valid;
  assign bid = b_main.id;
  assign bresp = b_main.resp;

endmodule
