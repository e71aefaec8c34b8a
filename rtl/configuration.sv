// Settings, footprint control and ring word handling in the clk domain. Ring
// words write shadow registers, direct registers or the memories, and each is
// acknowledged once its write is done or refused. The shadows take effect one
// cycle after an accepted strobe, next to the stream sample of the strobe
// cycle. The age of the open footprint times the calibrator and the readout.
module configuration #(
    parameter int LANES = 4
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    input  logic                fp_now,
    input  logic                fp_before,

    input  logic                word_valid,
    input  logic [3:0]          word_target,
    input  logic [7:0]          word_address,
    input  logic [63:0]         word_data,
    output logic                word_ack,
    output logic                word_busy,

    output logic                stream_strobe,
    output logic [3:0]          stream_tag,
    output logic                run_active,
    output logic                run_start,
    output logic                run_stop,
    output logic [3:0][23:0]    nco_word,
    output logic [3:0][4:0]     shift,
    output logic [3:0][7:0]     decim_m1,
    output logic [1:0]          position,

    output logic                open_buffer,
    output logic [1:0][1:0]     buffer_view,
    output logic [1:0]          buffer_running,
    output logic                calibrate_start,
    output logic                send_start,

    input  logic                array_running,
    output logic                sched_wr,
    output logic [5:0]          sched_addr,
    output logic [5:0]          sched_data,
    output logic                coef_wr_req,
    output logic [7:0]          coef_wr_addr,
    output logic [12*LANES-1:0] coef_wr_data,
    input  logic                coef_wr_done,
    input  logic                coef_wr_timeout,

    output logic                term_request,
    output logic [3:0]          term_address,
    output logic [63:0]         term_data,
    input  logic                term_done,

    output logic                strobe_ignored,
    output logic                write_refused,
    output logic                coef_refused
);

    localparam logic [9:0] AGE_LIMIT = 10'd1023;
    localparam logic [9:0] STROBE_SPACING = 10'd640;
    localparam logic [9:0] CALIBRATION_AGE = 10'd319;
    localparam logic [9:0] SEND_AGE = 10'd574;

    logic            strobe;
    logic            mature;
    logic            accept;
    logic [9:0]      age;

    logic            run_shadow;
    logic [2:0]      set_shadow;
    logic [1:0]      view_shadow;
    logic [5:0]      slot_shadow;
    logic [1:0]      position_shadow;
    logic [3:0][23:0] nco_shadow;
    logic [3:0][4:0] shift_shadow;

    logic [2:0]      set_active;
    logic [2:0]      set_before;
    logic [5:0]      slot_base;
    logic            next_buffer;
    logic            running;

    logic            control_word;
    logic            channel_address;
    logic            write_run;
    logic            write_set;
    logic            view_word;
    logic            view_legal;
    logic            write_view;
    logic            write_slot;
    logic            write_position;
    logic [3:0]      write_nco;
    logic [3:0]      write_shift;
    logic            shadow_write;
    logic            decim_word;
    logic            decim_legal;
    logic [3:0]      write_decim;
    logic            sched_word;
    logic            coef_word;
    logic            coef_protected;
    logic            coef_accepted;
    logic            term_word;
    logic            coef_pending;
    logic            term_pending;

    logic            active_clk;
    logic            shadow_clk;
    logic            decim_clk;

    // Strobe acceptance
    assign strobe = fp_now & !fp_before;
    assign mature = age >= STROBE_SPACING;
    assign accept = strobe & mature;
    assign strobe_ignored = strobe & !mature;

    // Cycles since the last accepted strobe, saturating, so the first strobe is accepted
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age <= AGE_LIMIT;
        end else if (accept) begin
            age <= 10'd1;
        end else if (age != AGE_LIMIT) begin
            age <= age + 10'd1;
        end
    end

    // Strobe pulses and readout timing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_strobe <= 1'b0;
            run_start <= 1'b0;
            run_stop <= 1'b0;
            calibrate_start <= 1'b0;
            send_start <= 1'b0;
        end else begin
            stream_strobe <= accept;
            run_start <= accept & run_shadow & !run_active;
            run_stop <= accept & !run_shadow & run_active;
            calibrate_start <= age == CALIBRATION_AGE;
            send_start <= age == SEND_AGE + {4'd0, slot_base};
        end
    end

    // Settings in effect, loaded at accepted strobes
    assign next_buffer = !open_buffer;

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_active <= 1'b0;
            nco_word <= '0;
            shift <= '0;
            set_active <= 3'd0;
            set_before <= 3'd0;
            slot_base <= 6'd0;
            position <= 2'd0;
            open_buffer <= 1'b0;
            buffer_view <= '0;
            buffer_running <= 2'b00;
        end else begin
            run_active <= run_shadow;
            nco_word <= nco_shadow;
            shift <= shift_shadow;
            set_active <= set_shadow;
            if (set_shadow != set_active) begin
                set_before <= set_active;
            end
            slot_base <= slot_shadow;
            position <= position_shadow;
            open_buffer <= next_buffer;
            buffer_view[next_buffer] <= view_shadow;
            buffer_running[next_buffer] <= run_shadow;
        end
    end

    assign stream_tag = {open_buffer, set_active};

    // Word decode
    assign control_word = word_valid & (word_target == 4'd0);
    assign channel_address = word_address[7:2] == 6'd0;
    assign write_run = control_word & (word_address == 8'd0);
    assign write_set = control_word & (word_address == 8'd1);
    assign view_word = control_word & (word_address == 8'd2);
    assign view_legal = word_data[1:0] != 2'd3;
    assign write_view = view_word & view_legal;
    assign write_slot = control_word & (word_address == 8'd3);
    assign write_position = control_word & (word_address == 8'd4);

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            write_nco[c] = word_valid & (word_target == 4'd1) & channel_address & (word_address[1:0] == 2'(c));
            write_shift[c] = word_valid & (word_target == 4'd3) & channel_address & (word_address[1:0] == 2'(c));
        end
    end

    // Shadow registers
    assign shadow_write = write_run | write_set | write_view | write_slot | write_position | (|write_nco)
                        | (|write_shift);

    clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (shadow_write),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_shadow <= 1'b0;
            set_shadow <= 3'd0;
            view_shadow <= 2'd0;
            slot_shadow <= 6'd0;
            position_shadow <= 2'd0;
            nco_shadow <= '0;
            shift_shadow <= '0;
        end else begin
            if (write_run) begin
                run_shadow <= word_data[0];
            end
            if (write_set) begin
                set_shadow <= word_data[2:0];
            end
            if (write_view) begin
                view_shadow <= word_data[1:0];
            end
            if (write_slot) begin
                slot_shadow <= word_data[5:0];
            end
            if (write_position) begin
                position_shadow <= word_data[1:0];
            end
            for (int c = 0; c < 4; c++) begin
                if (write_nco[c]) begin
                    nco_shadow[c] <= word_data[23:0];
                end
                if (write_shift[c]) begin
                    shift_shadow[c] <= word_data[4:0];
                end
            end
        end
    end

    // Decimations, written only while stopped
    assign running = run_active | array_running;
    assign decim_word = word_valid & (word_target == 4'd2) & channel_address;
    assign decim_legal = !running & (word_data[7:0] >= 8'd31);

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            write_decim[c] = decim_word & decim_legal & (word_address[1:0] == 2'(c));
        end
    end

    clock_gate u_decim_gate (
        .clk         (clk),
        .enable      (|write_decim),
        .test_enable (scan_en),
        .gated_clk   (decim_clk)
    );

    always_ff @(posedge decim_clk or negedge rst_n) begin
        if (!rst_n) begin
            decim_m1 <= {4{8'd31}};
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (write_decim[c]) begin
                    decim_m1[c] <= word_data[7:0];
                end
            end
        end
    end

    // Schedule entries, written only while stopped
    assign sched_word = word_valid & (word_target == 4'd4) & (word_address[7:6] == 2'd0);
    assign sched_addr = word_address[5:0];
    assign sched_data = word_data[5:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_wr <= 1'b0;
        end else begin
            sched_wr <= sched_word & !running;
        end
    end

    assign write_refused = (view_word & !view_legal) | (decim_word & !decim_legal) | (sched_word & running);

    // Coefficient words, which the lane array writes in an idle entry
    // The request goes out in the arrival cycle, so that the memory is written
    // two cycles after arrival and a reset from the third cycle on keeps the word.
    assign coef_word = word_valid & (word_target == 4'd5);
    assign coef_protected = running & ((word_address[7:5] == set_active) | (word_address[7:5] == set_before));
    assign coef_accepted = coef_word & !coef_protected;
    assign coef_refused = (coef_word & coef_protected) | coef_wr_timeout;
    assign coef_wr_addr = word_address;
    assign coef_wr_data = word_data[12*LANES-1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_pending <= 1'b0;
        end else if (coef_accepted) begin
            coef_pending <= 1'b1;
        end else if (coef_wr_done | coef_wr_timeout) begin
            coef_pending <= 1'b0;
        end
    end

    assign coef_wr_req = coef_accepted | coef_pending;

    // Calibration terms, which wait while the calibrator reads
    assign term_word = word_valid & (word_target == 4'd6);
    assign term_address = word_address[3:0];
    assign term_data = word_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_pending <= 1'b0;
        end else if (term_word) begin
            term_pending <= 1'b1;
        end else if (term_done) begin
            term_pending <= 1'b0;
        end
    end

    assign term_request = term_word | term_pending;

    // Acknowledge
    assign word_ack = (word_valid & !coef_accepted & !term_word) | coef_wr_done | coef_wr_timeout | term_done;
    assign word_busy = coef_pending | term_pending;

endmodule
