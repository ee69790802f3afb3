// Pins of suni_ibc and its netlist instance

logic         clk;
logic         rst_n;
logic         hclk;
logic         hresetn;

logic [3:0]         eng_wr_valid;
logic [3:0]         eng_wr_ready;
logic [3:0][6:0]    eng_wr_row;
logic [3:0][6:0]    eng_wr_ctu;
logic [3:0][7:0]    eng_wr_blk;
logic [3:0][191:0]  eng_wr_data;
logic [3:0]         eng_rd_valid;
logic [3:0]         eng_rd_ready;
logic [3:0][6:0]    eng_rd_row;
logic [3:0][6:0]    eng_rd_ctu;
logic [3:0][3:0]    eng_rd_bx;
logic [3:0][3:0]    eng_rd_by;
logic [3:0][9:0]    eng_rd_bvx;
logic [3:0][7:0]    eng_rd_bvy;
logic [3:0]         eng_rsp_valid;
logic [3:0]         eng_rsp_err;
logic [3:0][191:0]  eng_rsp_data;

logic         axi_awvalid;
logic         axi_awready;
logic [39:0]  axi_awaddr;
logic [7:0]   axi_awlen;
logic         axi_wvalid;
logic         axi_wready;
logic [255:0] axi_wdata;
logic [31:0]  axi_wstrb;
logic         axi_wlast;
logic         axi_bvalid;
logic         axi_bready;
logic [1:0]   axi_bresp;

logic         ahb_hsel;
logic [11:0]  ahb_haddr;
logic [1:0]   ahb_htrans;
logic         ahb_hwrite;
logic [2:0]   ahb_hsize;
logic         ahb_hready;
logic [31:0]  ahb_hwdata;
logic [31:0]  ahb_hrdata;
logic         ahb_hreadyout;
logic         ahb_hresp;

logic                                 scan_en;
logic                                 test_mode;
logic [netsim_chains_pkg::CHAINS-1:0] scan_in;
logic [netsim_chains_pkg::CHAINS-1:0] scan_out;

