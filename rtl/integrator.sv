// Integrator: adds each detection to its footprint's 48-bit sum in the
// integrator memory at {0, buffer, view, channel}. A detection in cycle d reads
// in d + 1, adds in d + 3 and writes back in d + 4, and the calibrator's reads
// take the other cycles. Written and saturated flags per buffer and channel
// make the first detection of a footprint overwrite the stale sum. The flags
// are indexed by {buffer, channel}.
module integrator (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    input  logic            det_valid,
    input  logic [31:0]     det_power,
    input  logic [1:0]      det_channel,
    input  logic            det_buffer,

    input  logic            stream_strobe,
    input  logic            open_buffer,
    input  logic [1:0][1:0] buffer_view,

    input  logic            sum_request,
    input  logic            sum_buffer,
    input  logic [1:0]      sum_view,
    input  logic [1:0]      sum_channel,
    output logic            sum_grant,
    output logic [47:0]     sum_data,
    output logic [7:0]      written,
    output logic [7:0]      saturated,

    output logic            integ_enable,
    output logic            integ_write,
    output logic [5:0]      integ_address,
    output logic [63:0]     integ_write_data,
    input  logic [63:0]     integ_read_data
);

    logic [31:0] power;
    logic [1:0]  channel;
    logic        buffer;
    logic [3:1]  stage;
    logic        write_back;
    logic        fresh;
    logic [48:0] total;
    logic        overflow;
    logic [47:0] new_sum;
    logic [47:0] write_sum;
    logic        read_pending;
    logic        detection_clk;
    logic        write_clk;
    logic        capture_clk;

    // Detection held through its read-modify-write
    clock_gate u_detection_gate (
        .clk         (clk),
        .enable      (det_valid),
        .test_enable (scan_en),
        .gated_clk   (detection_clk)
    );

    always_ff @(posedge detection_clk) begin
        power <= det_power;
        channel <= det_channel;
        buffer <= det_buffer;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[2:1], det_valid};
        end
    end

    assign write_back = stage[3];

    // Saturating add, d + 3
    assign fresh = !written[{buffer, channel}];
    assign total = {1'b0, sum_data} + {17'd0, power};
    assign overflow = total[48];

    always_comb begin
        if (fresh) begin
            new_sum = {16'd0, power};
        end else if (overflow) begin
            new_sum = '1;
        end else begin
            new_sum = total[47:0];
        end
    end

    // Memory port: detections first, the calibrator in the free cycles
    assign sum_grant = sum_request & !det_valid & !write_back;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integ_enable <= 1'b0;
            integ_write <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            integ_enable <= det_valid | write_back | sum_request;
            integ_write <= write_back;
            read_pending <= integ_enable & !integ_write;
        end
    end

    always_ff @(posedge clk) begin
        if (write_back) begin
            integ_address <= {1'b0, buffer, buffer_view[buffer], channel};
        end else if (det_valid) begin
            integ_address <= {1'b0, det_buffer, buffer_view[det_buffer], det_channel};
        end else begin
            integ_address <= {1'b0, sum_buffer, sum_view, sum_channel};
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_back),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_sum <= new_sum;
    end

    assign integ_write_data = {16'd0, write_sum};

    // Read data captured at the macro pins
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        sum_data <= integ_read_data[47:0];
    end

    // Flags, cleared when their buffer opens
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= '0;
            saturated <= '0;
        end else begin
            if (stream_strobe) begin
                written[{open_buffer, 2'd0} +: 4] <= 4'd0;
                saturated[{open_buffer, 2'd0} +: 4] <= 4'd0;
            end
            if (write_back) begin
                written[{buffer, channel}] <= 1'b1;
                if (overflow & !fresh) begin
                    saturated[{buffer, channel}] <= 1'b1;
                end
            end
        end
    end

endmodule
