// Integrators and combs of one rail of the third-order CIC decimator. Every
// 42-bit register is split into 21-bit halves, and a high half works one
// cycle after its low half with the carry or borrow registered in between,
// so the arithmetic stays exact with 21-bit adders. For each output one
// subtractor per half runs the three combs in consecutive cycles.
module cic (
    input  logic               rst_n,
    input  logic               clk_integrate_low,
    input  logic               clk_integrate_high,
    input  logic               clear_low,
    input  logic               clear_high,
    input  logic signed [17:0] sample,
    input  logic               clk_comb_low,
    input  logic               clk_comb_high,
    input  logic [2:0]         clk_memory_low,
    input  logic [2:0]         clk_memory_high,
    input  logic               load_low,
    input  logic               load_high,
    input  logic [2:0]         select_low,
    input  logic [2:0]         select_high,
    output logic [41:0]        difference
);

    localparam int HALF = 21;

    logic [HALF-1:0] sample_low;
    logic [HALF-1:0] kept1_low;
    logic [HALF:0]   sum1_low;
    logic [HALF:0]   sum2_low;
    logic [HALF:0]   sum3_low;
    logic [HALF-1:0] integrator1_low;
    logic [HALF-1:0] integrator2_low;
    logic [HALF-1:0] integrator3_low;
    logic [HALF-1:0] integrator1_high;
    logic [HALF-1:0] integrator2_high;
    logic [HALF-1:0] integrator3_high;
    logic            carry1;
    logic            carry2;
    logic            carry3;
    logic            sign;
    logic [HALF-1:0] minuend_low;
    logic [HALF-1:0] minuend_high;
    logic [HALF-1:0] subtrahend_low;
    logic [HALF-1:0] subtrahend_high;
    logic [HALF:0]   difference_low;
    logic            borrow;
    logic [HALF-1:0] comb_low;
    logic [HALF-1:0] comb_high;
    logic [HALF-1:0] memory1_low;
    logic [HALF-1:0] memory2_low;
    logic [HALF-1:0] memory3_low;
    logic [HALF-1:0] memory1_high;
    logic [HALF-1:0] memory2_high;
    logic [HALF-1:0] memory3_high;

    // Integrators, low halves, all updated from their old values
    assign sample_low = {{(HALF - 18){sample[17]}}, sample};
    assign kept1_low = clear_low ? '0 : integrator1_low;
    assign sum1_low = {1'b0, kept1_low} + {1'b0, sample_low};
    assign sum2_low = {1'b0, integrator2_low} + {1'b0, integrator1_low};
    assign sum3_low = {1'b0, integrator3_low} + {1'b0, integrator2_low};

    always_ff @(posedge clk_integrate_low or negedge rst_n) begin
        if (!rst_n) begin
            integrator1_low <= '0;
            integrator2_low <= '0;
            integrator3_low <= '0;
            carry1 <= 1'b0;
            carry2 <= 1'b0;
            carry3 <= 1'b0;
            sign <= 1'b0;
        end else begin
            integrator1_low <= sum1_low[HALF-1:0];
            integrator2_low <= clear_low ? '0 : sum2_low[HALF-1:0];
            integrator3_low <= clear_low ? '0 : sum3_low[HALF-1:0];
            carry1 <= sum1_low[HALF];
            carry2 <= sum2_low[HALF] & ~clear_low;
            carry3 <= sum3_low[HALF] & ~clear_low;
            sign <= sample[17];
        end
    end

    // Integrators, high halves, one sample behind the low halves
    always_ff @(posedge clk_integrate_high or negedge rst_n) begin
        if (!rst_n) begin
            integrator1_high <= '0;
            integrator2_high <= '0;
            integrator3_high <= '0;
        end else begin
            integrator1_high <= (clear_high ? '0 : integrator1_high) + {HALF{sign}} + HALF'(carry1);
            integrator2_high <= clear_high ? '0 : integrator2_high + integrator1_high + HALF'(carry2);
            integrator3_high <= clear_high ? '0 : integrator3_high + integrator2_high + HALF'(carry3);
        end
    end

    // Combs: u - u', then d1 - d1', then d2 - d2'
    assign minuend_low = load_low ? integrator3_low : comb_low;
    assign minuend_high = load_high ? integrator3_high : comb_high;
    assign subtrahend_low = ({HALF{select_low[0]}} & memory1_low) | ({HALF{select_low[1]}} & memory2_low) | ({HALF{select_low[2]}} & memory3_low);
    assign subtrahend_high = ({HALF{select_high[0]}} & memory1_high) | ({HALF{select_high[1]}} & memory2_high) | ({HALF{select_high[2]}} & memory3_high);
    assign difference_low = {1'b0, minuend_low} - {1'b0, subtrahend_low};

    always_ff @(posedge clk_comb_low or negedge rst_n) begin
        if (!rst_n) begin
            comb_low <= '0;
            borrow <= 1'b0;
        end else begin
            comb_low <= difference_low[HALF-1:0];
            borrow <= difference_low[HALF];
        end
    end

    always_ff @(posedge clk_comb_high or negedge rst_n) begin
        if (!rst_n) begin
            comb_high <= '0;
        end else begin
            comb_high <= minuend_high - subtrahend_high - HALF'(borrow);
        end
    end

    assign difference = {comb_high, comb_low};

    // Comb memories
    always_ff @(posedge clk_memory_low[0] or negedge rst_n) begin
        if (!rst_n) begin
            memory1_low <= '0;
        end else begin
            memory1_low <= integrator3_low;
        end
    end

    always_ff @(posedge clk_memory_low[1] or negedge rst_n) begin
        if (!rst_n) begin
            memory2_low <= '0;
        end else begin
            memory2_low <= comb_low;
        end
    end

    always_ff @(posedge clk_memory_low[2] or negedge rst_n) begin
        if (!rst_n) begin
            memory3_low <= '0;
        end else begin
            memory3_low <= comb_low;
        end
    end

    always_ff @(posedge clk_memory_high[0] or negedge rst_n) begin
        if (!rst_n) begin
            memory1_high <= '0;
        end else begin
            memory1_high <= integrator3_high;
        end
    end

    always_ff @(posedge clk_memory_high[1] or negedge rst_n) begin
        if (!rst_n) begin
            memory2_high <= '0;
        end else begin
            memory2_high <= comb_high;
        end
    end

    always_ff @(posedge clk_memory_high[2] or negedge rst_n) begin
        if (!rst_n) begin
            memory3_high <= '0;
        end else begin
            memory3_high <= comb_high;
        end
    end

endmodule
