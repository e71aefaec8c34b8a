// Foyaite-DBE filter-bank radiometer back end of one receiver. The top holds
// the reset synchronizers, the ADC port registers and the sample stream, the
// seven memories and the units. The bank instances assume LANES = 4.
module dbe #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_rst_n,
    input  logic [7:0]  adc_data,
    input  logic        adc_valid,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,
    input  logic [35:0] ro_in_data,
    input  logic        ro_in_valid,
    input  logic        fp_in,
    output logic [35:0] ro_out_data,
    output logic        ro_out_valid,
    output logic        fp_out,
    input  logic        ring_in_clk,
    input  logic        ring_in_data,
    input  logic        ring_in_frame,
    output logic        ring_out_clk,
    output logic        ring_out_data,
    output logic        ring_out_frame
);

    // Resets
    logic                    rst_n_i;
    logic                    ring_rst_n_i;
    logic                    rst_n_ring;
    logic                    ring_rst_n_clk;

    // Sample stream
    logic [7:0]              adc_data_q;
    logic                    adc_valid_q;
    logic [7:0]              stream_data;
    logic                    stream_valid;
    logic                    stream_strobe;
    logic [3:0]              stream_tag;

    // Settings
    logic                    run_active;
    logic                    run_start;
    logic                    run_stop;
    logic [3:0][23:0]        nco_word;
    logic [3:0][4:0]         shift;
    logic [3:0][7:0]         decim_m1;
    logic [1:0]              position;
    logic                    open_buffer;
    logic [1:0][1:0]         buffer_view;
    logic [1:0]              buffer_running;
    logic                    calibrate_start;
    logic                    send_start;
    logic                    fp_now;
    logic                    fp_before;

    // Ring words
    logic                    word_valid;
    logic [3:0]              word_target;
    logic [7:0]              word_address;
    logic [63:0]             word_data;
    logic                    word_ack;
    logic                    word_busy;

    // Down-converters and delay lines
    logic [3:0]              ddc_valid;
    logic [3:0][15:0]        ddc_i;
    logic [3:0][15:0]        ddc_q;
    logic [LANES-1:0]        bank_write_enable;
    logic [LANES-1:0][7:0]   bank_write_address;
    logic [LANES-1:0][31:0]  bank_write_data;
    logic [LANES-1:0]        bank_read_enable;
    logic [LANES-1:0][7:0]   bank_read_address;
    logic [LANES-1:0][31:0]  bank_read_data;
    logic [3:0][7:0]         newest_index;
    logic [3:0]              newest_present;
    logic [3:0][3:0]         newest_tag;
    logic [3:0][5:0]         fill_count;

    // Lane array
    logic                    array_running;
    logic                    sched_wr;
    logic [5:0]              sched_addr;
    logic [5:0]              sched_data;
    logic                    coef_enable;
    logic                    coef_write;
    logic [7:0]              coef_address;
    logic [12*LANES-1:0]     coef_write_data;
    logic [12*LANES-1:0]     coef_read_data;
    logic                    coef_wr_req;
    logic [7:0]              coef_wr_addr;
    logic [12*LANES-1:0]     coef_wr_data;
    logic                    coef_wr_done;
    logic                    coef_wr_timeout;
    logic [3:0]              overrun_event;
    logic                    det_valid;
    logic [31:0]             det_power;
    logic [1:0]              det_channel;
    logic                    det_buffer;

    // Integration and calibration
    logic                    sum_request;
    logic                    sum_buffer;
    logic [1:0]              sum_view;
    logic [1:0]              sum_channel;
    logic                    sum_grant;
    logic [47:0]             sum_data;
    logic [7:0]              written;
    logic [7:0]              saturated;
    logic                    integ_enable;
    logic                    integ_write;
    logic [5:0]              integ_address;
    logic [63:0]             integ_write_data;
    logic [63:0]             integ_read_data;
    logic                    calib_enable;
    logic                    calib_write;
    logic [5:0]              calib_address;
    logic [63:0]             calib_write_data;
    logic [63:0]             calib_read_data;
    logic                    term_request;
    logic [3:0]              term_address;
    logic [63:0]             term_data;
    logic                    term_done;
    logic                    report;
    logic [1:0]              kind;
    logic [3:0][29:0]        value;
    logic [3:0]              empty;
    logic [3:0]              sum_saturated;
    logic [3:0]              value_saturated;

    // Events
    logic                    strobe_ignored;
    logic                    write_refused;
    logic                    coef_refused;
    logic                    ring_dropped;
    logic                    frame_truncated;

    // Test and forwarded clock
    assign scan_out = 16'd0;
    assign ring_out_clk = ring_in_clk;

    // Reset synchronizers, one per reset and clock
    reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (rst_n_i)
    );

    reset_sync u_ring_reset_sync (
        .clk        (ring_in_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (ring_rst_n_i)
    );

    reset_sync u_reset_ring_sync (
        .clk        (ring_in_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (rst_n_ring)
    );

    // The clk side uses the ring reset only in synchronous logic, so it takes the
    // port through a plain two-flop synchronizer that the ring reset never clears.
    synchronizer #(
        .WIDTH (1)
    ) u_ring_reset_clk_sync (
        .clk   (clk),
        .rst_n (rst_n_i),
        .d     (ring_rst_n),
        .q     (ring_rst_n_clk)
    );

    // ADC port registers and sample stream
    always_ff @(posedge clk or negedge rst_n_i) begin
        if (!rst_n_i) begin
            adc_valid_q <= 1'b0;
            stream_valid <= 1'b0;
        end else begin
            adc_valid_q <= adc_valid;
            stream_valid <= adc_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        adc_data_q <= adc_data;
        stream_data <= adc_data_q;
    end

    // Readout chain
    readout u_readout (
        .clk             (clk),
        .rst_n           (rst_n_i),
        .ro_in_data      (ro_in_data),
        .ro_in_valid     (ro_in_valid),
        .fp_in           (fp_in),
        .ro_out_data     (ro_out_data),
        .ro_out_valid    (ro_out_valid),
        .fp_out          (fp_out),
        .fp_now          (fp_now),
        .fp_before       (fp_before),
        .scan_en         (scan_en),
        .send_start      (send_start),
        .report          (report),
        .position        (position),
        .kind            (kind),
        .value           (value),
        .empty           (empty),
        .sum_saturated   (sum_saturated),
        .value_saturated (value_saturated),
        .overrun_event   (overrun_event),
        .strobe_ignored  (strobe_ignored),
        .write_refused   (write_refused),
        .coef_refused    (coef_refused),
        .ring_dropped    (ring_dropped),
        .frame_truncated (frame_truncated)
    );

    // Control ring
    ring_if #(
        .LANES (LANES)
    ) u_ring_if (
        .clk             (clk),
        .rst_n           (rst_n_i),
        .ring_rst_n_clk  (ring_rst_n_clk),
        .ring_clk        (ring_in_clk),
        .ring_rst_n      (ring_rst_n_i),
        .rst_n_ring      (rst_n_ring),
        .scan_en         (scan_en),
        .ring_in_data    (ring_in_data),
        .ring_in_frame   (ring_in_frame),
        .ring_out_data   (ring_out_data),
        .ring_out_frame  (ring_out_frame),
        .word_valid      (word_valid),
        .word_target     (word_target),
        .word_address    (word_address),
        .word_data       (word_data),
        .word_ack        (word_ack),
        .word_busy       (word_busy),
        .ring_dropped    (ring_dropped),
        .frame_truncated (frame_truncated)
    );

    // Settings and footprints
    configuration #(
        .LANES (LANES)
    ) u_config (
        .clk             (clk),
        .rst_n           (rst_n_i),
        .scan_en         (scan_en),
        .fp_now          (fp_now),
        .fp_before       (fp_before),
        .word_valid      (word_valid),
        .word_target     (word_target),
        .word_address    (word_address),
        .word_data       (word_data),
        .word_ack        (word_ack),
        .word_busy       (word_busy),
        .stream_strobe   (stream_strobe),
        .stream_tag      (stream_tag),
        .run_active      (run_active),
        .run_start       (run_start),
        .run_stop        (run_stop),
        .nco_word        (nco_word),
        .shift           (shift),
        .decim_m1        (decim_m1),
        .position        (position),
        .open_buffer     (open_buffer),
        .buffer_view     (buffer_view),
        .buffer_running  (buffer_running),
        .calibrate_start (calibrate_start),
        .send_start      (send_start),
        .array_running   (array_running),
        .sched_wr        (sched_wr),
        .sched_addr      (sched_addr),
        .sched_data      (sched_data),
        .coef_wr_req     (coef_wr_req),
        .coef_wr_addr    (coef_wr_addr),
        .coef_wr_data    (coef_wr_data),
        .coef_wr_done    (coef_wr_done),
        .coef_wr_timeout (coef_wr_timeout),
        .term_request    (term_request),
        .term_address    (term_address),
        .term_data       (term_data),
        .term_done       (term_done),
        .strobe_ignored  (strobe_ignored),
        .write_refused   (write_refused),
        .coef_refused    (coef_refused)
    );

    // Down-converters
    ddc u_ddc0 (
        .clk           (clk),
        .rst_n         (rst_n_i),
        .scan_en       (scan_en),
        .stream_valid  (stream_valid),
        .stream_data   (stream_data),
        .stream_strobe (stream_strobe),
        .run_active    (run_active),
        .run_start     (run_start),
        .nco_word      (nco_word[0]),
        .shift         (shift[0]),
        .decim_m1      (decim_m1[0]),
        .out_valid     (ddc_valid[0]),
        .out_i         (ddc_i[0]),
        .out_q         (ddc_q[0])
    );

    ddc u_ddc1 (
        .clk           (clk),
        .rst_n         (rst_n_i),
        .scan_en       (scan_en),
        .stream_valid  (stream_valid),
        .stream_data   (stream_data),
        .stream_strobe (stream_strobe),
        .run_active    (run_active),
        .run_start     (run_start),
        .nco_word      (nco_word[1]),
        .shift         (shift[1]),
        .decim_m1      (decim_m1[1]),
        .out_valid     (ddc_valid[1]),
        .out_i         (ddc_i[1]),
        .out_q         (ddc_q[1])
    );

    ddc u_ddc2 (
        .clk           (clk),
        .rst_n         (rst_n_i),
        .scan_en       (scan_en),
        .stream_valid  (stream_valid),
        .stream_data   (stream_data),
        .stream_strobe (stream_strobe),
        .run_active    (run_active),
        .run_start     (run_start),
        .nco_word      (nco_word[2]),
        .shift         (shift[2]),
        .decim_m1      (decim_m1[2]),
        .out_valid     (ddc_valid[2]),
        .out_i         (ddc_i[2]),
        .out_q         (ddc_q[2])
    );

    ddc u_ddc3 (
        .clk           (clk),
        .rst_n         (rst_n_i),
        .scan_en       (scan_en),
        .stream_valid  (stream_valid),
        .stream_data   (stream_data),
        .stream_strobe (stream_strobe),
        .run_active    (run_active),
        .run_start     (run_start),
        .nco_word      (nco_word[3]),
        .shift         (shift[3]),
        .decim_m1      (decim_m1[3]),
        .out_valid     (ddc_valid[3]),
        .out_i         (ddc_i[3]),
        .out_q         (ddc_q[3])
    );

    // Delay lines
    delay_line #(
        .LANES (LANES)
    ) u_delay_line (
        .clk                (clk),
        .rst_n              (rst_n_i),
        .scan_en            (scan_en),
        .run_start          (run_start),
        .ddc_valid          (ddc_valid),
        .ddc_i              (ddc_i),
        .ddc_q              (ddc_q),
        .stream_tag         (stream_tag),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .bank_write_data    (bank_write_data),
        .newest_index       (newest_index),
        .newest_present     (newest_present),
        .newest_tag         (newest_tag),
        .fill_count         (fill_count)
    );

    sram_2p_256x32 u_bank0 (
        .clk           (clk),
        .write_enable  (bank_write_enable[0]),
        .write_address (bank_write_address[0]),
        .write_data    (bank_write_data[0]),
        .read_enable   (bank_read_enable[0]),
        .read_address  (bank_read_address[0]),
        .read_data     (bank_read_data[0])
    );

    sram_2p_256x32 u_bank1 (
        .clk           (clk),
        .write_enable  (bank_write_enable[1]),
        .write_address (bank_write_address[1]),
        .write_data    (bank_write_data[1]),
        .read_enable   (bank_read_enable[1]),
        .read_address  (bank_read_address[1]),
        .read_data     (bank_read_data[1])
    );

    sram_2p_256x32 u_bank2 (
        .clk           (clk),
        .write_enable  (bank_write_enable[2]),
        .write_address (bank_write_address[2]),
        .write_data    (bank_write_data[2]),
        .read_enable   (bank_read_enable[2]),
        .read_address  (bank_read_address[2]),
        .read_data     (bank_read_data[2])
    );

    sram_2p_256x32 u_bank3 (
        .clk           (clk),
        .write_enable  (bank_write_enable[3]),
        .write_address (bank_write_address[3]),
        .write_data    (bank_write_data[3]),
        .read_enable   (bank_read_enable[3]),
        .read_address  (bank_read_address[3]),
        .read_data     (bank_read_data[3])
    );

    // Lane array and coefficients
    lane_array #(
        .LANES (LANES)
    ) u_lane_array (
        .clk               (clk),
        .rst_n             (rst_n_i),
        .scan_en           (scan_en),
        .run_start         (run_start),
        .run_stop          (run_stop),
        .array_running     (array_running),
        .sched_wr          (sched_wr),
        .sched_addr        (sched_addr),
        .sched_data        (sched_data),
        .newest_index      (newest_index),
        .newest_present    (newest_present),
        .newest_tag        (newest_tag),
        .fill_count        (fill_count),
        .bank_read_enable  (bank_read_enable),
        .bank_read_address (bank_read_address),
        .bank_read_data    (bank_read_data),
        .coef_enable       (coef_enable),
        .coef_write        (coef_write),
        .coef_address      (coef_address),
        .coef_write_data   (coef_write_data),
        .coef_read_data    (coef_read_data),
        .coef_wr_req       (coef_wr_req),
        .coef_wr_addr      (coef_wr_addr),
        .coef_wr_data      (coef_wr_data),
        .coef_wr_done      (coef_wr_done),
        .coef_wr_timeout   (coef_wr_timeout),
        .overrun_event     (overrun_event),
        .det_valid         (det_valid),
        .det_power         (det_power),
        .det_channel       (det_channel),
        .det_buffer        (det_buffer)
    );

    sram_1p_256x48 u_coef (
        .clk        (clk),
        .enable     (coef_enable),
        .write      (coef_write),
        .address    (coef_address),
        .write_data (coef_write_data),
        .read_data  (coef_read_data)
    );

    // Integrator
    integrator u_integrator (
        .clk              (clk),
        .rst_n            (rst_n_i),
        .scan_en          (scan_en),
        .det_valid        (det_valid),
        .det_power        (det_power),
        .det_channel      (det_channel),
        .det_buffer       (det_buffer),
        .stream_strobe    (stream_strobe),
        .open_buffer      (open_buffer),
        .buffer_view      (buffer_view),
        .sum_request      (sum_request),
        .sum_buffer       (sum_buffer),
        .sum_view         (sum_view),
        .sum_channel      (sum_channel),
        .sum_grant        (sum_grant),
        .sum_data         (sum_data),
        .written          (written),
        .saturated        (saturated),
        .integ_enable     (integ_enable),
        .integ_write      (integ_write),
        .integ_address    (integ_address),
        .integ_write_data (integ_write_data),
        .integ_read_data  (integ_read_data)
    );

    sram_1p_64x64 u_integ (
        .clk        (clk),
        .enable     (integ_enable),
        .write      (integ_write),
        .address    (integ_address),
        .write_data (integ_write_data),
        .read_data  (integ_read_data)
    );

    // Calibrator
    calibrator u_calibrator (
        .clk              (clk),
        .rst_n            (rst_n_i),
        .scan_en          (scan_en),
        .calibrate_start  (calibrate_start),
        .open_buffer      (open_buffer),
        .buffer_view      (buffer_view),
        .buffer_running   (buffer_running),
        .sum_request      (sum_request),
        .sum_buffer       (sum_buffer),
        .sum_view         (sum_view),
        .sum_channel      (sum_channel),
        .sum_grant        (sum_grant),
        .sum_data         (sum_data),
        .written          (written),
        .saturated        (saturated),
        .calib_enable     (calib_enable),
        .calib_write      (calib_write),
        .calib_address    (calib_address),
        .calib_write_data (calib_write_data),
        .calib_read_data  (calib_read_data),
        .term_request     (term_request),
        .term_address     (term_address),
        .term_data        (term_data),
        .term_done        (term_done),
        .report           (report),
        .kind             (kind),
        .value            (value),
        .empty            (empty),
        .sum_saturated    (sum_saturated),
        .value_saturated  (value_saturated)
    );

    sram_1p_64x64 u_calib (
        .clk        (clk),
        .enable     (calib_enable),
        .write      (calib_write),
        .address    (calib_address),
        .write_data (calib_write_data),
        .read_data  (calib_read_data)
    );

endmodule
