// Lane reduction, result rounding and square-law detection
//
// At the end of a pass the lane accumulators and the rounding constant are
// summed into one I and one Q register. Because passes end at least eight
// cycles apart, the saturation and the squarer are shared. I goes through them
// one cycle ahead of Q, and the squarer's last stage adds the second square to
// the first. Stages are named by their cycle after p of the pass's last group.
module detector #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic [LANES-1:0][39:0] accumulator_i,
    input  logic [LANES-1:0][39:0] accumulator_q,
    input  logic                   reduce_load,

    output logic                   det_valid,
    output logic [31:0]            det_power
);

    // Stage valids, p + 8 to p + 11
    logic round_i;
    logic round_q;
    logic square_i;
    logic square_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_i   <= 1'b0;
            round_q   <= 1'b0;
            square_i  <= 1'b0;
            square_q  <= 1'b0;
            det_valid <= 1'b0;
        end else begin
            round_i   <= reduce_load;
            round_q   <= round_i;
            square_i  <= round_q;
            square_q  <= square_i;
            det_valid <= square_q;
        end
    end

    // Lane sum, p + 7
    // The rounding constant 2^10 goes into the lane sum, and bits 10:0 of the
    // sum are dropped, so the rounding stage only saturates.
    logic        sum_clk;
    logic [39:0] lane_sum_i;
    logic [39:0] lane_sum_q;
    logic [28:0] sum_i;
    logic [28:0] sum_q;

    always_comb begin
        lane_sum_i = 40'd1024;
        lane_sum_q = 40'd1024;
        for (int j = 0; j < LANES; j++) begin
            lane_sum_i = lane_sum_i + accumulator_i[j];
            lane_sum_q = lane_sum_q + accumulator_q[j];
        end
    end

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (reduce_load),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_i <= lane_sum_i[39:11];
        sum_q <= lane_sum_q[39:11];
    end

    // Saturation to 16 bits, I at p + 8 and Q at p + 9
    logic        result_clk;
    logic [28:0] shifted;
    logic        overflow;
    logic [15:0] result_next;
    logic [15:0] result;

    assign shifted  = round_i ? sum_i : sum_q;
    assign overflow = shifted[28:15] != {14{shifted[15]}};

    always_comb begin
        if (!overflow) begin
            result_next = shifted[15:0];
        end else if (shifted[28]) begin
            result_next = 16'h8000;
        end else begin
            result_next = 16'h7fff;
        end
    end

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (round_i || round_q),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result <= result_next;
    end

    // Squarer stage 1, I at p + 9 and Q at p + 10
    logic               partial_clk;
    logic signed [15:0] operand;
    logic signed [8:0]  low_byte;
    logic signed [7:0]  high_byte;
    logic signed [23:0] partial_low;
    logic signed [23:0] partial_high;

    assign operand   = result;
    assign low_byte  = {1'b0, result[7:0]};
    assign high_byte = result[15:8];

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (round_q || square_i),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        partial_low  <= operand * low_byte;
        partial_high <= operand * high_byte;
    end

    // Squarer stage 2, I^2 at p + 10, then I^2 + Q^2 at p + 11
    logic        power_clk;
    logic [31:0] square;

    assign square = {partial_high, 8'h00} + 32'(partial_low);

    clock_gate u_power_gate (
        .clk         (clk),
        .enable      (square_i || square_q),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    always_ff @(posedge power_clk) begin
        if (square_q) begin
            det_power <= det_power + square;
        end else begin
            det_power <= square;
        end
    end

endmodule
