// Shared FIR lanes and detection
//
// The sequencer runs the schedule table and reads, for each FIR group, one
// sample per lane from the banks and one coefficient word. Every lane
// multiplies its complex sample by its tap and accumulates the pass, and the
// detector sums the lanes, rounds to 16 bits and forms I^2 + Q^2. A group
// evaluated in cycle p reads the coefficient at p + 1 and the banks at p + 2,
// multiplies at p + 4 and p + 5 and accumulates at p + 6, and a pass whose last
// group is at p leaves as a detection in cycle p + 12.
module lane_array #(
    parameter int LANES = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    run_start,
    input  logic                    run_stop,
    output logic                    array_running,

    input  logic                    sched_wr,
    input  logic [5:0]              sched_addr,
    input  logic [5:0]              sched_data,

    input  logic [3:0][7:0]         newest_index,
    input  logic [3:0]              newest_present,
    input  logic [3:0][3:0]         newest_tag,
    input  logic [3:0][5:0]         fill_count,

    output logic [LANES-1:0]        bank_read_enable,
    output logic [LANES-1:0][7:0]   bank_read_address,
    input  logic [LANES-1:0][31:0]  bank_read_data,

    output logic                    coef_enable,
    output logic                    coef_write,
    output logic [7:0]              coef_address,
    output logic [12*LANES-1:0]     coef_write_data,
    input  logic [12*LANES-1:0]     coef_read_data,

    input  logic                    coef_wr_req,
    input  logic [7:0]              coef_wr_addr,
    input  logic [12*LANES-1:0]     coef_wr_data,
    output logic                    coef_wr_done,
    output logic                    coef_wr_timeout,

    output logic [3:0]              overrun_event,

    output logic                    det_valid,
    output logic [31:0]             det_power,
    output logic [1:0]              det_channel,
    output logic                    det_buffer
);

    // Schedule table
    logic [5:0] table_address;
    logic [5:0] table_entry;

    schedule_table u_table (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .write_enable  (sched_wr),
        .write_address (sched_addr),
        .write_data    (sched_data),
        .read_address  (table_address),
        .read_data     (table_entry)
    );

    // Sequencer
    logic [1:0]       tap_select;
    logic [LANES-1:0] lane_zero;
    logic             accumulate_first;
    logic             reduce_load;

    sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .run_start         (run_start),
        .run_stop          (run_stop),
        .array_running     (array_running),
        .table_address     (table_address),
        .table_entry       (table_entry),
        .newest_index      (newest_index),
        .newest_present    (newest_present),
        .newest_tag        (newest_tag),
        .fill_count        (fill_count),
        .bank_read_enable  (bank_read_enable),
        .bank_read_address (bank_read_address),
        .coef_enable       (coef_enable),
        .coef_write        (coef_write),
        .coef_address      (coef_address),
        .coef_write_data   (coef_write_data),
        .coef_wr_req       (coef_wr_req),
        .coef_wr_addr      (coef_wr_addr),
        .coef_wr_data      (coef_wr_data),
        .coef_wr_done      (coef_wr_done),
        .coef_wr_timeout   (coef_wr_timeout),
        .overrun_event     (overrun_event),
        .tap_select        (tap_select),
        .lane_zero         (lane_zero),
        .accumulate_first  (accumulate_first),
        .reduce_load       (reduce_load),
        .result_channel    (det_channel),
        .result_buffer     (det_buffer)
    );

    // Coefficient capture at the macro pins, p + 2 to p + 3
    logic [12*LANES-1:0] coef_capture;

    always_ff @(posedge clk) begin
        coef_capture <= coef_read_data;
    end

    // Lanes
    // Lane j wants tap (n - j) mod LANES of the word. Its taps are wired in
    // rotated order, so that every lane selects with n mod LANES.
    logic [LANES-1:0][39:0] accumulator_i;
    logic [LANES-1:0][39:0] accumulator_q;

    genvar j;
    genvar i;
    generate
        for (j = 0; j < LANES; j++) begin : g_lane
            logic [LANES-1:0][11:0] lane_taps;

            for (i = 0; i < LANES; i++) begin : g_tap
                assign lane_taps[i] = coef_capture[12*((i - j + LANES) % LANES) +: 12];
            end

            mac_lane #(
                .LANES (LANES)
            ) u_lane (
                .clk           (clk),
                .read_data     (bank_read_data[j]),
                .taps          (lane_taps),
                .tap_select    (tap_select),
                .zero          (lane_zero[j]),
                .first         (accumulate_first),
                .accumulator_i (accumulator_i[j]),
                .accumulator_q (accumulator_q[j])
            );
        end
    endgenerate

    // Reduction, rounding and detection
    detector #(
        .LANES (LANES)
    ) u_detector (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .accumulator_i (accumulator_i),
        .accumulator_q (accumulator_q),
        .reduce_load   (reduce_load),
        .det_valid     (det_valid),
        .det_power     (det_power)
    );

endmodule
