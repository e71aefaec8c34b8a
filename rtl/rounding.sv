// Shift, rounding and saturation of both CIC rails to 16 bits, I and then Q
// through one shifter in consecutive cycles
module rounding (
    input  logic        rst_n,
    input  logic        clk_clamp,
    input  logic        clk_in_phase,
    input  logic        clk_quadrature,
    input  logic        select_quadrature,
    input  logic [4:0]  shift,
    input  logic [41:0] in_phase,
    input  logic [41:0] quadrature,
    output logic [15:0] out_i,
    output logic [15:0] out_q
);

    logic [41:0]        difference;
    logic signed [42:0] scaled;
    logic               overflow;
    logic signed [17:0] clamped;
    logic signed [17:0] rounded;
    logic               saturate;
    logic [15:0]        value;

    // With y = 2 d3 >> h the rounded value is (y + 1) >> 1, that is
    // (y >> 1) + y[0], which also covers h = 0. Clamping y to 18 bits keeps
    // every saturation.
    assign difference = select_quadrature ? quadrature : in_phase;
    assign scaled = $signed({difference, 1'b0}) >>> shift;
    assign overflow = scaled[42:17] != {26{scaled[42]}};

    always_ff @(posedge clk_clamp or negedge rst_n) begin
        if (!rst_n) begin
            clamped <= 18'sd0;
        end else begin
            clamped <= overflow ? {scaled[42], {17{~scaled[42]}}} : scaled[17:0];
        end
    end

    assign rounded = {clamped[17], clamped[17:1]} + {17'd0, clamped[0]};
    assign saturate = rounded[17:15] != {3{rounded[17]}};
    assign value = saturate ? {rounded[17], {15{~rounded[17]}}} : rounded[15:0];

    always_ff @(posedge clk_in_phase or negedge rst_n) begin
        if (!rst_n) begin
            out_i <= 16'd0;
        end else begin
            out_i <= value;
        end
    end

    always_ff @(posedge clk_quadrature or negedge rst_n) begin
        if (!rst_n) begin
            out_q <= 16'd0;
        end else begin
            out_q <= value;
        end
    end

endmodule
