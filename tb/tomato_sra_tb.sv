`timescale 1ns / 1ps

module tomato_sra_tb;
  import sra_cases_pkg::*;

  real period_ns;
  realtime half_period;
  sra_cases bench;

  sra_tb_if bus ();

  tomato_sra dut (
    .clk            (bus.clk),
    .rst_n          (bus.rst_n),
    .ring_clk       (bus.ring_clk),
    .ring_rst_n     (bus.ring_rst_n),
    .frm_valid      (bus.frm_valid),
    .frm_ready      (bus.frm_ready),
    .frm_desc       (bus.frm_desc),
    .hret_valid     (bus.hret_valid),
    .hret_ready     (bus.hret_ready),
    .hret_data      (bus.hret_data),
    .rel_valid      (bus.rel_valid),
    .rel_ready      (bus.rel_ready),
    .rel_desc       (bus.rel_desc),
    .wup_valid      (bus.wup_valid),
    .wup_ready      (bus.wup_ready),
    .wup_data       (bus.wup_data),
    .slow_valid     (bus.slow_valid),
    .slow_ready     (bus.slow_ready),
    .slow_desc      (bus.slow_desc),
    .evt_valid      (bus.evt_valid),
    .evt_ready      (bus.evt_ready),
    .evt_data       (bus.evt_data),
    .ring_in_valid  (bus.ring_in_valid),
    .ring_in_data   (bus.ring_in_data),
    .ring_out_valid (bus.ring_out_valid),
    .ring_out_data  (bus.ring_out_data),
    .scan_en        (bus.scan_en),
    .scan_in        (bus.scan_in),
    .scan_out       (bus.scan_out)
  );

`ifdef SRA_RANGES
  defparam dut.RANGES = `SRA_RANGES;
`endif

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    half_period = period_ns / 2.0;
    bus.clk = 0;
    #0.4;
    forever #(half_period) bus.clk = ~bus.clk;
  end

  // ring_clk starts at an odd phase so that the two clocks drift against each other
  initial begin
    bus.ring_clk = 0;
    #3.37;
    forever #5.0 bus.ring_clk = ~bus.ring_clk;
  end

  always @(posedge bus.clk)
    if (bench != null)
      bench.clock_edge();

  always @(posedge bus.ring_clk)
    if (bench != null)
      bench.ring_edge();

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog: the run did not finish");
    $finish;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    bench = new(bus, period_ns);
    bench.main();
  end

endmodule
