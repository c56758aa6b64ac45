// Hand-off check wrapper

module handoff_wrapper (
  core_clk,
  fabric_clk,
  core_rst_n,
  fabric_rst_n,
  test_mode,
  scan_en,
  scan_in,
  scan_out,
  west_data,
  west_valid,
  east_ind,
  east_ind_valid,
  east_sym,
  east_sym_valid,
  ahb_haddr,
  ahb_hready,
  ahb_hsel,
  ahb_hsize,
  ahb_htrans,
  ahb_hwdata,
  ahb_hwrite,
  ahb_hrdata,
  ahb_hreadyout,
  ahb_hresp,
  ahb_irq
);

  // Clocks, resets and test controls
  input core_clk;
  input fabric_clk;
  input core_rst_n;
  input fabric_rst_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  // West samples
  input [15:0] west_data;
  input west_valid;

  // East symbols and indicators
  output east_ind;
  output east_ind_valid;
  output [5:0] east_sym;
  output east_sym_valid;

  // AHB-Lite slave
  input [11:0] ahb_haddr;
  input ahb_hready;
  input ahb_hsel;
  input [2:0] ahb_hsize;
  input [1:0] ahb_htrans;
  input [31:0] ahb_hwdata;
  input ahb_hwrite;
  output [31:0] ahb_hrdata;
  output ahb_hreadyout;
  output ahb_hresp;
  output ahb_irq;

  // Block
  mangrove_srch u_block (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .west_data(west_data),
    .west_valid(west_valid),
    .east_ind(east_ind),
    .east_ind_valid(east_ind_valid),
    .east_sym(east_sym),
    .east_sym_valid(east_sym_valid),
    .ahb_haddr(ahb_haddr),
    .ahb_hready(ahb_hready),
    .ahb_hsel(ahb_hsel),
    .ahb_hsize(ahb_hsize),
    .ahb_htrans(ahb_htrans),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq)
  );
endmodule
