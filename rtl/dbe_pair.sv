// Two abutted Foyaite-DBE blocks, chained south to north with nothing between
// them, as they sit in the chip's column. Block 0 is the southern one.
module dbe_pair (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_rst_n,
    input  logic [7:0]  adc0_data,
    input  logic        adc0_valid,
    input  logic [7:0]  adc1_data,
    input  logic        adc1_valid,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [31:0] scan_in,
    output logic [31:0] scan_out,
    input  logic [35:0] ro_in_data,
    input  logic        ro_in_valid,
    input  logic        fp_in,
    output logic [35:0] ro_out_data,
    output logic        ro_out_valid,
    output logic        fp_out,
    input  logic        ring_in_clk,
    input  logic        ring_in_data,
    input  logic        ring_in_frame,
    output logic        ring_out_clk,
    output logic        ring_out_data,
    output logic        ring_out_frame
);

    // Chain between the blocks
    logic [35:0] ro_mid_data;
    logic        ro_mid_valid;
    logic        fp_mid;
    logic        ring_mid_clk;
    logic        ring_mid_data;
    logic        ring_mid_frame;

    dbe u_dbe0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .adc_data       (adc0_data),
        .adc_valid      (adc0_valid),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[15:0]),
        .scan_out       (scan_out[15:0]),
        .ro_in_data     (ro_in_data),
        .ro_in_valid    (ro_in_valid),
        .fp_in          (fp_in),
        .ro_out_data    (ro_mid_data),
        .ro_out_valid   (ro_mid_valid),
        .fp_out         (fp_mid),
        .ring_in_clk    (ring_in_clk),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_clk   (ring_mid_clk),
        .ring_out_data  (ring_mid_data),
        .ring_out_frame (ring_mid_frame)
    );

    dbe u_dbe1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .adc_data       (adc1_data),
        .adc_valid      (adc1_valid),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[31:16]),
        .scan_out       (scan_out[31:16]),
        .ro_in_data     (ro_mid_data),
        .ro_in_valid    (ro_mid_valid),
        .fp_in          (fp_mid),
        .ro_out_data    (ro_out_data),
        .ro_out_valid   (ro_out_valid),
        .fp_out         (fp_out),
        .ring_in_clk    (ring_mid_clk),
        .ring_in_data   (ring_mid_data),
        .ring_in_frame  (ring_mid_frame),
        .ring_out_clk   (ring_out_clk),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame)
    );

endmodule
