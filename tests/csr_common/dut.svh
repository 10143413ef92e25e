// The block's ports with the register port's signals and both resets
// driven by the bench, the other inputs tied off, for the register port
// benches. Included inside a bench module that declares clk_smp and reg_clk.
  logic        rst_smp_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [7:0]  csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire         csr_ack;
  wire  [31:0] csr_rdata;
  wire         load_ready;
  wire         smp_valid;
  wire  [63:0] smp_data;
  wire  [7:0]  scan_out;

  orbitar_wrs dut (
    .clk_smp   (clk_smp),
    .reg_clk   (reg_clk),
    .rst_smp_n (rst_smp_n),
    .rst_reg_n (rst_reg_n),
    .trig      (1'b0),
    .load_valid(1'b0),
    .load_addr (12'h000),
    .load_data (32'h0),
    .load_ready(load_ready),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );
