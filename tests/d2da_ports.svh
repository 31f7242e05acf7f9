// CLOCK AND RESET
logic           clk = 1'b0;
logic           rst_n = 1'b0;

// AXI4 SLAVE PORT 0
logic [7:0]     axi0_awid = '0;
logic [47:0]    axi0_awaddr = '0;
logic [7:0]     axi0_awlen = '0;
logic [2:0]     axi0_awsize = '0;
logic [1:0]     axi0_awburst = '0;
logic           axi0_awlock = 1'b0;
logic [3:0]     axi0_awcache = '0;
logic [2:0]     axi0_awprot = '0;
logic [3:0]     axi0_awqos = '0;
logic           axi0_awvalid = 1'b0;
wire            axi0_awready;
logic [255:0]   axi0_wdata = '0;
logic [31:0]    axi0_wstrb = '0;
logic           axi0_wlast = 1'b0;
logic           axi0_wvalid = 1'b0;
wire            axi0_wready;
wire  [7:0]     axi0_bid;
wire  [1:0]     axi0_bresp;
wire            axi0_bvalid;
logic           axi0_bready = 1'b0;
logic [7:0]     axi0_arid = '0;
logic [47:0]    axi0_araddr = '0;
logic [7:0]     axi0_arlen = '0;
logic [2:0]     axi0_arsize = '0;
logic [1:0]     axi0_arburst = '0;
logic           axi0_arlock = 1'b0;
logic [3:0]     axi0_arcache = '0;
logic [2:0]     axi0_arprot = '0;
logic [3:0]     axi0_arqos = '0;
logic           axi0_arvalid = 1'b0;
wire            axi0_arready;
wire  [7:0]     axi0_rid;
wire  [255:0]   axi0_rdata;
wire  [1:0]     axi0_rresp;
wire            axi0_rlast;
wire            axi0_rvalid;
logic           axi0_rready = 1'b0;

// AXI4 SLAVE PORT 1
logic [7:0]     axi1_awid = '0;
logic [47:0]    axi1_awaddr = '0;
logic [7:0]     axi1_awlen = '0;
logic [2:0]     axi1_awsize = '0;
logic [1:0]     axi1_awburst = '0;
logic           axi1_awlock = 1'b0;
logic [3:0]     axi1_awcache = '0;
logic [2:0]     axi1_awprot = '0;
logic [3:0]     axi1_awqos = '0;
logic           axi1_awvalid = 1'b0;
wire            axi1_awready;
logic [255:0]   axi1_wdata = '0;
logic [31:0]    axi1_wstrb = '0;
logic           axi1_wlast = 1'b0;
logic           axi1_wvalid = 1'b0;
wire            axi1_wready;
wire  [7:0]     axi1_bid;
wire  [1:0]     axi1_bresp;
wire            axi1_bvalid;
logic           axi1_bready = 1'b0;
logic [7:0]     axi1_arid = '0;
logic [47:0]    axi1_araddr = '0;
logic [7:0]     axi1_arlen = '0;
logic [2:0]     axi1_arsize = '0;
logic [1:0]     axi1_arburst = '0;
logic           axi1_arlock = 1'b0;
logic [3:0]     axi1_arcache = '0;
logic [2:0]     axi1_arprot = '0;
logic [3:0]     axi1_arqos = '0;
logic           axi1_arvalid = 1'b0;
wire            axi1_arready;
wire  [7:0]     axi1_rid;
wire  [255:0]   axi1_rdata;
wire  [1:0]     axi1_rresp;
wire            axi1_rlast;
wire            axi1_rvalid;
logic           axi1_rready = 1'b0;

