// Complex multiply-accumulate lane
//
// The lane captures its bank's read data at the macro pins and picks its tap
// from the coefficient word, then multiplies I and Q by the tap in two stages
// (low and high sample byte, then their sum) and accumulates over the groups
// of a pass. The accumulators load at group 0 and add afterwards, a one-cycle
// loop behind the registered product.
module mac_lane #(
    parameter int LANES = 4
) (
    input  logic                   clk,

    input  logic [31:0]            read_data,
    input  logic [LANES-1:0][11:0] taps,
    input  logic [1:0]             tap_select,
    input  logic                   zero,
    input  logic                   first,

    output logic [39:0]            accumulator_i,
    output logic [39:0]            accumulator_q
);

    // Capture and transport, p + 3 to p + 4
    logic [31:0]        sample;
    logic signed [11:0] coefficient;

    always_ff @(posedge clk) begin
        sample      <= read_data;
        coefficient <= taps[tap_select];
    end

    // Multiply stage 1, p + 4
    logic [15:0]        sample_i;
    logic [15:0]        sample_q;
    logic signed [8:0]  low_byte_i;
    logic signed [7:0]  high_byte_i;
    logic signed [8:0]  low_byte_q;
    logic signed [7:0]  high_byte_q;
    logic signed [19:0] low_i;
    logic signed [19:0] high_i;
    logic signed [19:0] low_q;
    logic signed [19:0] high_q;

    assign sample_i = zero ? 16'h0000 : sample[15:0];
    assign sample_q = zero ? 16'h0000 : sample[31:16];

    assign low_byte_i  = {1'b0, sample_i[7:0]};
    assign high_byte_i = sample_i[15:8];
    assign low_byte_q  = {1'b0, sample_q[7:0]};
    assign high_byte_q = sample_q[15:8];

    always_ff @(posedge clk) begin
        low_i  <= low_byte_i * coefficient;
        high_i <= high_byte_i * coefficient;
        low_q  <= low_byte_q * coefficient;
        high_q <= high_byte_q * coefficient;
    end

    // Multiply stage 2, p + 5
    logic signed [27:0] product_i;
    logic signed [27:0] product_q;

    always_ff @(posedge clk) begin
        product_i <= {high_i, 8'h00} + 28'(low_i);
        product_q <= {high_q, 8'h00} + 28'(low_q);
    end

    // Accumulate, p + 6
    logic [39:0] base_i;
    logic [39:0] base_q;

    assign base_i = first ? 40'h0 : accumulator_i;
    assign base_q = first ? 40'h0 : accumulator_q;

    always_ff @(posedge clk) begin
        accumulator_i <= base_i + 40'(product_i);
        accumulator_q <= base_q + 40'(product_q);
    end

endmodule
