// Bad input of scripts/reset_crossing.py: the ring reset, asserted at once
// through a reset synchronizer in clk, gates a capture and clears a flop
// synchronously, so the check must list word_valid and the gate's enable.
module reset_crossing_bad (
    input  logic       clk,
    input  logic       ring_in_clk,
    input  logic       rst_n,
    input  logic       ring_rst_n,
    input  logic       request,
    input  logic [7:0] held_data,
    output logic       word_valid,
    output logic [7:0] word_data
);

    logic ring_first;
    logic ring_rst_n_clk;
    logic request_first;
    logic request_seen;
    logic capture;
    logic word_clk;

    always_ff @(posedge clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_first <= 1'b0;
            ring_rst_n_clk <= 1'b0;
        end else begin
            ring_first <= 1'b1;
            ring_rst_n_clk <= ring_first;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_first <= 1'b0;
            request_seen <= 1'b0;
        end else begin
            request_first <= request;
            request_seen <= request_first;
        end
    end

    assign capture = request_seen & ring_rst_n_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else if (!ring_rst_n_clk) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= capture;
        end
    end

    sg13g2_slgcp_1 u_word_gate (
        .CLK  (clk),
        .GATE (capture),
        .SCE  (1'b0),
        .GCLK (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_data <= held_data;
    end

endmodule
