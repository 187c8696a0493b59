// Pins of the detector as the testbench drives and samples them
interface mlsd_pins;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [335:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic [95:0] dec_data;
  logic dec_valid;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [78:0] scan_in = '0;
  logic [78:0] scan_out;

  // Tile clock pins inside the detector. Only mlsd_tile_clock_tb connects them and sets tile_clk_probed, because
  // the sign-off bench stays at the detector's ports.
  logic [11:0] tile_clk;
  bit tile_clk_probed = 1'b0;
endinterface
