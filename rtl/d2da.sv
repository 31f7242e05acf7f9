// Die-to-die address map and protocol adapter, one flat block on one clock.
module d2da
  import d2da_pkg::*;
#(
  parameter int NUM_WINDOWS = 8
) (
  // CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // AXI4 SLAVE PORT 0
  input  logic [7:0]   axi0_awid,
  input  logic [47:0]  axi0_awaddr,
  input  logic [7:0]   axi0_awlen,
  input  logic [2:0]   axi0_awsize,
  input  logic [1:0]   axi0_awburst,
  input  logic         axi0_awlock,
  input  logic [3:0]   axi0_awcache,
  input  logic [2:0]   axi0_awprot,
  input  logic [3:0]   axi0_awqos,
  input  logic         axi0_awvalid,
  output logic         axi0_awready,
  input  logic [255:0] axi0_wdata,
  input  logic [31:0]  axi0_wstrb,
  input  logic         axi0_wlast,
  input  logic         axi0_wvalid,
  output logic         axi0_wready,
  output logic [7:0]   axi0_bid,
  output logic [1:0]   axi0_bresp,
  output logic         axi0_bvalid,
  input  logic         axi0_bready,
  input  logic [7:0]   axi0_arid,
  input  logic [47:0]  axi0_araddr,
  input  logic [7:0]   axi0_arlen,
  input  logic [2:0]   axi0_arsize,
  input  logic [1:0]   axi0_arburst,
  input  logic         axi0_arlock,
  input  logic [3:0]   axi0_arcache,
  input  logic [2:0]   axi0_arprot,
  input  logic [3:0]   axi0_arqos,
  input  logic         axi0_arvalid,
  output logic         axi0_arready,
  output logic [7:0]   axi0_rid,
  output logic [255:0] axi0_rdata,
  output logic [1:0]   axi0_rresp,
  output logic         axi0_rlast,
  output logic         axi0_rvalid,
  input  logic         axi0_rready,

  // AXI4 SLAVE PORT 1
  input  logic [7:0]   axi1_awid,
  input  logic [47:0]  axi1_awaddr,
  input  logic [7:0]   axi1_awlen,
  input  logic [2:0]   axi1_awsize,
  input  logic [1:0]   axi1_awburst,
  input  logic         axi1_awlock,
  input  logic [3:0]   axi1_awcache,
  input  logic [2:0]   axi1_awprot,
  input  logic [3:0]   axi1_awqos,
  input  logic         axi1_awvalid,
  output logic         axi1_awready,
  input  logic [255:0] axi1_wdata,
  input  logic [31:0]  axi1_wstrb,
  input  logic         axi1_wlast,
  input  logic         axi1_wvalid,
  output logic         axi1_wready,
  output logic [7:0]   axi1_bid,
  output logic [1:0]   axi1_bresp,
  output logic         axi1_bvalid,
  input  logic         axi1_bready,
  input  logic [7:0]   axi1_arid,
  input  logic [47:0]  axi1_araddr,
  input  logic [7:0]   axi1_arlen,
  input  logic [2:0]   axi1_arsize,
  input  logic [1:0]   axi1_arburst,
  input  logic         axi1_arlock,
  input  logic [3:0]   axi1_arcache,
  input  logic [2:0]   axi1_arprot,
  input  logic [3:0]   axi1_arqos,
  input  logic         axi1_arvalid,
  output logic         axi1_arready,
  output logic [7:0]   axi1_rid,
  output logic [255:0] axi1_rdata,
  output logic [1:0]   axi1_rresp,
  output logic         axi1_rlast,
  output logic         axi1_rvalid,
  input  logic         axi1_rready,

  // AXI4 SLAVE PORT 2
  input  logic [7:0]   axi2_awid,
  input  logic [47:0]  axi2_awaddr,
  input  logic [7:0]   axi2_awlen,
  input  logic [2:0]   axi2_awsize,
  input  logic [1:0]   axi2_awburst,
  input  logic         axi2_awlock,
  input  logic [3:0]   axi2_awcache,
  input  logic [2:0]   axi2_awprot,
  input  logic [3:0]   axi2_awqos,
  input  logic         axi2_awvalid,
  output logic         axi2_awready,
  input  logic [255:0] axi2_wdata,
  input  logic [31:0]  axi2_wstrb,
  input  logic         axi2_wlast,
  input  logic         axi2_wvalid,
  output logic         axi2_wready,
  output logic [7:0]   axi2_bid,
  output logic [1:0]   axi2_bresp,
  output logic         axi2_bvalid,
  input  logic         axi2_bready,
  input  logic [7:0]   axi2_arid,
  input  logic [47:0]  axi2_araddr,
  input  logic [7:0]   axi2_arlen,
  input  logic [2:0]   axi2_arsize,
  input  logic [1:0]   axi2_arburst,
  input  logic         axi2_arlock,
  input  logic [3:0]   axi2_arcache,
  input  logic [2:0]   axi2_arprot,
  input  logic [3:0]   axi2_arqos,
  input  logic         axi2_arvalid,
  output logic         axi2_arready,
  output logic [7:0]   axi2_rid,
  output logic [255:0] axi2_rdata,
  output logic [1:0]   axi2_rresp,
  output logic         axi2_rlast,
  output logic         axi2_rvalid,
  input  logic         axi2_rready,

  // AXI4 SLAVE PORT 3
  input  logic [7:0]   axi3_awid,
  input  logic [47:0]  axi3_awaddr,
  input  logic [7:0]   axi3_awlen,
  input  logic [2:0]   axi3_awsize,
  input  logic [1:0]   axi3_awburst,
  input  logic         axi3_awlock,
  input  logic [3:0]   axi3_awcache,
  input  logic [2:0]   axi3_awprot,
  input  logic [3:0]   axi3_awqos,
  input  logic         axi3_awvalid,
  output logic         axi3_awready,
  input  logic [255:0] axi3_wdata,
  input  logic [31:0]  axi3_wstrb,
  input  logic         axi3_wlast,
  input  logic         axi3_wvalid,
  output logic         axi3_wready,
  output logic [7:0]   axi3_bid,
  output logic [1:0]   axi3_bresp,
  output logic         axi3_bvalid,
  input  logic         axi3_bready,
  input  logic [7:0]   axi3_arid,
  input  logic [47:0]  axi3_araddr,
  input  logic [7:0]   axi3_arlen,
  input  logic [2:0]   axi3_arsize,
  input  logic [1:0]   axi3_arburst,
  input  logic         axi3_arlock,
  input  logic [3:0]   axi3_arcache,
  input  logic [2:0]   axi3_arprot,
  input  logic [3:0]   axi3_arqos,
  input  logic         axi3_arvalid,
  output logic         axi3_arready,
  output logic [7:0]   axi3_rid,
  output logic [255:0] axi3_rdata,
  output logic [1:0]   axi3_rresp,
  output logic         axi3_rlast,
  output logic         axi3_rvalid,
  input  logic         axi3_rready,

  // PHY CHANNEL 0
  output logic [299:0] phy_tx0_data,
  output logic         phy_tx0_valid,
  input  logic [299:0] phy_rx0_data,
  input  logic         phy_rx0_valid,

  // PHY CHANNEL 1
  output logic [299:0] phy_tx1_data,
  output logic         phy_tx1_valid,
  input  logic [299:0] phy_rx1_data,
  input  logic         phy_rx1_valid,

  // PHY CHANNEL 2
  output logic [299:0] phy_tx2_data,
  output logic         phy_tx2_valid,
  input  logic [299:0] phy_rx2_data,
  input  logic         phy_rx2_valid,

  // PHY CHANNEL 3
  output logic [299:0] phy_tx3_data,
  output logic         phy_tx3_valid,
  input  logic [299:0] phy_rx3_data,
  input  logic         phy_rx3_valid,

  // AHB-LITE CONTROL
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET
  logic                rst_n_sync;
  logic                reset_regs;
  logic                reset_xbar;
  logic [3:0]          reset_port;
  logic [3:0]          reset_channel;

  d2da_reset u_reset (
    .clk,
    .rst_n,
    .rst_n_sync,
    .reset_regs,
    .reset_xbar,
    .reset_port,
    .reset_channel
  );

  // LINK STATE
  logic [1:0]          link_state [NUM_CHANNELS];
  logic [3:0]          link_fatal;
  logic                accept_enable;

  // Registered, so that the ready outputs start at a flop and not at the four link states.
  always_ff @(posedge clk) begin
    if (reset_xbar) begin
      accept_enable <= 1'b0;
    end else begin
      accept_enable <= (link_state[0] == LINK_UP) && (link_state[1] == LINK_UP) && (link_state[2] == LINK_UP) && (link_state[3] == LINK_UP);
    end
  end

  // REGISTERS
  window_t [NUM_WINDOWS-1:0] windows [NUM_PORTS];
  logic [127:0]        table_valid [NUM_PORTS];
  logic [3:0]          table_request;
  logic [3:0]          table_write;
  logic [6:0]          table_index [NUM_PORTS];
  logic [63:0]         table_wdata [NUM_PORTS];
  logic [3:0]          table_done;
  logic [63:0]         table_rdata [NUM_PORTS];
  logic [3:0]          crc_error_event;
  logic [3:0]          replay_event;
  logic [3:0]          decerr_event;

  d2da_regs #(.NUM_WINDOWS(NUM_WINDOWS)) u_regs (
    .clk,
    .reset              (reset_regs),
    .rst_n_sync,
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hburst             (ahb_hburst),
    .hprot              (ahb_hprot),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .hrdata             (ahb_hrdata),
    .windows,
    .table_valid,
    .table_request,
    .table_write,
    .table_index,
    .table_wdata,
    .table_done,
    .table_rdata,
    .link_state,
    .link_fatal,
    .crc_error_event,
    .replay_event,
    .decerr_event
  );

  // PORT PIPELINES
  logic [3:0]          item_valid;
  item_t               item [NUM_PORTS];
  logic [3:0]          item_ready;
  logic [3:0]          matched_valid;
  matched_t            matched [NUM_PORTS];
  logic [3:0]          matched_ready;
  logic [3:0]          translated_valid;
  translated_t         translated [NUM_PORTS];
  logic [3:0]          translated_ready;
  logic [3:0]          table_hold;
  logic [3:0]          keep;
  logic [6:0]          keep_index [NUM_PORTS];
  logic [3:0]          keep_valid;
  logic [43:0]         keep_entry [NUM_PORTS];
  logic [3:0]          request_valid;
  xbar_request_t       request [NUM_PORTS];
  logic [3:0]          request_ready;
  logic [3:0]          r_valid;
  r_beat_t             r_beat [NUM_PORTS];
  logic [3:0]          r_ready;
  logic [3:0]          b_valid;
  b_beat_t             b_beat [NUM_PORTS];
  logic [3:0]          b_ready;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    d2da_window_match #(.NUM_WINDOWS(NUM_WINDOWS)) u_match (
      .clk,
      .reset            (reset_port[p]),
      .windows          (windows[p]),
      .item_valid       (item_valid[p]),
      .item             (item[p]),
      .item_ready       (item_ready[p]),
      .matched_valid    (matched_valid[p]),
      .matched          (matched[p]),
      .matched_ready    (matched_ready[p]),
      .hold             (table_hold[p]),
      .keep             (keep[p]),
      .keep_index       (keep_index[p]),
      .keep_valid       (keep_valid[p]),
      .keep_entry       (keep_entry[p])
    );

    d2da_xlate u_xlate (
      .clk,
      .reset            (reset_port[p]),
      .scan_en,
      .table_valid      (table_valid[p]),
      .table_request    (table_request[p]),
      .table_write      (table_write[p]),
      .table_index      (table_index[p]),
      .table_wdata      (table_wdata[p]),
      .table_done       (table_done[p]),
      .table_rdata      (table_rdata[p]),
      .table_hold       (table_hold[p]),
      .keep             (keep[p]),
      .keep_index       (keep_index[p]),
      .keep_valid       (keep_valid[p]),
      .keep_entry       (keep_entry[p]),
      .matched_valid    (matched_valid[p]),
      .matched          (matched[p]),
      .matched_ready    (matched_ready[p]),
      .translated_valid (translated_valid[p]),
      .translated       (translated[p]),
      .translated_ready (translated_ready[p])
    );
  end

  d2da_axi_port #(.PORT(0)) u_port0 (
    .clk,
    .reset              (reset_port[0]),
    .accept_enable,
    .awid               (axi0_awid),
    .awaddr             (axi0_awaddr),
    .awlen              (axi0_awlen),
    .awsize             (axi0_awsize),
    .awburst            (axi0_awburst),
    .awlock             (axi0_awlock),
    .awcache            (axi0_awcache),
    .awprot             (axi0_awprot),
    .awqos              (axi0_awqos),
    .awvalid            (axi0_awvalid),
    .awready            (axi0_awready),
    .wdata              (axi0_wdata),
    .wstrb              (axi0_wstrb),
    .wlast              (axi0_wlast),
    .wvalid             (axi0_wvalid),
    .wready             (axi0_wready),
    .bid                (axi0_bid),
    .bresp              (axi0_bresp),
    .bvalid             (axi0_bvalid),
    .bready             (axi0_bready),
    .arid               (axi0_arid),
    .araddr             (axi0_araddr),
    .arlen              (axi0_arlen),
    .arsize             (axi0_arsize),
    .arburst            (axi0_arburst),
    .arlock             (axi0_arlock),
    .arcache            (axi0_arcache),
    .arprot             (axi0_arprot),
    .arqos              (axi0_arqos),
    .arvalid            (axi0_arvalid),
    .arready            (axi0_arready),
    .rid                (axi0_rid),
    .rdata              (axi0_rdata),
    .rresp              (axi0_rresp),
    .rlast              (axi0_rlast),
    .rvalid             (axi0_rvalid),
    .rready             (axi0_rready),
    .item_valid         (item_valid[0]),
    .item               (item[0]),
    .item_ready         (item_ready[0]),
    .translated_valid   (translated_valid[0]),
    .translated         (translated[0]),
    .translated_ready   (translated_ready[0]),
    .request_valid      (request_valid[0]),
    .request            (request[0]),
    .request_ready      (request_ready[0]),
    .r_valid            (r_valid[0]),
    .r_beat             (r_beat[0]),
    .r_ready            (r_ready[0]),
    .b_valid            (b_valid[0]),
    .b_beat             (b_beat[0]),
    .b_ready            (b_ready[0]),
    .decerr_event       (decerr_event[0])
  );

  d2da_axi_port #(.PORT(1)) u_port1 (
    .clk,
    .reset              (reset_port[1]),
    .accept_enable,
    .awid               (axi1_awid),
    .awaddr             (axi1_awaddr),
    .awlen              (axi1_awlen),
    .awsize             (axi1_awsize),
    .awburst            (axi1_awburst),
    .awlock             (axi1_awlock),
    .awcache            (axi1_awcache),
    .awprot             (axi1_awprot),
    .awqos              (axi1_awqos),
    .awvalid            (axi1_awvalid),
    .awready            (axi1_awready),
    .wdata              (axi1_wdata),
    .wstrb              (axi1_wstrb),
    .wlast              (axi1_wlast),
    .wvalid             (axi1_wvalid),
    .wready             (axi1_wready),
    .bid                (axi1_bid),
    .bresp              (axi1_bresp),
    .bvalid             (axi1_bvalid),
    .bready             (axi1_bready),
    .arid               (axi1_arid),
    .araddr             (axi1_araddr),
    .arlen              (axi1_arlen),
    .arsize             (axi1_arsize),
    .arburst            (axi1_arburst),
    .arlock             (axi1_arlock),
    .arcache            (axi1_arcache),
    .arprot             (axi1_arprot),
    .arqos              (axi1_arqos),
    .arvalid            (axi1_arvalid),
    .arready            (axi1_arready),
    .rid                (axi1_rid),
    .rdata              (axi1_rdata),
    .rresp              (axi1_rresp),
    .rlast              (axi1_rlast),
    .rvalid             (axi1_rvalid),
    .rready             (axi1_rready),
    .item_valid         (item_valid[1]),
    .item               (item[1]),
    .item_ready         (item_ready[1]),
    .translated_valid   (translated_valid[1]),
    .translated         (translated[1]),
    .translated_ready   (translated_ready[1]),
    .request_valid      (request_valid[1]),
    .request            (request[1]),
    .request_ready      (request_ready[1]),
    .r_valid            (r_valid[1]),
    .r_beat             (r_beat[1]),
    .r_ready            (r_ready[1]),
    .b_valid            (b_valid[1]),
    .b_beat             (b_beat[1]),
    .b_ready            (b_ready[1]),
    .decerr_event       (decerr_event[1])
  );

  d2da_axi_port #(.PORT(2)) u_port2 (
    .clk,
    .reset              (reset_port[2]),
    .accept_enable,
    .awid               (axi2_awid),
    .awaddr             (axi2_awaddr),
    .awlen              (axi2_awlen),
    .awsize             (axi2_awsize),
    .awburst            (axi2_awburst),
    .awlock             (axi2_awlock),
    .awcache            (axi2_awcache),
    .awprot             (axi2_awprot),
    .awqos              (axi2_awqos),
    .awvalid            (axi2_awvalid),
    .awready            (axi2_awready),
    .wdata              (axi2_wdata),
    .wstrb              (axi2_wstrb),
    .wlast              (axi2_wlast),
    .wvalid             (axi2_wvalid),
    .wready             (axi2_wready),
    .bid                (axi2_bid),
    .bresp              (axi2_bresp),
    .bvalid             (axi2_bvalid),
    .bready             (axi2_bready),
    .arid               (axi2_arid),
    .araddr             (axi2_araddr),
    .arlen              (axi2_arlen),
    .arsize             (axi2_arsize),
    .arburst            (axi2_arburst),
    .arlock             (axi2_arlock),
    .arcache            (axi2_arcache),
    .arprot             (axi2_arprot),
    .arqos              (axi2_arqos),
    .arvalid            (axi2_arvalid),
    .arready            (axi2_arready),
    .rid                (axi2_rid),
    .rdata              (axi2_rdata),
    .rresp              (axi2_rresp),
    .rlast              (axi2_rlast),
    .rvalid             (axi2_rvalid),
    .rready             (axi2_rready),
    .item_valid         (item_valid[2]),
    .item               (item[2]),
    .item_ready         (item_ready[2]),
    .translated_valid   (translated_valid[2]),
    .translated         (translated[2]),
    .translated_ready   (translated_ready[2]),
    .request_valid      (request_valid[2]),
    .request            (request[2]),
    .request_ready      (request_ready[2]),
    .r_valid            (r_valid[2]),
    .r_beat             (r_beat[2]),
    .r_ready            (r_ready[2]),
    .b_valid            (b_valid[2]),
    .b_beat             (b_beat[2]),
    .b_ready            (b_ready[2]),
    .decerr_event       (decerr_event[2])
  );

  d2da_axi_port #(.PORT(3)) u_port3 (
    .clk,
    .reset              (reset_port[3]),
    .accept_enable,
    .awid               (axi3_awid),
    .awaddr             (axi3_awaddr),
    .awlen              (axi3_awlen),
    .awsize             (axi3_awsize),
    .awburst            (axi3_awburst),
    .awlock             (axi3_awlock),
    .awcache            (axi3_awcache),
    .awprot             (axi3_awprot),
    .awqos              (axi3_awqos),
    .awvalid            (axi3_awvalid),
    .awready            (axi3_awready),
    .wdata              (axi3_wdata),
    .wstrb              (axi3_wstrb),
    .wlast              (axi3_wlast),
    .wvalid             (axi3_wvalid),
    .wready             (axi3_wready),
    .bid                (axi3_bid),
    .bresp              (axi3_bresp),
    .bvalid             (axi3_bvalid),
    .bready             (axi3_bready),
    .arid               (axi3_arid),
    .araddr             (axi3_araddr),
    .arlen              (axi3_arlen),
    .arsize             (axi3_arsize),
    .arburst            (axi3_arburst),
    .arlock             (axi3_arlock),
    .arcache            (axi3_arcache),
    .arprot             (axi3_arprot),
    .arqos              (axi3_arqos),
    .arvalid            (axi3_arvalid),
    .arready            (axi3_arready),
    .rid                (axi3_rid),
    .rdata              (axi3_rdata),
    .rresp              (axi3_rresp),
    .rlast              (axi3_rlast),
    .rvalid             (axi3_rvalid),
    .rready             (axi3_rready),
    .item_valid         (item_valid[3]),
    .item               (item[3]),
    .item_ready         (item_ready[3]),
    .translated_valid   (translated_valid[3]),
    .translated         (translated[3]),
    .translated_ready   (translated_ready[3]),
    .request_valid      (request_valid[3]),
    .request            (request[3]),
    .request_ready      (request_ready[3]),
    .r_valid            (r_valid[3]),
    .r_beat             (r_beat[3]),
    .r_ready            (r_ready[3]),
    .b_valid            (b_valid[3]),
    .b_beat             (b_beat[3]),
    .b_ready            (b_ready[3]),
    .decerr_event       (decerr_event[3])
  );

  // REQUEST CROSSBAR
  logic [3:0]          tx_ready;
  logic [3:0]          flit_valid;
  tx_flit_t            flit [NUM_CHANNELS];
  logic [3:0]          credit_return_valid;
  logic [1:0]          credit_return_count [NUM_CHANNELS];
  logic [3:0]          alloc_ready;
  logic [7:0]          alloc_tag [NUM_CHANNELS];
  logic [3:0]          alloc_valid;
  tracker_entry_t      alloc_entry [NUM_CHANNELS];

  d2da_req_xbar u_req_xbar (
    .clk,
    .reset              (reset_xbar),
    .request_valid,
    .request,
    .request_ready,
    .tx_ready,
    .flit_valid,
    .flit,
    .credit_return_valid,
    .credit_return_count,
    .alloc_ready,
    .alloc_tag,
    .alloc_valid,
    .alloc_entry
  );

  // CHANNELS
  logic [299:0]        phy_tx_data [NUM_CHANNELS];
  logic [3:0]          phy_tx_valid;
  logic [299:0]        phy_rx_data [NUM_CHANNELS];
  logic [3:0]          phy_rx_valid;
  logic [3:0]          beat_valid;
  rx_beat_t            beat [NUM_CHANNELS];
  logic [3:0]          beat_ready;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic       init_received;
    logic       init_peer_seen;
    logic       noninit_received;
    logic       ack_out_of_window;
    logic       peer_seen;
    logic       link_ready;
    logic [5:0] local_ack;
    logic       nak_request;
    logic       credit_free;
    logic       peer_ack_valid;
    logic [5:0] peer_ack;
    logic       peer_nak;
    logic       lookup_valid;
    logic [7:0] lookup_tag;
    tracker_entry_t lookup_entry;
    logic       free_valid;
    logic [7:0] free_tag;

    d2da_link_ctrl u_link (
      .clk,
      .reset            (reset_channel[c]),
      .init_received,
      .init_peer_seen,
      .noninit_received,
      .ack_out_of_window,
      .link_state       (link_state[c]),
      .link_ready,
      .peer_seen,
      .fatal            (link_fatal[c])
    );

    d2da_tx_channel u_tx (
      .clk,
      .reset            (reset_channel[c]),
      .scan_en,
      .flit_valid       (flit_valid[c]),
      .flit             (flit[c]),
      .tx_ready         (tx_ready[c]),
      .link_state       (link_state[c]),
      .link_ready,
      .peer_seen,
      .local_ack,
      .nak_request,
      .credit_free,
      .peer_ack_valid,
      .peer_ack,
      .peer_nak,
      .ack_out_of_window,
      .replay_event     (replay_event[c]),
      .phy_tx_data      (phy_tx_data[c]),
      .phy_tx_valid     (phy_tx_valid[c])
    );

    d2da_rx_channel u_rx (
      .clk,
      .reset            (reset_channel[c]),
      .scan_en,
      .phy_rx_data      (phy_rx_data[c]),
      .phy_rx_valid     (phy_rx_valid[c]),
      .link_state       (link_state[c]),
      .init_received,
      .init_peer_seen,
      .noninit_received,
      .local_ack,
      .nak_request,
      .credit_free,
      .peer_ack_valid,
      .peer_ack,
      .peer_nak,
      .credit_return_valid (credit_return_valid[c]),
      .credit_return_count (credit_return_count[c]),
      .lookup_valid,
      .lookup_tag,
      .lookup_entry,
      .free_valid,
      .free_tag,
      .beat_valid       (beat_valid[c]),
      .beat             (beat[c]),
      .beat_ready       (beat_ready[c]),
      .crc_error_event  (crc_error_event[c])
    );

    d2da_tracker u_tracker (
      .clk,
      .reset            (reset_channel[c]),
      .scan_en,
      .alloc_ready      (alloc_ready[c]),
      .alloc_tag        (alloc_tag[c]),
      .alloc_valid      (alloc_valid[c]),
      .alloc_entry      (alloc_entry[c]),
      .lookup_valid,
      .lookup_tag,
      .lookup_entry,
      .free_valid,
      .free_tag
    );
  end

  // RESPONSE CROSSBAR
  d2da_rsp_xbar u_rsp_xbar (
    .clk,
    .reset              (reset_xbar),
    .beat_valid,
    .beat,
    .beat_ready,
    .r_valid,
    .r_beat,
    .r_ready,
    .b_valid,
    .b_beat,
    .b_ready
  );

  // PHY PINS

  assign phy_tx0_data = phy_tx_data[0];
  assign phy_tx0_valid = phy_tx_valid[0];
  assign phy_rx_data[0] = phy_rx0_data;
  assign phy_rx_valid[0] = phy_rx0_valid;

  assign phy_tx1_data = phy_tx_data[1];
  assign phy_tx1_valid = phy_tx_valid[1];
  assign phy_rx_data[1] = phy_rx1_data;
  assign phy_rx_valid[1] = phy_rx1_valid;

  assign phy_tx2_data = phy_tx_data[2];
  assign phy_tx2_valid = phy_tx_valid[2];
  assign phy_rx_data[2] = phy_rx2_data;
  assign phy_rx_valid[2] = phy_rx2_valid;

  assign phy_tx3_data = phy_tx_data[3];
  assign phy_tx3_valid = phy_tx_valid[3];
  assign phy_rx_data[3] = phy_rx3_data;
  assign phy_rx_valid[3] = phy_rx3_valid;

  // SCAN
  // The chains are stitched after placement, so the outputs stay tied low here.
  assign scan_out = '0;

endmodule
