// Reset synchronizer: asserts at once, releases after two rising edges
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_sync
);

    logic released;

    synchronizer #(
        .WIDTH (1)
    ) u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (released)
    );

    // Test mode hands the port reset straight to the flops
    assign rst_n_sync = test_mode ? rst_n : released;

endmodule
