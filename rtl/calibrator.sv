// Calibrator: 320 cycles after an accepted strobe it reads, channel by
// channel, the closed footprint's sum S from the integrator and the terms G
// and O from the calibration memory, and forms sat30(((S G + 2^43) >> 44) + O)
// with a shift-and-add multiply over the 32 bits of G. Term writes from the
// ring wait from the start until the last terms have been read.
module calibrator (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             calibrate_start,
    input  logic             open_buffer,
    input  logic [1:0][1:0]  buffer_view,
    input  logic [1:0]       buffer_running,

    output logic             sum_request,
    output logic             sum_buffer,
    output logic [1:0]       sum_view,
    output logic [1:0]       sum_channel,
    input  logic             sum_grant,
    input  logic [47:0]      sum_data,
    input  logic [7:0]       written,
    input  logic [7:0]       saturated,

    output logic             calib_enable,
    output logic             calib_write,
    output logic [5:0]       calib_address,
    output logic [63:0]      calib_write_data,
    input  logic [63:0]      calib_read_data,

    input  logic             term_request,
    input  logic [3:0]       term_address,
    input  logic [63:0]      term_data,
    output logic             term_done,

    output logic             report,
    output logic [1:0]       kind,
    output logic [3:0][29:0] value,
    output logic [3:0]       empty,
    output logic [3:0]       sum_saturated,
    output logic [3:0]       value_saturated
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] REQUEST = 3'd1;
    localparam logic [2:0] FETCH = 3'd2;
    localparam logic [2:0] MULTIPLY = 3'd3;
    localparam logic [2:0] FINISH = 3'd4;

    // Rounding term 2^43, added at the start so that it ends at weight 2^11 of the product
    localparam logic [47:0] ROUNDING = 48'h0800_0000_0000;

    logic [2:0]  state;
    logic [4:0]  step;
    logic [1:0]  channel;
    logic        buffer;
    logic        window;
    logic        read_now;
    logic        term_grant;
    logic        read_pending;
    logic        load;
    logic        last_step;
    logic        finish;

    logic [63:0] terms;
    logic [47:0] multiplicand;
    logic [47:0] product;
    logic [48:0] partial;
    logic [35:0] rounded;
    logic [37:0] offset_sum;
    logic        high;
    logic        low;
    logic [29:0] result;

    logic        capture_clk;
    logic        multiplicand_clk;
    logic        product_clk;
    logic        result_clk;

    // Sequence
    assign read_now = (state == REQUEST) & sum_grant;
    assign load = (state == FETCH) & (step == 5'd2);
    assign last_step = (state == MULTIPLY) & (step == 5'd31);
    assign finish = state == FINISH;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= 5'd0;
            channel <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (calibrate_start & buffer_running[!open_buffer]) begin
                        state <= REQUEST;
                        channel <= 2'd0;
                    end
                end
                REQUEST: begin
                    if (sum_grant) begin
                        state <= FETCH;
                        step <= 5'd0;
                    end
                end
                FETCH: begin
                    step <= step + 5'd1;
                    if (load) begin
                        state <= MULTIPLY;
                        step <= 5'd0;
                    end
                end
                MULTIPLY: begin
                    step <= step + 5'd1;
                    if (last_step) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    channel <= channel + 2'd1;
                    state <= (channel == 2'd3) ? IDLE : REQUEST;
                end
            endcase
        end
    end

    // Footprint being calibrated
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report <= 1'b0;
            buffer <= 1'b0;
            kind <= 2'd0;
        end else if (calibrate_start) begin
            report <= buffer_running[!open_buffer];
            buffer <= !open_buffer;
            kind <= buffer_view[!open_buffer];
        end
    end

    assign sum_request = state == REQUEST;
    assign sum_buffer = buffer;
    assign sum_view = kind;
    assign sum_channel = channel;

    // Term writes wait from the start until the fourth terms are read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window <= 1'b0;
        end else if (calibrate_start & buffer_running[!open_buffer]) begin
            window <= 1'b1;
        end else if (read_now & (channel == 2'd3)) begin
            window <= 1'b0;
        end
    end

    assign term_grant = term_request & !window & !term_done;

    // Calibration memory port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            calib_enable <= 1'b0;
            calib_write <= 1'b0;
            term_done <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            calib_enable <= read_now | term_grant;
            calib_write <= term_grant;
            term_done <= term_grant;
            read_pending <= calib_enable & !calib_write;
        end
    end

    always_ff @(posedge clk) begin
        if (term_grant) begin
            calib_address <= {2'd0, term_address};
        end else begin
            calib_address <= {2'd0, kind, channel};
        end
    end

    assign calib_write_data = term_data;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        terms <= calib_read_data;
    end

    // Shift-and-add multiply, one bit of G per cycle
    clock_gate u_multiplicand_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (multiplicand_clk)
    );

    always_ff @(posedge multiplicand_clk) begin
        multiplicand <= written[{buffer, channel}] ? sum_data : 48'd0;
    end

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (load | (state == MULTIPLY)),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    assign partial = {1'b0, product} + (terms[32 + step] ? {1'b0, multiplicand} : 49'd0);

    always_ff @(posedge product_clk) begin
        if (load) begin
            product <= ROUNDING;
        end else begin
            product <= partial[48:1];
        end
    end

    // Offset and saturation
    assign rounded = product[47:12];
    assign offset_sum = {2'b00, rounded} + {{6{terms[31]}}, terms[31:0]};
    assign high = !offset_sum[37] & (offset_sum[36:29] != 8'h00);
    assign low = offset_sum[37] & (offset_sum[36:29] != 8'hFF);

    always_comb begin
        if (high) begin
            result = 30'h1FFF_FFFF;
        end else if (low) begin
            result = 30'h2000_0000;
        end else begin
            result = offset_sum[29:0];
        end
    end

    // Results shift in channel order, so channel c ends in entry c
    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        value <= {result, value[3:1]};
        empty <= {!written[{buffer, channel}], empty[3:1]};
        sum_saturated <= {saturated[{buffer, channel}], sum_saturated[3:1]};
        value_saturated <= {high | low, value_saturated[3:1]};
    end

endmodule
