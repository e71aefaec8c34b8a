// Ring domain of the control ring: the forwarding register with the hop count
// decremented bit by bit, and the receiver that parses each frame, assembles
// its words least significant bit first and hands every completed word of a
// frame taken here to the handshake. The held word has no reset, so a word whose
// request has reached clk survives a ring reset.
module ring_receiver #(
    parameter int LANES = 4
) (
    input  logic        ring_clk,
    input  logic        rst_n,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic        ring_in_data,
    input  logic        ring_in_frame,
    output logic        ring_out_data,
    output logic        ring_out_frame,

    output logic        request,
    input  logic        acknowledge,
    output logic [3:0]  held_target,
    output logic [7:0]  held_address,
    output logic [63:0] held_data,

    output logic        dropped_toggle,
    output logic        truncated_toggle
);

    localparam logic [1:0] HEADER = 2'd0;
    localparam logic [1:0] WORDS = 2'd1;
    localparam logic [1:0] DONE = 2'd2;
    localparam int COEF_LAST = 12 * LANES - 1;

    logic [1:0]  phase;
    logic [5:0]  bit_index;
    logic [3:0]  target;
    logic [7:0]  address;
    logic [7:0]  remaining;
    logic        taken;
    logic        armed;
    logic        seen_low;
    logic        borrow;
    logic [63:0] shifter;
    logic [63:0] shifter_next;

    logic        width_24;
    logic        width_coef;
    logic        width_64;
    logic [5:0]  last_bit;
    logic        field_end;
    logic        header_end;
    logic        word_end;
    logic        hop_bit;
    logic        borrow_in;
    logic        free;
    logic        hand_over;
    logic        truncated;
    logic        request_last;
    logic        receiver_rst_n;
    logic        held_clk;

    // Field width: the header, then words of the target's width
    always_comb begin
        width_24 = 1'b0;
        width_coef = 1'b0;
        width_64 = 1'b0;
        if (phase == HEADER) begin
            width_24 = 1'b1;
        end else begin
            case (target)
                4'd1: width_24 = 1'b1;
                4'd5: width_coef = 1'b1;
                4'd6: width_64 = 1'b1;
                default: ;
            endcase
        end
    end

    always_comb begin
        if (width_24) begin
            last_bit = 6'd23;
        end else if (width_coef) begin
            last_bit = 6'(COEF_LAST);
        end else if (width_64) begin
            last_bit = 6'd63;
        end else begin
            last_bit = 6'd7;
        end
    end

    assign field_end = ring_in_frame & (phase != DONE) & (bit_index == last_bit);
    assign header_end = field_end & (phase == HEADER);
    assign word_end = field_end & (phase == WORDS);

    // Frame position
    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= HEADER;
            bit_index <= 6'd0;
            target <= 4'd0;
            address <= 8'd0;
            remaining <= 8'd0;
        end else if (!ring_in_frame) begin
            phase <= HEADER;
            bit_index <= 6'd0;
        end else if (header_end) begin
            phase <= WORDS;
            bit_index <= 6'd0;
            target <= shifter_next[19:16];
            address <= shifter_next[15:8];
            remaining <= shifter_next[7:0];
        end else if (word_end) begin
            bit_index <= 6'd0;
            address <= address + 8'd1;
            remaining <= remaining - 8'd1;
            if (remaining == 8'd0) begin
                phase <= DONE;
            end
        end else if (phase != DONE) begin
            bit_index <= bit_index + 6'd1;
        end
    end

    // Bits enter at the top of the current field and shift down, so a field
    // ends right-aligned and the bits above it are left over from before.
    always_comb begin
        shifter_next = {ring_in_data, shifter[63:1]};
        if (width_coef) begin
            shifter_next[COEF_LAST] = ring_in_data;
        end
        if (width_24) begin
            shifter_next[23] = ring_in_data;
        end
        if (!width_coef && !width_24 && !width_64) begin
            shifter_next[7] = ring_in_data;
        end
    end

    always_ff @(posedge ring_clk) begin
        shifter <= shifter_next;
    end

    // Forwarding register, held low after a reset until the frame has been low
    assign hop_bit = ring_in_frame & (phase == HEADER) & (bit_index >= 6'd20) & (bit_index <= 6'd22);
    assign borrow_in = (bit_index == 6'd20) | borrow;

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_low <= 1'b0;
            borrow <= 1'b0;
            ring_out_data <= 1'b0;
            ring_out_frame <= 1'b0;
        end else begin
            seen_low <= seen_low | !ring_in_frame;
            if (hop_bit) begin
                borrow <= borrow_in & !ring_in_data;
            end
            ring_out_data <= seen_low & (ring_in_data ^ (hop_bit & borrow_in));
            ring_out_frame <= seen_low & ring_in_frame;
        end
    end

    // Receiver state, also cleared while the clk domain is in reset
    // core_rst_n is rst_n asserted asynchronously and released on ring_clk, so
    // it may only clear flops, as rst_n does.
    assign receiver_rst_n = rst_n & core_rst_n;

    always_ff @(posedge ring_clk or negedge receiver_rst_n) begin
        if (!receiver_rst_n) begin
            armed <= 1'b0;
            taken <= 1'b0;
        end else begin
            armed <= armed | !ring_in_frame;
            if (header_end) begin
                taken <= armed & ((shifter_next[22:20] == 3'd0) | shifter_next[23]);
            end
        end
    end

    // Handshake request and events
    // A reset clears request at once. free must not rise with it, or a word
    // ending at that edge could reload the held word while clk may still take
    // it, so request_last keeps free low until the next edge.
    assign free = !request & !request_last & !acknowledge;
    assign hand_over = word_end & taken & free;
    assign truncated = !ring_in_frame & armed
                     & (((phase == HEADER) & (bit_index != 6'd0)) | ((phase == WORDS) & taken));

    always_ff @(posedge ring_clk or negedge receiver_rst_n) begin
        if (!receiver_rst_n) begin
            request <= 1'b0;
            dropped_toggle <= 1'b0;
            truncated_toggle <= 1'b0;
        end else begin
            if (hand_over) begin
                request <= 1'b1;
            end else if (acknowledge) begin
                request <= 1'b0;
            end
            dropped_toggle <= dropped_toggle ^ (word_end & taken & !free);
            truncated_toggle <= truncated_toggle ^ truncated;
        end
    end

    always_ff @(posedge ring_clk) begin
        request_last <= request;
    end

    // Held word
    clock_gate u_held_gate (
        .clk         (ring_clk),
        .enable      (hand_over),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_target <= target;
        held_address <= address;
        held_data <= shifter_next;
    end

endmodule
