// Lane 2 of the four-lane gather never picks tap b from window word 8 or above
module gather_offset
    import wrs_pkg::*;
(
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              scan_en,
    input  logic                              acc_valid,
    input  logic                              acc_write,
    input  logic [7:0]                        acc_addr,
    input  logic [31:0]                       acc_wdata,
    input  logic                              bist_busy,
    input  logic                              trig,
    input  logic                              load_empty,
    input  segment_t                          head,
    input  logic                              gather_enable,
    input  logic [BANKS-1:0][SAMPLE_BITS-1:0] bank_data
);

    // The wrapper adds no assumptions. Every input is free from power-up on, clock, reset
    // and scan enable included, so the register port, the sequencer head, the
    // gather clock enable and the bank words cover whatever orbitar_wrs drives.
    // STEP reaches the lanes only from the CSR, so its one bound is the write
    // check's own STEP_MAX. The clock gates are the bench's sg13g2_slgcp_1 model.
    localparam int LANES = 4;
    localparam int LANE = 2;

    // Register file
    logic [STEP_BITS-1:0]  step;
    logic [FRAC_BITS-1:0]  start_frac;
    logic                  cmd_start;
    logic                  cmd_stop;
    logic                  playing;
    logic                  waiting;
    logic [3:0]            entry;

    wrs_csr #(
        .LANES (LANES)
    ) u_csr (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .acc_valid     (acc_valid),
        .acc_write     (acc_write),
        .acc_addr      (acc_addr),
        .acc_wdata     (acc_wdata),
        .acc_rdata     (),
        .st_playing    (playing),
        .st_waiting    (waiting),
        .st_entry      (entry),
        .bist_busy     (bist_busy),
        .bist_done     (1'b0),
        .bist_pass     (1'b0),
        .bist_fail     (16'h0000),
        .load_ready    (1'b0),
        .step          (step),
        .start_frac    (start_frac),
        .start_entry   (),
        .offset_binary (),
        .tbl_we        (),
        .tbl_entry     (),
        .tbl_half      (),
        .tbl_wdata     (),
        .tbl_rd_entry  (),
        .tbl_rd_a      (32'h0),
        .tbl_rd_b      (32'h0),
        .cmd_start     (cmd_start),
        .cmd_stop      (cmd_stop),
        .cmd_bist      ()
    );

    // Phase loop
    logic                  word_valid;
    logic [PHASE_BITS-1:0] phase;
    logic                  word_cross;
    logic                  last_block;
    logic [ROW_BITS-1:0]   seg_start;
    logic [ROW_BITS-1:0]   prev_row;
    logic                  stretch_first;

    wrs_phase #(
        .LANES (LANES)
    ) u_phase (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .trig          (trig),
        .cmd_start     (cmd_start),
        .cmd_stop      (cmd_stop),
        .load_empty    (load_empty),
        .step          (step),
        .start_frac    (start_frac),
        .head          (head),
        .seq_restart   (),
        .seq_shift     (),
        .playing       (playing),
        .waiting       (waiting),
        .entry         (entry),
        .word_valid    (word_valid),
        .phase         (phase),
        .word_cross    (word_cross),
        .last_block    (last_block),
        .seg_start     (seg_start),
        .prev_row      (prev_row),
        .stretch_first (stretch_first)
    );

    // Lane addresses
    logic [3:0]            rotate;
    logic                  head_hold;
    logic                  tail_hold;
    logic [3:0]            tail_index;
    logic [LANES-1:1][3:0] lane_offset;

    wrs_lane_addr #(
        .LANES (LANES)
    ) u_lane_addr (
        .clk           (clk),
        .rst_n         (rst_n),
        .step          (step),
        .word_valid    (word_valid),
        .phase         (phase),
        .word_cross    (word_cross),
        .last_block    (last_block),
        .seg_start     (seg_start),
        .prev_row      (prev_row),
        .stretch_first (stretch_first),
        .next_start    (head.start_blk),
        .next_stop     (head.wait_trig || head.last),
        .read_valid    (),
        .row_lower     (),
        .row_upper     (),
        .read_upper    (),
        .rotate        (rotate),
        .head_hold     (head_hold),
        .tail_hold     (tail_hold),
        .tail_index    (tail_index),
        .lane_offset   (lane_offset),
        .lane_frac     ()
    );

    // Gather
    logic gather_clk;

    wrs_clock_gate u_cg_gather (
        .clk       (clk),
        .enable    (gather_enable),
        .scan_en   (scan_en),
        .gated_clk (gather_clk)
    );

    wrs_gather #(
        .LANES (LANES)
    ) u_gather (
        .clk         (gather_clk),
        .rotate      (rotate),
        .head_hold   (head_hold),
        .tail_hold   (tail_hold),
        .tail_index  (tail_index),
        .lane_offset (lane_offset),
        .bank_data   (bank_data),
        .taps        ()
    );

    // Stages loaded since reset. The lane offset register and the gather's tap
    // control have no reset and power up at any value, so a stage is checked only
    // once it holds an offset formed after the CSR was reset. In the block, the
    // first word's taps at edge 8 are the first to read a loaded stage 4.
    logic       reset_seen = 1'b0;
    logic       offset_loaded = 1'b0;
    logic [4:0] control_loaded = 5'b00000;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            reset_seen <= 1'b1;
        else
            reset_seen <= reset_seen;

    always_ff @(posedge clk)
        offset_loaded <= reset_seen;

    always_ff @(posedge gather_clk)
        control_loaded <= {control_loaded[3:0], offset_loaded};

    // Largest lane 2 offset: two steps past a phase fraction of at most 0x7FFFF
    logic [23:0] reach_max;
    logic [3:0]  offset_max;

    assign reach_max = 24'(u_csr.STEP_MAX) * 24'd2 + 24'h07FFFF;
    assign offset_max = reach_max[22:19];

    // Induction invariants
    always_comb
        if (reset_seen)
            step_bound: assert (step <= u_csr.STEP_MAX);

    always_comb
        if (offset_loaded)
            lane_offset_bound: assert (u_lane_addr.g_lane[LANE].offset_q <= offset_max);

    for (genvar i = 0; i < 5; i++) begin : g_stage
        always_comb
            if (control_loaded[i])
                control_bound: assert (u_gather.control[i].lane_offset[LANE] <= offset_max);
    end

    // Tap b of lane 2
    always_comb
        if (control_loaded[4])
            index_b_bit3: assert (!u_gather.g_lane[LANE].index_b[3]);

endmodule
