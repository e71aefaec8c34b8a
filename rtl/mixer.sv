// Complex mixer of one down-converter. The sample is recoded into four
// radix-4 Booth digits, which I and Q share. Each digit selects 0, c or 2c
// of the sine or cosine and inverts it when negative; the ones that complete
// those negations are collected in one correction term.
module mixer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [7:0]  sample,
    input  logic signed [9:0]  cosine,
    input  logic signed [9:0]  minus_sine,
    output logic signed [17:0] in_phase,
    output logic signed [17:0] quadrature
);

    logic [8:0]       extended;
    logic [3:0]       one;
    logic [3:0]       two;
    logic [3:0]       negative;
    logic [3:0][17:0] cosine_term;
    logic [3:0][17:0] sine_term;
    logic [17:0]      correction;

    function automatic logic [17:0] partial_product(input logic [9:0] factor, input logic single, input logic double, input logic invert);
        logic [10:0] magnitude;
        magnitude = ({11{single}} & {factor[9], factor}) | ({11{double}} & {factor, 1'b0});
        partial_product = {{7{magnitude[10] ^ invert}}, magnitude ^ {11{invert}}};
    endfunction

    // Booth digits of the sample
    assign extended = {sample, 1'b0};

    for (genvar j = 0; j < 4; j++) begin : g_digit
        assign one[j] = extended[2*j+1] ^ extended[2*j];
        assign two[j] = (extended[2*j+2] & ~extended[2*j+1] & ~extended[2*j]) | (~extended[2*j+2] & extended[2*j+1] & extended[2*j]);
        assign negative[j] = extended[2*j+2];
        assign cosine_term[j] = partial_product(cosine, one[j], two[j], negative[j]) << (2 * j);
        assign sine_term[j] = partial_product(minus_sine, one[j], two[j], negative[j]) << (2 * j);
    end

    assign correction = {11'd0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_phase <= 18'sd0;
            quadrature <= 18'sd0;
        end else begin
            in_phase <= cosine_term[0] + cosine_term[1] + cosine_term[2] + cosine_term[3] + correction;
            quadrature <= sine_term[0] + sine_term[1] + sine_term[2] + sine_term[3] + correction;
        end
    end

endmodule
