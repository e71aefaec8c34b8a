// Cosine and negated sine of a 10-bit phase, from the quarter-wave table.
// Position k (the low eight bits of the phase) needs T[k] and T[256 - k],
// so the table is read at j = k below k = 128 and at j = 256 - k above,
// where the two values trade places. The sine leaves negated, as the mixer
// forms Q = -(x sin).
module sine_cosine (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [9:0]        phase_index,
    output logic signed [9:0] cosine,
    output logic signed [9:0] minus_sine
);

    logic [7:0] position;
    logic [7:0] table_index;
    logic [8:0] rising;
    logic [8:0] falling;
    logic       swap;
    logic [9:0] sine_magnitude;
    logic [9:0] cosine_magnitude;
    logic       sine_negative;
    logic       cosine_negative;

    // Table lookup
    assign position = phase_index[7:0];
    assign table_index = position[7] ? 8'd0 - position : position;

    sine_table u_table (
        .index   (table_index),
        .rising  (rising),
        .falling (falling)
    );

    // Quadrant
    assign swap = phase_index[8] ^ position[7];
    assign sine_magnitude = {1'b0, swap ? falling : rising};
    assign cosine_magnitude = {1'b0, swap ? rising : falling};
    assign sine_negative = phase_index[9];
    assign cosine_negative = phase_index[9] ^ phase_index[8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine <= 10'sd0;
            minus_sine <= 10'sd0;
        end else begin
            cosine <= cosine_negative ? -cosine_magnitude : cosine_magnitude;
            minus_sine <= sine_negative ? sine_magnitude : -sine_magnitude;
        end
    end

endmodule
