// Delay-line write side: queue, bank port A, output numbering
//
// Each channel's CIC output waits in its own holding register until the
// channel's slot of the four-cycle write rotation, then goes to bank n mod 4
// at address {channel, n / 4}. The newest output number, its tag and the fill
// count of a channel change at the edge that ends its write cycle, which is
// what the sequencer compares against. Bank and address arithmetic assume
// LANES = 4.
module delay_line #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   run_start,

    input  logic [3:0]             ddc_valid,
    input  logic [3:0][15:0]       ddc_i,
    input  logic [3:0][15:0]       ddc_q,
    input  logic [3:0]             stream_tag,

    output logic [LANES-1:0]       bank_write_enable,
    output logic [LANES-1:0][7:0]  bank_write_address,
    output logic [LANES-1:0][31:0] bank_write_data,

    output logic [3:0][7:0]        newest_index,
    output logic [3:0]             newest_present,
    output logic [3:0][3:0]        newest_tag,
    output logic [3:0][5:0]        fill_count
);

    localparam logic [3:0] TAG_DELAY = 4'd10;
    localparam logic [5:0] FILL_FULL = 6'd32;

    // Output tag alignment
    // A CIC output appears ten cycles after the stream tag of its last sample.
    // The tag changes only at accepted strobes, hundreds of cycles apart, so we
    // keep the value before the last change and the age of that change instead
    // of a ten-stage delay line.
    logic [3:0] tag_recent;
    logic [3:0] tag_before;
    logic [3:0] tag_age;
    logic [3:0] output_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_recent <= '0;
            tag_before <= '0;
            tag_age    <= TAG_DELAY;
        end else begin
            tag_recent <= stream_tag;
            if (stream_tag != tag_recent) begin
                tag_before <= tag_recent;
                tag_age    <= 4'd1;
            end else if (tag_age != TAG_DELAY) begin
                tag_age <= tag_age + 4'd1;
            end
        end
    end

    assign output_tag = (tag_age == TAG_DELAY) ? tag_recent : tag_before;

    // Write rotation
    // In cycle w the channel (w - s0) mod 4 owns the write port.
    logic [1:0] slot;
    logic       write_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 2'd0;
        end else if (run_start) begin
            slot <= 2'd2;
        end else begin
            slot <= slot + 2'd1;
        end
    end

    // Holding registers
    logic [3:0]       held_valid;
    logic [3:0][31:0] held_data;
    logic [3:0][3:0]  held_tag;

    genvar c;
    generate
        for (c = 0; c < 4; c++) begin : g_hold
            logic        held_clk;
            logic [31:0] data;
            logic [3:0]  tag;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (ddc_valid[c]),
                .test_enable (scan_en),
                .gated_clk   (held_clk)
            );

            always_ff @(posedge held_clk) begin
                data <= {ddc_q[c], ddc_i[c]};
                tag  <= output_tag;
            end

            assign held_data[c] = data;
            assign held_tag[c]  = tag;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    held_valid[c] <= 1'b0;
                end else if (run_start) begin
                    held_valid[c] <= 1'b0;
                end else if (ddc_valid[c]) begin
                    held_valid[c] <= 1'b1;
                end else if (write_now && slot == c) begin
                    held_valid[c] <= 1'b0;
                end
            end
        end
    endgenerate

    assign write_now = held_valid[slot];

    // Output numbering
    logic [7:0] write_index;

    assign write_index = newest_index[slot] + 8'd1;

    generate
        for (c = 0; c < 4; c++) begin : g_count
            always_ff @(posedge clk) begin
                if (run_start) begin
                    newest_index[c] <= 8'hff;
                end else if (write_now && slot == c) begin
                    newest_index[c] <= write_index;
                    newest_tag[c]   <= held_tag[c];
                end
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fill_count[c] <= '0;
                end else if (run_start) begin
                    fill_count[c] <= '0;
                end else if (write_now && slot == c && fill_count[c] != FILL_FULL) begin
                    fill_count[c] <= fill_count[c] + 6'd1;
                end
            end

            assign newest_present[c] = fill_count[c] != '0;
        end
    endgenerate

    // Bank port A
    // The word is presented to the bank one cycle after its write cycle w,
    // together with the newest-index update. A pass that sees it reads the bank
    // three edges later at the earliest, so the macro always holds it by then.
    // One address and data register feeds every bank, since only one bank
    // writes in a cycle.
    logic        port_clk;
    logic [7:0]  port_address;
    logic [31:0] port_data;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (write_now),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        port_address <= {slot, write_index[7:2]};
        port_data    <= held_data[slot];
    end

    genvar b;
    generate
        for (b = 0; b < LANES; b++) begin : g_bank
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_write_enable[b] <= 1'b0;
                end else begin
                    bank_write_enable[b] <= write_now && write_index[1:0] == b;
                end
            end

            assign bank_write_address[b] = port_address;
            assign bank_write_data[b]    = port_data;
        end
    endgenerate

endmodule
