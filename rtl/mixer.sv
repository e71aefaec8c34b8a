// Complex mixer of one down-converter
module mixer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [7:0]  sample,
    input  logic signed [9:0]  cosine,
    input  logic signed [9:0]  minus_sine,
    output logic signed [17:0] in_phase,
    output logic signed [17:0] quadrature
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_phase <= 18'sd0;
            quadrature <= 18'sd0;
        end else begin
            in_phase <= sample * cosine;
            quadrature <= sample * minus_sine;
        end
    end

endmodule
