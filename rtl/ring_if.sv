// Control ring interface: the ring-domain receiver and the crossing of its
// words into clk. A word crosses in a four-phase handshake: the request is
// synchronized into clk, where the held word is copied into the word register,
// and the acknowledge goes back once the configuration has written or refused
// it. Dropped and truncated events cross as toggles.
module ring_if #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_rst_n_clk,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        rst_n_ring,
    input  logic        scan_en,

    input  logic        ring_in_data,
    input  logic        ring_in_frame,
    output logic        ring_out_data,
    output logic        ring_out_frame,

    output logic        word_valid,
    output logic [3:0]  word_target,
    output logic [7:0]  word_address,
    output logic [63:0] word_data,
    input  logic        word_ack,
    input  logic        word_busy,

    output logic        ring_dropped,
    output logic        frame_truncated
);

    logic        request;
    logic        request_seen;
    logic        acknowledge;
    logic        acknowledge_seen;
    logic [3:0]  held_target;
    logic [7:0]  held_address;
    logic [63:0] held_data;
    logic        dropped_toggle;
    logic        truncated_toggle;
    logic [1:0]  event_level;
    logic [1:0]  event_delayed;
    logic [1:0]  event_last;
    logic        waiting;
    logic        capture;
    logic        word_clk;

    ring_receiver #(
        .LANES (LANES)
    ) u_receiver (
        .ring_clk         (ring_clk),
        .rst_n            (ring_rst_n),
        .core_rst_n       (rst_n_ring),
        .scan_en          (scan_en),
        .ring_in_data     (ring_in_data),
        .ring_in_frame    (ring_in_frame),
        .ring_out_data    (ring_out_data),
        .ring_out_frame   (ring_out_frame),
        .request          (request),
        .acknowledge      (acknowledge_seen),
        .held_target      (held_target),
        .held_address     (held_address),
        .held_data        (held_data),
        .dropped_toggle   (dropped_toggle),
        .truncated_toggle (truncated_toggle)
    );

    // Synchronizers
    synchronizer #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    synchronizer #(
        .WIDTH (2)
    ) u_event_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({truncated_toggle, dropped_toggle}),
        .q     (event_level)
    );

    synchronizer #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // Handshake in clk
    // ring_rst_n_clk is the ring reset through a two-flop synchronizer. It returns
    // the handshake to idle, while a word already copied is still written and
    // word_busy holds off the next copy until then.
    assign capture = request_seen & !waiting & !acknowledge & !word_busy & ring_rst_n_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            acknowledge <= 1'b0;
            word_valid <= 1'b0;
        end else if (!ring_rst_n_clk) begin
            waiting <= 1'b0;
            acknowledge <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            word_valid <= capture;
            if (capture) begin
                waiting <= 1'b1;
            end else if (word_ack) begin
                waiting <= 1'b0;
            end
            if (waiting & word_ack) begin
                acknowledge <= 1'b1;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Word register, loaded from the held word once its request is seen
    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_target <= held_target;
        word_address <= held_address;
        word_data <= held_data;
    end

    // Events
    // A ring reset clears the toggles, which must not count as events. The
    // toggles take one stage more than the reset's synchronizer, so the mask is
    // in place before a cleared toggle gets through, even with one stage of
    // each resolving a cycle late.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_delayed <= 2'b00;
            event_last <= 2'b00;
        end else begin
            event_delayed <= event_level;
            event_last <= event_delayed;
        end
    end

    assign ring_dropped = (event_delayed[0] ^ event_last[0]) & ring_rst_n_clk;
    assign frame_truncated = (event_delayed[1] ^ event_last[1]) & ring_rst_n_clk;

endmodule
