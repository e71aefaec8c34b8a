// Lane array sequencer
//
// The sequencer steps through the schedule table one entry per cycle. A group-0
// entry starts a pass when its channel has an output newer than its last pass,
// and the following entries carry the pass through its groups. From the pass it
// drives the bank and coefficient reads, hands idle cycles of the coefficient
// port to ring writes and times the lane datapath. Entry e of round r is
// evaluated in cycle p = s0 + 16 + 64 r + e, and the stages are named by their
// cycle after p. Tap selection and bank rows assume LANES = 4.
module sequencer #(
    parameter int LANES = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic                    run_start,
    input  logic                    run_stop,
    output logic                    array_running,

    output logic [5:0]              table_address,
    input  logic [5:0]              table_entry,

    input  logic [3:0][7:0]         newest_index,
    input  logic [3:0]              newest_present,
    input  logic [3:0][3:0]         newest_tag,
    input  logic [3:0][5:0]         fill_count,

    output logic [LANES-1:0]        bank_read_enable,
    output logic [LANES-1:0][7:0]   bank_read_address,

    output logic                    coef_enable,
    output logic                    coef_write,
    output logic [7:0]              coef_address,
    output logic [12*LANES-1:0]     coef_write_data,
    input  logic                    coef_wr_req,
    input  logic [7:0]              coef_wr_addr,
    input  logic [12*LANES-1:0]     coef_wr_data,
    output logic                    coef_wr_done,
    output logic                    coef_wr_timeout,

    output logic [3:0]              overrun_event,

    output logic [1:0]              tap_select,
    output logic [LANES-1:0]        lane_zero,
    output logic                    accumulate_first,
    output logic                    reduce_load,
    output logic [1:0]              result_channel,
    output logic                    result_buffer
);

    localparam int GROUPS = 32 / LANES;
    localparam logic [2:0] LAST_GROUP = 3'(GROUPS - 1);

    // The fetch address holds 51 in cycle s0 + 2, so that it wraps to entry 0
    // in cycle s0 + 15 and entry 0 is evaluated in s0 + 16.
    localparam logic [5:0] FIRST_FETCH = 6'd51;

    // The stop count reaches 0 in cycle s1 + 128
    localparam logic [6:0] STOP_DELAY = 7'd126;

    // Run control
    logic       running;
    logic       warmup;
    logic [5:0] fetch_address;
    logic       fetching;
    logic       stopping;
    logic [6:0] stop_count;
    logic       stop_due;
    logic       entry_valid;
    logic       entry_first;
    logic [5:0] entry;
    logic       round_stop;

    assign fetching   = running && !warmup;
    assign stop_due   = stopping && stop_count == '0;
    assign round_stop = entry_valid && entry_first && stop_due;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running       <= 1'b0;
            warmup        <= 1'b0;
            fetch_address <= '0;
        end else if (run_start) begin
            running       <= 1'b1;
            warmup        <= 1'b1;
            fetch_address <= FIRST_FETCH;
        end else if (running) begin
            if (round_stop) begin
                running <= 1'b0;
            end
            if (fetch_address == 6'd63) begin
                warmup <= 1'b0;
            end
            fetch_address <= fetch_address + 6'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stopping   <= 1'b0;
            stop_count <= '0;
        end else if (run_start || round_stop) begin
            stopping <= 1'b0;
        end else if (run_stop) begin
            stopping   <= 1'b1;
            stop_count <= STOP_DELAY;
        end else if (stop_count != '0) begin
            stop_count <= stop_count - 7'd1;
        end
    end

    assign array_running = running;
    assign table_address = fetch_address;

    // Entry fetch, cycle p - 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_first <= 1'b0;
        end else begin
            entry_valid <= fetching && !round_stop;
            entry_first <= fetch_address == '0;
        end
    end

    always_ff @(posedge clk) begin
        entry <= table_entry;
    end

    // Entry evaluation, cycle p
    logic       entry_used;
    logic [1:0] entry_channel;
    logic [2:0] entry_group;
    logic       group_zero;
    logic       live;

    assign entry_used    = entry[5];
    assign entry_channel = entry[4:3];
    assign entry_group   = entry[2:0];
    assign group_zero    = entry_group == '0;
    assign live          = entry_valid && entry_used && !round_stop;

    logic [3:0]      passed;
    logic [3:0][7:0] last_used;
    logic [3:0]      fresh;
    logic [3:0]      skipped;

    genvar c;
    generate
        for (c = 0; c < 4; c++) begin : g_fresh
            assign fresh[c]   = newest_present[c] && (!passed[c] || newest_index[c] != last_used[c]);
            assign skipped[c] = passed[c] ? newest_index[c] != last_used[c] + 8'd1 : newest_index[c] != '0;
        end
    endgenerate

    logic       step_valid;
    logic       step_first;
    logic       step_last;
    logic [1:0] step_channel;
    logic [2:0] step_group;
    logic       start;
    logic       carry;
    logic       execute;

    logic [3:0] entry_tag;

    assign entry_tag = newest_tag[entry_channel];
    assign start     = live && group_zero && fresh[entry_channel];
    assign carry     = live && !group_zero && step_valid && step_channel == entry_channel && step_group + 3'd1 == entry_group;
    assign execute   = start || carry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid    <= 1'b0;
            step_first    <= 1'b0;
            step_last     <= 1'b0;
            overrun_event <= '0;
        end else begin
            step_valid    <= execute;
            step_first    <= start;
            step_last     <= execute && entry_group == LAST_GROUP;
            overrun_event <= start ? skipped & (4'b0001 << entry_channel) : '0;
        end
    end

    always_ff @(posedge clk) begin
        step_channel <= entry_channel;
        step_group   <= entry_group;
    end

    // Pass registers, loaded at group 0
    logic       pass_clk;
    logic [7:0] pass_index;
    logic [2:0] pass_set;
    logic       pass_buffer;
    logic [5:0] pass_fill;

    clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
        pass_index  <= newest_index[entry_channel];
        pass_set    <= entry_tag[2:0];
        pass_buffer <= entry_tag[3];
        pass_fill   <= fill_count[entry_channel];
    end

    generate
        for (c = 0; c < 4; c++) begin : g_last
            logic last_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (start && entry_channel == c),
                .test_enable (scan_en),
                .gated_clk   (last_clk)
            );

            always_ff @(posedge last_clk) begin
                last_used[c] <= newest_index[c];
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    passed[c] <= 1'b0;
                end else if (run_start) begin
                    passed[c] <= 1'b0;
                end else if (start && entry_channel == c) begin
                    passed[c] <= 1'b1;
                end
            end
        end
    endgenerate

    // Coefficient port, cycle p
    // A ring write takes the port in a cycle without a lane read, except in
    // the cycles between the start and entry 0, which belong to no entry. It is
    // refused after 64 busy entries, so a full table never blocks the ring.
    logic       write_served;
    logic [5:0] write_wait;
    logic       write_pending;
    logic       write_held;
    logic       write_grant;
    logic       write_expired;
    logic       write_clk;

    assign write_pending = coef_wr_req && !write_served;
    assign write_held    = run_start || (running && !entry_valid);
    assign write_grant   = write_pending && !execute && !write_held;
    assign write_expired = write_pending && execute && write_wait == 6'd63;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_enable     <= 1'b0;
            coef_write      <= 1'b0;
            coef_wr_done    <= 1'b0;
            coef_wr_timeout <= 1'b0;
            write_served    <= 1'b0;
            write_wait      <= '0;
        end else begin
            coef_enable     <= execute || write_grant;
            coef_write      <= write_grant;
            coef_wr_done    <= write_grant;
            coef_wr_timeout <= write_expired;
            write_served    <= coef_wr_req && (write_served || write_grant || write_expired);
            if (!write_pending) begin
                write_wait <= '0;
            end else if (execute) begin
                write_wait <= write_wait + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (execute) begin
            coef_address <= {group_zero ? entry_tag[2:0] : pass_set, entry_channel, entry_group};
        end else begin
            coef_address <= coef_wr_addr;
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_grant),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        coef_write_data <= coef_wr_data;
    end

    // Bank reads, cycle p + 1
    // Lane j reads tap 4 g + ((n - j) mod 4), that is sample n - 4 g - ((n - j) mod 4),
    // whose row is one lower than the others when j > n mod 4. Taps at or above
    // the fill count lie before the start and read as zero.
    logic [5:0]       row;
    logic [LANES-1:0] zero_next;

    assign row = pass_index[7:2] - {3'b000, step_group};

    genvar j;
    generate
        for (j = 0; j < LANES; j++) begin : g_lane
            logic [1:0] tap_offset;
            logic       borrow;
            logic [4:0] tap;

            assign tap_offset   = pass_index[1:0] - 2'(j);
            assign borrow       = tap_offset > pass_index[1:0];
            assign tap          = {step_group, tap_offset};
            assign zero_next[j] = {1'b0, tap} >= pass_fill;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_read_enable[j] <= 1'b0;
                end else begin
                    bank_read_enable[j] <= step_valid && !zero_next[j];
                end
            end

            always_ff @(posedge clk) begin
                bank_read_address[j] <= {step_channel, row - {5'b00000, borrow}};
            end
        end
    endgenerate

    // Datapath timing, cycles p + 2 to p + 7
    logic [5:2]            first_stage;
    logic [7:2]            last_stage;
    logic [3:2][1:0]       select_stage;
    logic [3:2][LANES-1:0] zero_stage;
    logic [4:2][2:0]       result_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= '0;
            last_stage  <= '0;
        end else begin
            first_stage <= {first_stage[4:2], step_first};
            last_stage  <= {last_stage[6:2], step_last};
        end
    end

    always_ff @(posedge clk) begin
        select_stage <= {select_stage[2], pass_index[1:0]};
        zero_stage   <= {zero_stage[2], zero_next};
        result_stage <= {result_stage[3:2], pass_buffer, step_channel};
    end

    // Passes end at least eight cycles apart, so the result tag can be taken
    // at p + 5 and still be held when the detection leaves at p + 12.
    always_ff @(posedge clk) begin
        if (last_stage[4]) begin
            {result_buffer, result_channel} <= result_stage[4];
        end
    end

    assign tap_select       = select_stage[3];
    assign lane_zero        = zero_stage[3];
    assign accumulate_first = first_stage[5];
    assign reduce_load      = last_stage[7];

endmodule
