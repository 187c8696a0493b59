// Arve-MLSD top-level testbench
module mlsd_tb;
  import mlsd_bench_pkg::*;

  mlsd_pins pins();

  // The bench writes the interface; these copies drive the detector, because logic fed straight from a
  // virtual interface write was not re-evaluated by the simulator
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [335:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [78:0] scan_in = '0;

  initial forever begin
    @(pins.core_clk);
    core_clk = pins.core_clk;
  end

  initial forever begin
    @(pins.pclk);
    pclk = pins.pclk;
  end

  initial forever begin
    @(pins.core_rst_n or pins.presetn or pins.smp_data or pins.smp_valid);
    core_rst_n = pins.core_rst_n;
    presetn = pins.presetn;
    smp_data = pins.smp_data;
    smp_valid = pins.smp_valid;
  end

  initial forever begin
    @(pins.psel or pins.penable or pins.pwrite or pins.paddr or pins.pwdata);
    psel = pins.psel;
    penable = pins.penable;
    pwrite = pins.pwrite;
    paddr = pins.paddr;
    pwdata = pins.pwdata;
  end

  initial forever begin
    @(pins.scan_en or pins.scan_mode or pins.scan_in);
    scan_en = pins.scan_en;
    scan_mode = pins.scan_mode;
    scan_in = pins.scan_in;
  end

  mlsd_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .dec_data(pins.dec_data),
    .dec_valid(pins.dec_valid),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(pins.prdata),
    .pready(pins.pready),
    .pslverr(pins.pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(pins.scan_out)
  );

  mlsd_bench bench;

  initial begin
    bench = new(pins);
    bench.run();
  end
endmodule
