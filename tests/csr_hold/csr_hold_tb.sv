// Register port holding registers against rst_reg_n
`timescale 1ns / 1ps

module csr_hold_tb;

  localparam logic [7:0]  STEP = 8'h02;
  localparam logic [7:0]  ID = 8'h06;
  localparam logic [31:0] STEP_RESET = 32'h0008_0000;
  localparam logic [31:0] STEP_OTHER = 32'h0001_1A22;
  localparam real SMP_PERIOD = 8.695;
  localparam int ACK_TIMEOUT = 400;

  logic clk_smp = 1'b0;
  logic reg_clk = 1'b0;
  real  smp_period = SMP_PERIOD;

  always #(smp_period / 2.0) clk_smp = ~clk_smp;

  initial begin
    #13.1;
    forever #20.0 reg_clk = ~reg_clk;
  end

  `include "dut.svh"

  int failures = 0;
  int rounds = 0;
  int changes_checked = 0;
  string round_name = "setup";

  task automatic fail(input string reason);
    $display("CSR HOLD FAIL round %s: %s (at %.3f ns)", round_name, reason, $realtime);
    failures++;
  endtask

  // The holding registers may change only at a reg_clk edge where both flops
  // of the clk_smp side's request synchronizer are low, since the clk_smp
  // side performs from them while its copy of the request is high.
  logic [40:0] hold_before;
  logic        meta_before;
  logic        sync_before;
  always @(posedge reg_clk) begin
    hold_before = {dut.u_csr_sync.hold_write_q, dut.u_csr_sync.hold_addr_q, dut.u_csr_sync.hold_wdata_q};
    meta_before = dut.u_csr_sync.u_req_sync.meta_q;
    sync_before = dut.u_csr_sync.req_sync;
    #0.01;
    if ({dut.u_csr_sync.hold_write_q, dut.u_csr_sync.hold_addr_q, dut.u_csr_sync.hold_wdata_q} !== hold_before
        && !$isunknown(hold_before)) begin
      changes_checked++;
      if (meta_before !== 1'b0 || sync_before !== 1'b0)
        fail($sformatf("the holding registers changed from %h to %h while the clk_smp side's request copy was %b%b",
                       hold_before, {dut.u_csr_sync.hold_write_q, dut.u_csr_sync.hold_addr_q,
                       dut.u_csr_sync.hold_wdata_q}, meta_before, sync_before));
    end
  end

  task automatic reg_align();
    @(posedge reg_clk);
    #2.0;
  endtask

  // One complete access; the clk_smp domain must leave reset within the timeout
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited = 0;
    reg_align();
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    csr_req = 1'b1;
    do begin
      reg_align();
      waited++;
    end while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (csr_ack !== 1'b1)
      fail($sformatf("no csr_ack for an access to %h", addr));
    rdata = csr_rdata;
    csr_req = 1'b0;
    waited = 0;
    do begin
      reg_align();
      waited++;
    end while (csr_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (csr_ack !== 1'b0)
      fail("csr_ack stays high");
  endtask

  task automatic expect_step(input logic [31:0] expected);
    logic [31:0] data;
    access(1'b0, STEP, 32'h0, data);
    if (data !== expected)
      fail($sformatf("STEP reads %h, expected %h", data, expected));
  endtask

  // The case at the rated clocks: a read of ID waits through a clk_smp
  // reset; rst_reg_n falls delay ns after rst_smp_n is released, and the
  // host, in its own reset, holds csr_req low and drives a write of STEP.
  // Nothing the host addressed may change STEP.
  task automatic release_round(input real delay, input int settle);
    rounds++;
    round_name = $sformatf("release %.1f/%0d", delay, settle);
    @(negedge clk_smp);
    rst_smp_n = 1'b0;
    reg_align();
    csr_write = 1'b0;
    csr_addr = ID;
    csr_wdata = 32'h0;
    csr_req = 1'b1;
    wait (dut.u_csr_sync.req_sync === 1'b1);
    repeat (settle) @(posedge clk_smp);
    #(smp_period / 2.0);
    rst_smp_n = 1'b1;
    #(delay);
    rst_reg_n = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b1;
    csr_addr = STEP;
    csr_wdata = STEP_OTHER;
    repeat (3) @(posedge reg_clk);
    #7.0;
    rst_reg_n = 1'b1;
    repeat (2) @(posedge reg_clk);
    #7.0;
    csr_write = 1'b0;
    csr_addr = 8'h00;
    csr_wdata = 32'h0;
    repeat (6) @(posedge reg_clk);
    expect_step(STEP_RESET);
  endtask

  // A slow clk_smp: a read of ID waits through a clk_smp reset, a reg_clk
  // reset of one cycle drops it, and the host writes STEP right after. The
  // write is performed once the clk_smp reset ends.
  task automatic slow_round(input real period);
    logic [31:0] data;
    rounds++;
    round_name = $sformatf("slow %.1f", period);
    @(negedge clk_smp);
    smp_period = period;
    rst_smp_n = 1'b0;
    reg_align();
    csr_write = 1'b0;
    csr_addr = ID;
    csr_wdata = 32'h0;
    csr_req = 1'b1;
    wait (dut.u_csr_sync.req_sync === 1'b1);
    repeat (3) @(posedge reg_clk);
    #5.0;
    rst_reg_n = 1'b0;
    csr_req = 1'b0;
    @(posedge reg_clk);
    #5.0;
    rst_reg_n = 1'b1;
    fork
      access(1'b1, STEP, STEP_OTHER, data);
      begin
        repeat (6) @(posedge clk_smp);
        #(smp_period / 2.0);
        rst_smp_n = 1'b1;
      end
    join
    expect_step(STEP_OTHER);
    @(negedge clk_smp);
    smp_period = SMP_PERIOD;
    // STEP back to its reset value for the next round
    @(negedge clk_smp);
    rst_smp_n = 1'b0;
    repeat (4) @(posedge clk_smp);
    #(smp_period / 2.0);
    rst_smp_n = 1'b1;
    repeat (8) @(posedge clk_smp);
  endtask

  initial begin
    int settles[3] = '{1, 4, 20};
    real periods[3] = '{60.0, 100.0, 200.0};
    repeat (4) @(posedge reg_clk);
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_smp);
    #(SMP_PERIOD / 2.0);
    rst_smp_n = 1'b1;
    // A second clk_smp reset: Verilator starts the synchronized reset at 0,
    // so the register file sees its falling edge only now
    repeat (8) @(posedge clk_smp);
    #(SMP_PERIOD / 2.0);
    rst_smp_n = 1'b0;
    repeat (4) @(posedge clk_smp);
    #(SMP_PERIOD / 2.0);
    rst_smp_n = 1'b1;
    repeat (8) @(posedge clk_smp);
    expect_step(STEP_RESET);

    // The read has crossed 1, 4 or 20 clk_smp edges before the release, so
    // the reg_clk side has or has not yet seen the clk_smp side's copy of it
    foreach (settles[k])
      for (int step = 0; step <= 80; step++)
        release_round(step * 0.5, settles[k]);
    foreach (periods[i])
      slow_round(periods[i]);

    round_name = "end";
    $display("CSR HOLD %0d rounds, %0d changes of the holding registers checked, %0d failures",
             rounds, changes_checked, failures);
    if (failures == 0)
      $display("CSR HOLD PASS");
    $finish;
  end

  initial begin
    #5ms;
    $display("CSR HOLD FAIL watchdog");
    $finish;
  end

endmodule
