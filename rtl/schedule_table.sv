// Schedule table, 64 entries of {used, channel, group}, one clock gate per entry
module schedule_table (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic       write_enable,
    input  logic [5:0] write_address,
    input  logic [5:0] write_data,

    input  logic [5:0] read_address,
    output logic [5:0] read_data
);

    logic [5:0] entry [64];

    genvar e;
    generate
        for (e = 0; e < 64; e++) begin : g_entry
            logic       load;
            logic       entry_clk;
            logic       used;
            logic [4:0] field;

            assign load = write_enable && write_address == e;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            // Only the used bit is reset, an idle entry ignores the rest
            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    used <= 1'b0;
                end else begin
                    used <= write_data[5];
                end
            end

            always_ff @(posedge entry_clk) begin
                field <= write_data[4:0];
            end

            assign entry[e] = {used, field};
        end
    endgenerate

    assign read_data = entry[read_address];

endmodule