// AXI4 SLAVE PORT 2
logic [7:0]     axi2_awid = '0;
logic [47:0]    axi2_awaddr = '0;
logic [7:0]     axi2_awlen = '0;
logic [2:0]     axi2_awsize = '0;
logic [1:0]     axi2_awburst = '0;
logic           axi2_awlock = 1'b0;
logic [3:0]     axi2_awcache = '0;
logic [2:0]     axi2_awprot = '0;
logic [3:0]     axi2_awqos = '0;
logic           axi2_awvalid = 1'b0;
wire            axi2_awready;
logic [255:0]   axi2_wdata = '0;
logic [31:0]    axi2_wstrb = '0;
logic           axi2_wlast = 1'b0;
logic           axi2_wvalid = 1'b0;
wire            axi2_wready;
wire  [7:0]     axi2_bid;
wire  [1:0]     axi2_bresp;
wire            axi2_bvalid;
logic           axi2_bready = 1'b0;
logic [7:0]     axi2_arid = '0;
logic [47:0]    axi2_araddr = '0;
logic [7:0]     axi2_arlen = '0;
logic [2:0]     axi2_arsize = '0;
logic [1:0]     axi2_arburst = '0;
logic           axi2_arlock = 1'b0;
logic [3:0]     axi2_arcache = '0;
logic [2:0]     axi2_arprot = '0;
logic [3:0]     axi2_arqos = '0;
logic           axi2_arvalid = 1'b0;
wire            axi2_arready;
wire  [7:0]     axi2_rid;
wire  [255:0]   axi2_rdata;
wire  [1:0]     axi2_rresp;
wire            axi2_rlast;
wire            axi2_rvalid;
logic           axi2_rready = 1'b0;

// AXI4 SLAVE PORT 3
logic [7:0]     axi3_awid = '0;
logic [47:0]    axi3_awaddr = '0;
logic [7:0]     axi3_awlen = '0;
logic [2:0]     axi3_awsize = '0;
logic [1:0]     axi3_awburst = '0;
logic           axi3_awlock = 1'b0;
logic [3:0]     axi3_awcache = '0;
logic [2:0]     axi3_awprot = '0;
logic [3:0]     axi3_awqos = '0;
logic           axi3_awvalid = 1'b0;
wire            axi3_awready;
logic [255:0]   axi3_wdata = '0;
logic [31:0]    axi3_wstrb = '0;
logic           axi3_wlast = 1'b0;
logic           axi3_wvalid = 1'b0;
wire            axi3_wready;
wire  [7:0]     axi3_bid;
wire  [1:0]     axi3_bresp;
wire            axi3_bvalid;
logic           axi3_bready = 1'b0;
logic [7:0]     axi3_arid = '0;
logic [47:0]    axi3_araddr = '0;
logic [7:0]     axi3_arlen = '0;
logic [2:0]     axi3_arsize = '0;
logic [1:0]     axi3_arburst = '0;
logic           axi3_arlock = 1'b0;
logic [3:0]     axi3_arcache = '0;
logic [2:0]     axi3_arprot = '0;
logic [3:0]     axi3_arqos = '0;
logic           axi3_arvalid = 1'b0;
wire            axi3_arready;
wire  [7:0]     axi3_rid;
wire  [255:0]   axi3_rdata;
wire  [1:0]     axi3_rresp;
wire            axi3_rlast;
wire            axi3_rvalid;
logic           axi3_rready = 1'b0;

// PHY CHANNEL 0
wire  [299:0]   phy_tx0_data;
wire            phy_tx0_valid;
logic [299:0]   phy_rx0_data = '0;
logic           phy_rx0_valid = 1'b0;

// PHY CHANNEL 1
wire  [299:0]   phy_tx1_data;
wire            phy_tx1_valid;
logic [299:0]   phy_rx1_data = '0;
logic           phy_rx1_valid = 1'b0;

// PHY CHANNEL 2
wire  [299:0]   phy_tx2_data;
wire            phy_tx2_valid;
logic [299:0]   phy_rx2_data = '0;
logic           phy_rx2_valid = 1'b0;

// PHY CHANNEL 3
wire  [299:0]   phy_tx3_data;
wire            phy_tx3_valid;
logic [299:0]   phy_rx3_data = '0;
logic           phy_rx3_valid = 1'b0;

// AHB-LITE CONTROL
logic           ahb_hsel = 1'b0;
logic [31:0]    ahb_haddr = '0;
logic [1:0]     ahb_htrans = '0;
logic           ahb_hwrite = 1'b0;
logic [2:0]     ahb_hsize = '0;
logic [2:0]     ahb_hburst = '0;
logic [3:0]     ahb_hprot = '0;
logic [31:0]    ahb_hwdata = '0;
logic           ahb_hready = 1'b1;
wire            ahb_hreadyout;
wire            ahb_hresp;
wire  [31:0]    ahb_hrdata;

// SCAN
logic           scan_en = 1'b0;
logic [15:0]    scan_in = '0;
wire  [15:0]    scan_out;
