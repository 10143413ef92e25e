// Register read racing the assertion of rst_smp_n, with the reset tree late at the crossing
`timescale 1ns / 1ps

module csr_reset_tb;

  localparam logic [7:0]  STEP = 8'h02;
  localparam logic [31:0] STEP_WRITTEN = 32'h0003_5A5A;
  localparam logic [31:0] STEP_RESET = 32'h0008_0000;
  localparam real PERIOD = 8.695;
  localparam int ACK_TIMEOUT = 400;

  logic clk_smp = 1'b0;
  logic reg_clk = 1'b0;

  always #(PERIOD / 2.0) clk_smp = ~clk_smp;

  initial begin
    #13.1;
    forever #20.0 reg_clk = ~reg_clk;
  end

  `include "dut.svh"

  int failures = 0;
  realtime ack_rise = 0.0;

  always @(posedge csr_ack) ack_rise = $realtime;

  // The pin releases run_q while its D, the synchronized reset, is low
  always @(posedge rst_smp_n) begin
    #0.01;
    if (dut.u_csr_sync.rst_smp_n !== 1'b0)
      fail("the synchronized reset is high when the pin releases run_q");
  end
  int before_reset = 0;
  int after_reset = 0;

  task automatic fail(input string reason);
    $display("CSR RESET FAIL %s (at %.3f ns)", reason, $realtime);
    failures++;
  endtask

  task automatic reg_align();
    @(posedge reg_clk);
    #2.0;
  endtask

  task automatic access(input bit write, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    reg_align();
    csr_write = write;
    csr_addr = STEP;
    csr_wdata = wdata;
    csr_req = 1'b1;
    do begin
      reg_align();
      waited++;
    end while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (csr_ack !== 1'b1)
      fail("no csr_ack for an access without reset");
    rdata = csr_rdata;
    csr_req = 1'b0;
    do reg_align(); while (csr_ack !== 1'b0);
  endtask

  // One read of STEP. The reset pin falls lead ns before the edge that
  // performs the read, and the reset tree reaches the crossing lag ns after
  // that edge (it reaches the register file at once).
  task automatic race(input real lead, input real lag);
    logic [31:0] data;
    realtime release_time;
    int waited = 0;
    bit acked_in_reset;

    access(1'b1, STEP_WRITTEN, data);
    access(1'b0, 32'h0, data);
    if (data !== STEP_WRITTEN)
      fail($sformatf("STEP read back %h before the race, expected %h", data, STEP_WRITTEN));

    reg_align();
    csr_write = 1'b0;
    csr_req = 1'b1;
    ack_rise = 0.0;

    // The performing edge is the next rising edge once the request is across
    do @(negedge clk_smp); while (!(dut.u_csr_sync.req_sync === 1'b1 && dut.u_csr_sync.ack_q === 1'b0));
    if (lead > 0.0) begin
      #(PERIOD / 2.0 - lead);
      force dut.u_csr_sync.rst_smp_n = 1'b1;
      rst_smp_n = 1'b0;
      #(lead - 0.05);
      if (dut.u_csr.rst_n !== 1'b0 || dut.u_csr_sync.rst_smp_n !== 1'b1)
        fail("the register file is not in reset while the crossing is out of it");
      #(0.05 + lag);
      release dut.u_csr_sync.rst_smp_n;
    end else begin
      #(PERIOD / 2.0 - lead);
      rst_smp_n = 1'b0;
    end

    // Reset held for 40 cycles, released between edges
    repeat (40) @(posedge clk_smp);
    #(PERIOD / 2.0);
    rst_smp_n = 1'b1;
    release_time = $realtime;

    while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      reg_align();
      waited++;
    end
    if (csr_ack !== 1'b1) begin
      fail($sformatf("lead %.2f lag %.2f: no csr_ack", lead, lag));
      csr_req = 1'b0;
      return;
    end
    acked_in_reset = ack_rise < release_time;
    data = csr_rdata;
    csr_req = 1'b0;
    do reg_align(); while (csr_ack !== 1'b0);

    if (data === STEP_WRITTEN) begin
      before_reset++;
      $display("lead %.2f lag %.2f: acknowledged with the data before the reset", lead, lag);
    end else if (data === STEP_RESET && !acked_in_reset) begin
      after_reset++;
      $display("lead %.2f lag %.2f: acknowledged after the reset with the data after it", lead, lag);
    end else begin
      fail($sformatf("lead %.2f lag %.2f: csr_ack %s the reset ended with %h (before the reset %h, after it %h)",
                     lead, lag, acked_in_reset ? "before" : "after", data, STEP_WRITTEN, STEP_RESET));
    end

    access(1'b0, 32'h0, data);
    if (data !== STEP_RESET)
      fail($sformatf("STEP read %h after the reset, expected %h", data, STEP_RESET));
  endtask

  initial begin
    real leads[4] = '{0.3, 1.0, 2.5, 4.0};
    real lags[3] = '{0.5, 2.0, 4.0};
    repeat (4) @(posedge reg_clk);
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_smp);
    #(PERIOD / 2.0);
    rst_smp_n = 1'b1;
    repeat (8) @(posedge clk_smp);

    foreach (leads[i])
      foreach (lags[j])
        race(leads[i], lags[j]);

    // The reset after the performing edge: the read counts as done before it
    race(-1.0, 0.0);
    race(-6.0, 0.0);

    $display("CSR RESET %0d races: %0d before the reset, %0d after it, %0d failures",
             before_reset + after_reset + failures, before_reset, after_reset, failures);
    if (failures == 0)
      $display("CSR RESET PASS");
    $finish;
  end

  initial begin
    #2ms;
    $display("CSR RESET FAIL watchdog");
    $finish;
  end

endmodule
