// Readout chain of one instance: the south port registers, the merge register
// and the north port registers. The five own words enter the merge register one
// per cycle from two cycles after send_start, and a word from below always keeps
// its slot. The sticky flags collect events until a status word that carries
// them is merged.
module readout (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [35:0]      ro_in_data,
    input  logic             ro_in_valid,
    input  logic             fp_in,
    output logic [35:0]      ro_out_data,
    output logic             ro_out_valid,
    output logic             fp_out,

    output logic             fp_now,
    output logic             fp_before,

    input  logic             scan_en,
    input  logic             send_start,
    input  logic             report,
    input  logic [1:0]       position,
    input  logic [1:0]       kind,
    input  logic [3:0][29:0] value,
    input  logic [3:0]       empty,
    input  logic [3:0]       sum_saturated,
    input  logic [3:0]       value_saturated,

    input  logic [3:0]       overrun_event,
    input  logic             strobe_ignored,
    input  logic             write_refused,
    input  logic             coef_refused,
    input  logic             ring_dropped,
    input  logic             frame_truncated
);

    logic [35:0] south_data;
    logic        south_valid;
    logic        south_fp;
    logic [35:0] merge_data;
    logic        merge_valid;
    logic        merge_fp;

    logic        own_send;
    logic [2:0]  own_slot;
    logic [35:0] own_word;
    logic        next_send;
    logic [2:0]  next_slot;
    logic [35:0] next_word;
    logic        own_clk;

    logic        collision;
    logic        status_merged;
    logic [9:0]  events;
    logic [9:0]  carried;
    logic [9:0]  sticky;
    logic [9:0]  sticky_next;

    // Chain registers
    // The south-to-merge stage crosses the macro's height, so only the merge mux
    // may sit on these paths.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            south_data <= '0;
            south_valid <= 1'b0;
            south_fp <= 1'b0;
            merge_data <= '0;
            merge_valid <= 1'b0;
            merge_fp <= 1'b0;
            ro_out_data <= '0;
            ro_out_valid <= 1'b0;
            fp_out <= 1'b0;
        end else begin
            south_data <= ro_in_data;
            south_valid <= ro_in_valid;
            south_fp <= fp_in;
            merge_data <= (own_send && !south_valid) ? own_word : south_data;
            merge_valid <= south_valid | own_send;
            merge_fp <= south_fp;
            ro_out_data <= merge_data;
            ro_out_valid <= merge_valid;
            fp_out <= merge_fp;
        end
    end

    assign fp_now = south_fp;
    assign fp_before = merge_fp;

    // Own word sequence, channels 0 to 3 then status
    assign next_send = (send_start & report) | (own_send & (own_slot != 3'd4));
    assign next_slot = send_start ? 3'd0 : own_slot + 3'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_send <= 1'b0;
            own_slot <= 3'd0;
        end else begin
            own_send <= next_send;
            if (next_send) begin
                own_slot <= next_slot;
            end
        end
    end

    // The position is taken once, because a strobe can change it before slot b + 4
    always_comb begin
        next_word[35:34] = send_start ? position : own_word[35:34];
        if (next_slot == 3'd4) begin
            next_word[33:32] = 2'd0;
            next_word[31:30] = 2'd3;
            next_word[29:22] = 8'd0;
            next_word[21:12] = sticky_next;
            next_word[11:8] = value_saturated;
            next_word[7:4] = sum_saturated;
            next_word[3:0] = empty;
        end else begin
            next_word[33:32] = next_slot[1:0];
            next_word[31:30] = kind;
            next_word[29:0] = value[next_slot[1:0]];
        end
    end

    clock_gate u_own_gate (
        .clk         (clk),
        .enable      (next_send),
        .test_enable (scan_en),
        .gated_clk   (own_clk)
    );

    always_ff @(posedge own_clk) begin
        own_word <= next_word;
    end

    // Sticky flags
    assign collision = own_send & south_valid;
    assign status_merged = own_send & !south_valid & (own_slot == 3'd4);
    assign events = {collision, frame_truncated, ring_dropped, coef_refused, write_refused, strobe_ignored,
                     overrun_event};
    assign carried = status_merged ? own_word[21:12] : 10'd0;
    assign sticky_next = (sticky & ~carried) | events;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= '0;
        end else begin
            sticky <= sticky_next;
        end
    end

endmodule