suni_ibc dut (
  .clk            (clk),
  .rst_n          (rst_n),
  .eng0_wr_valid  (eng_wr_valid[0]),
  .eng0_wr_ready  (eng_wr_ready[0]),
  .eng0_wr_row    (eng_wr_row[0]),
  .eng0_wr_ctu    (eng_wr_ctu[0]),
  .eng0_wr_blk    (eng_wr_blk[0]),
  .eng0_wr_data   (eng_wr_data[0]),
  .eng0_rd_valid  (eng_rd_valid[0]),
  .eng0_rd_ready  (eng_rd_ready[0]),
  .eng0_rd_row    (eng_rd_row[0]),
  .eng0_rd_ctu    (eng_rd_ctu[0]),
  .eng0_rd_bx     (eng_rd_bx[0]),
  .eng0_rd_by     (eng_rd_by[0]),
  .eng0_rd_bvx    (eng_rd_bvx[0]),
  .eng0_rd_bvy    (eng_rd_bvy[0]),
  .eng0_rsp_valid (eng_rsp_valid[0]),
  .eng0_rsp_err   (eng_rsp_err[0]),
  .eng0_rsp_data  (eng_rsp_data[0]),
  .eng1_wr_valid  (eng_wr_valid[1]),
  .eng1_wr_ready  (eng_wr_ready[1]),
  .eng1_wr_row    (eng_wr_row[1]),
  .eng1_wr_ctu    (eng_wr_ctu[1]),
  .eng1_wr_blk    (eng_wr_blk[1]),
  .eng1_wr_data   (eng_wr_data[1]),
  .eng1_rd_valid  (eng_rd_valid[1]),
  .eng1_rd_ready  (eng_rd_ready[1]),
  .eng1_rd_row    (eng_rd_row[1]),
  .eng1_rd_ctu    (eng_rd_ctu[1]),
  .eng1_rd_bx     (eng_rd_bx[1]),
  .eng1_rd_by     (eng_rd_by[1]),
  .eng1_rd_bvx    (eng_rd_bvx[1]),
  .eng1_rd_bvy    (eng_rd_bvy[1]),
  .eng1_rsp_valid (eng_rsp_valid[1]),
  .eng1_rsp_err   (eng_rsp_err[1]),
  .eng1_rsp_data  (eng_rsp_data[1]),
  .eng2_wr_valid  (eng_wr_valid[2]),
  .eng2_wr_ready  (eng_wr_ready[2]),
  .eng2_wr_row    (eng_wr_row[2]),
  .eng2_wr_ctu    (eng_wr_ctu[2]),
  .eng2_wr_blk    (eng_wr_blk[2]),
  .eng2_wr_data   (eng_wr_data[2]),
  .eng2_rd_valid  (eng_rd_valid[2]),
  .eng2_rd_ready  (eng_rd_ready[2]),
  .eng2_rd_row    (eng_rd_row[2]),
  .eng2_rd_ctu    (eng_rd_ctu[2]),
  .eng2_rd_bx     (eng_rd_bx[2]),
  .eng2_rd_by     (eng_rd_by[2]),
  .eng2_rd_bvx    (eng_rd_bvx[2]),
  .eng2_rd_bvy    (eng_rd_bvy[2]),
  .eng2_rsp_valid (eng_rsp_valid[2]),
  .eng2_rsp_err   (eng_rsp_err[2]),
  .eng2_rsp_data  (eng_rsp_data[2]),
  .eng3_wr_valid  (eng_wr_valid[3]),
  .eng3_wr_ready  (eng_wr_ready[3]),
  .eng3_wr_row    (eng_wr_row[3]),
  .eng3_wr_ctu    (eng_wr_ctu[3]),
  .eng3_wr_blk    (eng_wr_blk[3]),
  .eng3_wr_data   (eng_wr_data[3]),
  .eng3_rd_valid  (eng_rd_valid[3]),
  .eng3_rd_ready  (eng_rd_ready[3]),
  .eng3_rd_row    (eng_rd_row[3]),
  .eng3_rd_ctu    (eng_rd_ctu[3]),
  .eng3_rd_bx     (eng_rd_bx[3]),
  .eng3_rd_by     (eng_rd_by[3]),
  .eng3_rd_bvx    (eng_rd_bvx[3]),
  .eng3_rd_bvy    (eng_rd_bvy[3]),
  .eng3_rsp_valid (eng_rsp_valid[3]),
  .eng3_rsp_err   (eng_rsp_err[3]),
  .eng3_rsp_data  (eng_rsp_data[3]),
  .axi_awvalid    (axi_awvalid),
  .axi_awready    (axi_awready),
  .axi_awaddr     (axi_awaddr),
  .axi_awlen      (axi_awlen),
  .axi_wvalid     (axi_wvalid),
  .axi_wready     (axi_wready),
  .axi_wdata      (axi_wdata),
  .axi_wstrb      (axi_wstrb),
  .axi_wlast      (axi_wlast),
  .axi_bvalid     (axi_bvalid),
  .axi_bready     (axi_bready),
  .axi_bresp      (axi_bresp),
  .hclk           (hclk),
  .hresetn        (hresetn),
  .ahb_hsel       (ahb_hsel),
  .ahb_haddr      (ahb_haddr),
  .ahb_htrans     (ahb_htrans),
  .ahb_hwrite     (ahb_hwrite),
  .ahb_hsize      (ahb_hsize),
  .ahb_hready     (ahb_hready),
  .ahb_hwdata     (ahb_hwdata),
  .ahb_hrdata     (ahb_hrdata),
  .ahb_hreadyout  (ahb_hreadyout),
  .ahb_hresp      (ahb_hresp),
  .scan_en        (scan_en),
  .test_mode      (test_mode),
  .scan_in        (scan_in),
  .scan_out       (scan_out)
);
