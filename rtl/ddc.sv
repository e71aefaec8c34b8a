// Down-converter of one channel: NCO, quarter-wave sine and cosine, complex
// mixer and a third-order CIC decimator on each of I and Q, rounded to 16
// bits. Sample t is at the ports in cycle t + 1, and the output that it
// completes leaves in cycle t + 11. The NCO advances every cycle, while the
// integrators, combs and rounding run on gated clocks when they have work.
module ddc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stream_valid,
    input  logic [7:0]  stream_data,
    input  logic        stream_strobe,
    input  logic        run_active,
    input  logic        run_start,
    input  logic [23:0] nco_word,
    input  logic [4:0]  shift,
    input  logic [7:0]  decim_m1,
    output logic        out_valid,
    output logic [15:0] out_i,
    output logic [15:0] out_q
);

    // Bit k of a stage vector belongs to the sample that was at the ports k cycles earlier
    logic               take;
    logic [7:0]         count;
    logic [7:0]         count_current;
    logic               complete;
    logic [3:1]         take_stage;
    logic [3:1]         start_stage;
    logic [10:1]        complete_stage;
    logic               first_output;
    logic [2:0]         select_low;
    logic [2:0]         select_high;
    logic [4:0]         shift_held;
    logic signed [7:0]  sample;
    logic [9:0]         phase_index;
    logic signed [9:0]  cosine;
    logic signed [9:0]  minus_sine;
    logic signed [17:0] in_phase;
    logic signed [17:0] quadrature;
    logic [41:0]        difference_i;
    logic [41:0]        difference_q;
    logic               clk_integrate_low;
    logic               clk_integrate_high;
    logic               clk_comb_low;
    logic               clk_comb_high;
    logic [6:3]         clk_step;
    logic               clk_clamp;
    logic               clk_in_phase;
    logic               clk_quadrature;

    // Sample counter
    assign take = stream_valid & run_active;
    assign count_current = run_start ? 8'd0 : count;
    assign complete = take & (count_current == decim_m1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 8'd0;
        end else if (complete) begin
            count <= 8'd0;
        end else begin
            count <= count_current + {7'd0, take};
        end
    end

    // Stage flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_stage <= '0;
            start_stage <= '0;
            complete_stage <= '0;
        end else begin
            take_stage <= {take_stage[2:1], take};
            start_stage <= {start_stage[2:1], run_start};
            complete_stage <= {complete_stage[9:1], complete};
        end
    end

    assign out_valid = complete_stage[10];

    // The comb memories count as zero until the first output has filled them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_output <= 1'b0;
        end else if (start_stage[2]) begin
            first_output <= 1'b1;
        end else if (complete_stage[6]) begin
            first_output <= 1'b0;
        end
    end

    assign select_low = complete_stage[5:3] & {3{~first_output}};
    assign select_high = complete_stage[6:4] & {3{~first_output}};

    // Shift of the completing sample, kept until its output is rounded
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_held <= 5'd0;
        end else if (complete) begin
            shift_held <= shift;
        end
    end

    // Samples that are not taken enter the mixer as zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= 8'sd0;
        end else begin
            sample <= stream_data & {8{take}};
        end
    end

    nco u_nco (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (run_start),
        .word        (nco_word),
        .phase_index (phase_index)
    );

    sine_cosine u_sine_cosine (
        .clk         (clk),
        .rst_n       (rst_n),
        .phase_index (phase_index),
        .cosine      (cosine),
        .minus_sine  (minus_sine)
    );

    mixer u_mixer (
        .clk        (clk),
        .rst_n      (rst_n),
        .sample     (sample),
        .cosine     (cosine),
        .minus_sine (minus_sine),
        .in_phase   (in_phase),
        .quadrature (quadrature)
    );

    // Clock gates
    clock_gate u_gate_integrate_low (
        .clk         (clk),
        .enable      (take_stage[2] | start_stage[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_integrate_low)
    );

    clock_gate u_gate_integrate_high (
        .clk         (clk),
        .enable      (take_stage[3] | start_stage[3]),
        .test_enable (scan_en),
        .gated_clk   (clk_integrate_high)
    );

    clock_gate u_gate_comb_low (
        .clk         (clk),
        .enable      (|complete_stage[5:3]),
        .test_enable (scan_en),
        .gated_clk   (clk_comb_low)
    );

    clock_gate u_gate_comb_high (
        .clk         (clk),
        .enable      (|complete_stage[6:4]),
        .test_enable (scan_en),
        .gated_clk   (clk_comb_high)
    );

    for (genvar k = 3; k <= 6; k++) begin : g_step
        clock_gate u_gate (
            .clk         (clk),
            .enable      (complete_stage[k]),
            .test_enable (scan_en),
            .gated_clk   (clk_step[k])
        );
    end

    clock_gate u_gate_clamp (
        .clk         (clk),
        .enable      (complete_stage[7] | complete_stage[8]),
        .test_enable (scan_en),
        .gated_clk   (clk_clamp)
    );

    clock_gate u_gate_in_phase (
        .clk         (clk),
        .enable      (complete_stage[8]),
        .test_enable (scan_en),
        .gated_clk   (clk_in_phase)
    );

    clock_gate u_gate_quadrature (
        .clk         (clk),
        .enable      (complete_stage[9]),
        .test_enable (scan_en),
        .gated_clk   (clk_quadrature)
    );

    // CIC of I and Q
    cic u_cic_i (
        .rst_n              (rst_n),
        .clk_integrate_low  (clk_integrate_low),
        .clk_integrate_high (clk_integrate_high),
        .clear_low          (start_stage[2]),
        .clear_high         (start_stage[3]),
        .sample             (in_phase),
        .clk_comb_low       (clk_comb_low),
        .clk_comb_high      (clk_comb_high),
        .clk_memory_low     (clk_step[5:3]),
        .clk_memory_high    (clk_step[6:4]),
        .load_low           (complete_stage[3]),
        .load_high          (complete_stage[4]),
        .select_low         (select_low),
        .select_high        (select_high),
        .difference         (difference_i)
    );

    cic u_cic_q (
        .rst_n              (rst_n),
        .clk_integrate_low  (clk_integrate_low),
        .clk_integrate_high (clk_integrate_high),
        .clear_low          (start_stage[2]),
        .clear_high         (start_stage[3]),
        .sample             (quadrature),
        .clk_comb_low       (clk_comb_low),
        .clk_comb_high      (clk_comb_high),
        .clk_memory_low     (clk_step[5:3]),
        .clk_memory_high    (clk_step[6:4]),
        .load_low           (complete_stage[3]),
        .load_high          (complete_stage[4]),
        .select_low         (select_low),
        .select_high        (select_high),
        .difference         (difference_q)
    );

    rounding u_rounding (
        .rst_n             (rst_n),
        .clk_clamp         (clk_clamp),
        .clk_in_phase      (clk_in_phase),
        .clk_quadrature    (clk_quadrature),
        .select_quadrature (complete_stage[8]),
        .shift             (shift_held),
        .in_phase          (difference_i),
        .quadrature        (difference_q),
        .out_i             (out_i),
        .out_q             (out_q)
    );

endmodule
