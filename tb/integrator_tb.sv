// Unit testbench of the integrator, replaying tests/cases/integrator_saturation.hex
`timescale 1ns/1ps

module integrator_tb;

  localparam string CASE_FILE = "tests/cases/integrator_saturation.hex";
  localparam int MAX_OPERATIONS = 4096;
  localparam int MAX_READS = 64;
  localparam int MAX_REPORTED_FAILURES = 20;
  localparam real PERIOD_NS = 7.142;

  localparam logic [3:0] STROBE = 4'd1;
  localparam logic [3:0] DETECTION = 4'd2;
  localparam logic [3:0] PRELOAD = 4'd3;
  localparam logic [3:0] CHECK = 4'd4;
  localparam logic [3:0] READ = 4'd5;

  // Integrator and its memory
  logic clk;
  logic rst_n;
  logic det_valid;
  logic [31:0] det_power;
  logic [1:0] det_channel;
  logic det_buffer;
  logic stream_strobe;
  logic open_buffer;
  logic [1:0][1:0] buffer_view;
  logic sum_request;
  logic sum_buffer;
  logic [1:0] sum_view;
  logic [1:0] sum_channel;
  logic sum_grant;
  logic [47:0] sum_data;
  logic [7:0] written;
  logic [7:0] saturated;
  logic integ_enable;
  logic integ_write;
  logic [5:0] integ_address;
  logic [63:0] integ_write_data;
  logic [63:0] integ_read_data;

  integrator dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .det_valid(det_valid),
    .det_power(det_power),
    .det_channel(det_channel),
    .det_buffer(det_buffer),
    .stream_strobe(stream_strobe),
    .open_buffer(open_buffer),
    .buffer_view(buffer_view),
    .sum_request(sum_request),
    .sum_buffer(sum_buffer),
    .sum_view(sum_view),
    .sum_channel(sum_channel),
    .sum_grant(sum_grant),
    .sum_data(sum_data),
    .written(written),
    .saturated(saturated),
    .integ_enable(integ_enable),
    .integ_write(integ_write),
    .integ_address(integ_address),
    .integ_write_data(integ_write_data),
    .integ_read_data(integ_read_data)
  );

  sram_1p_64x64 u_integ (
    .clk(clk),
    .enable(integ_enable),
    .write(integ_write),
    .address(integ_address),
    .write_data(integ_write_data),
    .read_data(integ_read_data)
  );

  logic [127:0] operations [0:MAX_OPERATIONS-1];

  // Reads waiting for the port, and granted reads waiting for their data
  int queued [$];
  int granted_index [$];
  int granted_edge [$];
  int active_read;

  int failures;
  int checked_sums;
  int checked_words;
  int checked_flags;
  int saturated_sums;
  int waited_reads;

  task automatic fail(input string message);
    failures++;
    if (failures <= MAX_REPORTED_FAILURES)
      $display("FAIL %s", message);
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  function automatic logic [5:0] address_of(input logic [127:0] operation);
    return {1'b0, operation[88], operation[85:84], operation[81:80]};
  endfunction

  // A read's data is captured two edges after its grant
  task automatic compare_read(input int index, input int edge_index);
    logic [127:0] operation;
    operation = operations[index];
    checked_sums++;
    if (operation[47:0] == 48'hffff_ffff_ffff)
      saturated_sums++;
    if (sum_data !== operation[47:0])
      fail($sformatf("cycle %0d: sum of buffer %0d view %0d channel %0d read at edge %0d is %012h, expected %012h",
                     operation[127:96], operation[88], operation[85:84], operation[81:80], edge_index,
                     sum_data, operation[47:0]));
  endtask

  task automatic apply(input int index, input int edge_index);
    logic [127:0] operation;
    logic [5:0] address;
    logic [63:0] stored;
    operation = operations[index];
    address = address_of(operation);
    case (operation[95:92])
      STROBE: begin
        stream_strobe = 1'b1;
        open_buffer = operation[88];
        buffer_view[operation[88]] = operation[85:84];
      end
      DETECTION: begin
        det_valid = 1'b1;
        det_buffer = operation[88];
        det_channel = operation[81:80];
        det_power = operation[31:0];
      end
      PRELOAD: begin
        u_integ.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = {16'd0, operation[47:0]};
      end
      CHECK: begin
        checked_flags++;
        if (written !== operation[79:72] || saturated !== operation[71:64])
          fail($sformatf("cycle %0d: written %02h saturated %02h, expected %02h and %02h",
                         edge_index, written, saturated, operation[79:72], operation[71:64]));
        checked_words++;
        stored = u_integ.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
        if (stored !== {16'd0, operation[47:0]})
          fail($sformatf("cycle %0d: memory word %0d holds %016h, expected %016h",
                         edge_index, address, stored, {16'd0, operation[47:0]}));
        queued.push_back(index);
      end
      READ: begin
        queued.push_back(index);
      end
      default: fail($sformatf("case file: unknown operation %0d at line %0d", operation[95:92], index));
    endcase
  endtask

  initial begin
    int index;
    int last_cycle;
    clk = 1'b0;
    rst_n = 1'b0;
    det_valid = 1'b0;
    det_power = '0;
    det_channel = '0;
    det_buffer = 1'b0;
    stream_strobe = 1'b0;
    open_buffer = 1'b0;
    buffer_view = '0;
    sum_request = 1'b0;
    sum_buffer = 1'b0;
    sum_view = '0;
    sum_channel = '0;
    active_read = -1;
    failures = 0;
    checked_sums = 0;
    checked_words = 0;
    checked_flags = 0;
    saturated_sums = 0;
    waited_reads = 0;

    foreach (operations[i])
      operations[i] = '1;
    $readmemh(CASE_FILE, operations);
    if (operations[0] === '1 || $isunknown(operations[0])) begin
      $display("FAIL case file %s is missing or empty", CASE_FILE);
      $display("BENCH FAIL");
      $finish(0);
    end
    last_cycle = 0;
    for (int i = 0; i < MAX_OPERATIONS && operations[i] !== '1; i++)
      last_cycle = operations[i][127:96];

    // Edge k at (k + 1) periods, inputs half a period before it
    index = 0;
    for (int k = 0; k <= last_cycle + 20; k++) begin
      wait_until((k + 0.5) * PERIOD_NS);
      clk = 1'b0;
      rst_n = k >= 3;
      det_valid = 1'b0;
      stream_strobe = 1'b0;

      while (granted_edge.size() > 0 && granted_edge[0] + 2 <= k - 1) begin
        compare_read(granted_index[0], granted_edge[0]);
        void'(granted_index.pop_front());
        void'(granted_edge.pop_front());
      end

      while (index < MAX_OPERATIONS && operations[index] !== '1 && operations[index][127:96] <= k) begin
        if (operations[index][127:96] < k)
          fail($sformatf("case file: operation %0d for cycle %0d out of order", index, operations[index][127:96]));
        apply(index, k);
        index++;
      end

      // Calibrator's port: one read at a time, held until granted
      if (active_read < 0 && queued.size() > 0)
        active_read = queued.pop_front();
      sum_request = active_read >= 0;
      if (active_read >= 0) begin
        sum_buffer = operations[active_read][88];
        sum_view = operations[active_read][85:84];
        sum_channel = operations[active_read][81:80];
      end

      wait_until((k + 0.75) * PERIOD_NS);
      if (active_read >= 0) begin
        if (sum_grant === 1'b1) begin
          granted_index.push_back(active_read);
          granted_edge.push_back(k);
          active_read = -1;
        end
        else
          waited_reads++;
      end

      wait_until((k + 1.0) * PERIOD_NS);
      clk = 1'b1;
    end

    if (active_read >= 0 || queued.size() > 0 || granted_edge.size() > 0)
      fail("reads still pending at the end");
    $display("checked %0d sums (%0d at the limit), %0d memory words and %0d flag sets; %0d cycles with a read held back",
             checked_sums, saturated_sums, checked_words, checked_flags, waited_reads);
    if (failures > MAX_REPORTED_FAILURES)
      $display("%0d more failures not shown", failures - MAX_REPORTED_FAILURES);
    if (failures == 0 && checked_sums > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
