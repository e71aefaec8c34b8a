// Complex multiply-accumulate lane
//
// The lane captures its bank's read data at the macro pins and takes its tap
// from the coefficient word, Booth encoded (radix 4) on the way. It multiplies
// I and Q by the tap in two stages, the low and the high three partial
// products in the first and their sum in the second, and accumulates over the
// groups of a pass. The accumulators load at group 0 and add afterwards, a
// one-cycle loop behind the registered product.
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

    // Capture at the macro pins, p + 3
    logic [31:0] sample;

    always_ff @(posedge clk) begin
        sample <= read_data;
    end

    // Tap transport and Booth encoding, p + 3
    // A zero tap gives six zero digits, so a tap before the start never lets
    // the stale bank word through.
    logic [11:0] tap;
    logic [12:0] tap_bits;
    logic [5:0]  digit_one;
    logic [5:0]  digit_two;
    logic [5:0]  digit_negative;
    logic [5:0]  digit_one_n;
    logic [5:0]  digit_two_n;
    logic [5:0]  digit_negative_n;

    assign tap      = taps[tap_select];
    assign tap_bits = {tap, 1'b0};

    genvar k;
    generate
        for (k = 0; k < 6; k++) begin : g_digit
            logic low;
            logic middle;
            logic high;

            assign low    = tap_bits[2*k];
            assign middle = tap_bits[2*k+1];
            assign high   = tap_bits[2*k+2];

            logic one;
            logic two;
            logic negative;

            assign one      = !zero && (middle ^ low);
            assign two      = !zero && ((high && !middle && !low) || (!high && middle && low));
            assign negative = !zero && high;

            // The Q rows take inverted copies of the digits, so that synthesis
            // keeps them apart from the I copies and each digit drives half
            // the rows.
            always_ff @(posedge clk) begin
                digit_one[k]        <= one;
                digit_two[k]        <= two;
                digit_negative[k]   <= negative;
                digit_one_n[k]      <= !one;
                digit_two_n[k]      <= !two;
                digit_negative_n[k] <= !negative;
            end
        end
    endgenerate

    // Multiply stage 1, p + 4
    // Row k is digit k times the sample, inverted when the digit is negative.
    // The +1 that completes each negation is added with the rows.
    logic signed [21:0] low_i;
    logic signed [21:0] high_i;
    logic signed [21:0] low_q;
    logic signed [21:0] high_q;
    logic [5:0][16:0]   row_i;
    logic [5:0][16:0]   row_q;

    generate
        for (k = 0; k < 6; k++) begin : g_row
            logic [16:0] magnitude_i;
            logic [16:0] magnitude_q;

            assign magnitude_i = digit_two[k] ? {sample[15:0], 1'b0} : digit_one[k] ? {sample[15], sample[15:0]} : 17'h00000;
            assign magnitude_q = !digit_two_n[k] ? {sample[31:16], 1'b0} : !digit_one_n[k] ? {sample[31], sample[31:16]} : 17'h00000;
            assign row_i[k]    = digit_negative[k] ? ~magnitude_i : magnitude_i;
            assign row_q[k]    = !digit_negative_n[k] ? ~magnitude_q : magnitude_q;
        end
    endgenerate

    always_ff @(posedge clk) begin
        low_i  <= partial_sum(row_i[2:0], digit_negative[2:0]);
        high_i <= partial_sum(row_i[5:3], digit_negative[5:3]);
        low_q  <= partial_sum(row_q[2:0], ~digit_negative_n[2:0]);
        high_q <= partial_sum(row_q[5:3], ~digit_negative_n[5:3]);
    end

    // Multiply stage 2, p + 5
    logic signed [27:0] product_i;
    logic signed [27:0] product_q;

    always_ff @(posedge clk) begin
        product_i <= {high_i, 6'h00} + 28'(low_i);
        product_q <= {high_q, 6'h00} + 28'(low_q);
    end

    // Accumulate, p + 6
    // Every lane keeps its own copy of the group-0 flag, so that the flag
    // reaches its 80 accumulator bits from nearby.
    logic        load;
    logic [39:0] base_i;
    logic [39:0] base_q;

    always_ff @(posedge clk) begin
        load <= first;
    end

    assign base_i = load ? 40'h0 : accumulator_i;
    assign base_q = load ? 40'h0 : accumulator_q;

    always_ff @(posedge clk) begin
        accumulator_i <= base_i + 40'(product_i);
        accumulator_q <= base_q + 40'(product_q);
    end

    // Three rows at weights 1, 4 and 16, with their negation carries
    function automatic logic [21:0] partial_sum(input logic [2:0][16:0] rows, input logic [2:0] negative);
        logic signed [16:0] row0;
        logic signed [16:0] row1;
        logic signed [16:0] row2;
        row0 = rows[0];
        row1 = rows[1];
        row2 = rows[2];
        return 22'(row0) + {20'(row1), 2'b00} + {18'(row2), 4'b0000} + {17'h00000, negative[2], 1'b0, negative[1], 1'b0, negative[0]};
    endfunction

endmodule
