// Phase accumulator of one down-converter
module nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [23:0] word,
    output logic [9:0]  phase_index
);

    logic [23:0] accumulator;
    logic [23:0] phase_ahead;

    // The accumulator runs 2^13 ahead of the phase, so its top ten bits are
    // already the phase rounded to 10 bits
    assign phase_ahead = start ? 24'h002000 : accumulator;
    assign phase_index = phase_ahead[23:14];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= 24'd0;
        end else begin
            accumulator <= phase_ahead + word;
        end
    end

endmodule
