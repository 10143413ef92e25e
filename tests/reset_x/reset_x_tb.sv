// Four-state reset check of orbitar_wrs
`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime SMP_HALF = 8.695 / 2.0;
  localparam realtime REG_HALF = 20.0;

  logic        clk_smp = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_smp_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        csr_req = 1'b0;
  logic [7:0]  csr_addr = 8'h00;
  wire         load_ready;
  wire         csr_ack;
  wire  [31:0] csr_rdata;
  wire         smp_valid;
  wire  [47:0] smp_data;
  wire  [7:0]  scan_out;

  always #(SMP_HALF) clk_smp = ~clk_smp;

  initial begin
    #13.1;
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  orbitar_wrs dut (
    .clk_smp    (clk_smp),
    .reg_clk    (reg_clk),
    .rst_smp_n  (rst_smp_n),
    .rst_reg_n  (rst_reg_n),
    .trig       (1'b0),
    .load_valid (1'b0),
    .load_addr  (12'h000),
    .load_data  (32'h0000_0000),
    .load_ready (load_ready),
    .csr_req    (csr_req),
    .csr_write  (1'b0),
    .csr_addr   (csr_addr),
    .csr_wdata  (32'h0000_0000),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // Output sampling, from the assertion of both resets to the end
  bit checking = 1'b0;
  int errors = 0;
  int samples = 0;

  task automatic sample(input string when);
    if (!checking) return;
    samples++;
    // Each output on its own, because Icarus 13 can report a wide concatenation as
    // unknown after it has once held an X
    // In a netlist the scan outputs follow the last flop of each chain, and a
    // chain may end on a flop without reset, so they are left out there.
    if ($isunknown(smp_valid) || $isunknown(load_ready) || $isunknown(csr_ack) ||
        $isunknown(smp_data) || $isunknown(csr_rdata)
`ifndef NETLIST
        || $isunknown(scan_out)
`endif
        ) begin
      errors++;
      if (errors <= 10)
        $display("RESET-X FAIL at %0.3f ns (%s): smp_valid %b load_ready %b csr_ack %b smp_data %h csr_rdata %h scan_out %h",
                 $realtime, when, smp_valid, load_ready, csr_ack, smp_data, csr_rdata, scan_out);
    end
  endtask

  always @(negedge clk_smp) sample("clk_smp");
  always @(negedge reg_clk) sample("reg_clk");

  // Every flop starts unknown. The resets are asserted with both clocks running, held
  // for a few cycles of the slower clock and released one after the other.
  initial begin
    repeat (6) @(posedge reg_clk);
    #2.0;
    if (!$isunknown(smp_valid) && !$isunknown(load_ready) && !$isunknown(csr_ack)) begin
      $display("RESET-X FAIL outputs known before reset, so the flops did not start unknown");
      $finish;
    end
    rst_smp_n = 1'b0;
    rst_reg_n = 1'b0;
    #0.5;
    checking = 1'b1;
    sample("assertion");
    repeat (8) @(posedge reg_clk);
    #2.0;
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_smp);
    #1.0;
    rst_smp_n = 1'b1;
    repeat (10) @(posedge reg_clk);

    // One read of ID shows that both domains have left reset
    #2.0;
    csr_addr = 8'h06;
    csr_req = 1'b1;
    repeat (20) @(posedge reg_clk);
    if (csr_ack !== 1'b1 || csr_rdata[31:16] !== 16'h5752)
      $display("RESET-X FAIL read of ID after reset: csr_ack %b csr_rdata %h", csr_ack, csr_rdata);
    #2.0;
    csr_req = 1'b0;
    repeat (20) @(posedge reg_clk);
    if (csr_ack !== 1'b0 || load_ready !== 1'b1)
      $display("RESET-X FAIL after the read: csr_ack %b load_ready %b", csr_ack, load_ready);

    checking = 1'b0;
    if (samples < 100)
      $display("RESET-X FAIL only %0d samples taken", samples);
    else if (errors == 0)
      $display("RESET-X PASS %0d samples", samples);
    else
      $display("RESET-X FAIL %0d of %0d samples unknown", errors, samples);
    $finish;
  end

endmodule
