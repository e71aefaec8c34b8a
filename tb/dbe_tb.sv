// Self-checking testbench of dbe, replaying one generated case per run
`timescale 1ns/1ps

module dbe_tb;

  localparam int MAX_CYCLES = 131072;
  localparam int MAX_RING = 32768;
  localparam int MAX_EVENTS = 8192;
  localparam int MAX_EXPECTED = 16384;
  localparam int MAX_FOOTPRINTS = 1024;
  localparam int MAX_REPORTED_FAILURES = 20;
  localparam int WATCHDOG_MARGIN = 2000;

  // Ports
  logic clk;
  logic rst_n;
  logic clk_rst_n;
  logic ring_holds_rst_n;
  logic ring_rst_n;
  logic [7:0] adc_data;
  logic adc_valid;
  logic fp_in;
  logic fp_out;
  logic [35:0] ro_in_data;
  logic ro_in_valid;
  logic [35:0] ro_out_data;
  logic ro_out_valid;
  logic ring_in_clk;
  logic ring_in_data;
  logic ring_in_frame;
  logic ring_out_clk;
  logic ring_out_data;
  logic ring_out_frame;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // rst_n from the clk events, or held low on the ring timeline for an exact length
  assign rst_n = clk_rst_n & !ring_holds_rst_n;

  dbe dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ro_in_data(ro_in_data),
    .ro_in_valid(ro_in_valid),
    .fp_in(fp_in),
    .ro_out_data(ro_out_data),
    .ro_out_valid(ro_out_valid),
    .fp_out(fp_out),
    .ring_in_clk(ring_in_clk),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_clk(ring_out_clk),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // Case files
  logic [31:0] parameters [0:7];
  logic [8:0] adc_stream [0:MAX_CYCLES-1];
  logic [71:0] control_events [0:MAX_EVENTS-1];
  logic [3:0] ring_stream [0:MAX_RING-1];
  logic [123:0] expected_lines [0:MAX_EXPECTED-1];
  logic [3:0] ring_expected [0:MAX_RING-1];
  logic [47:0] footprint_samples [0:MAX_FOOTPRINTS-1];

  string test_name;
  real period_ns;
  real ring_offset_ns;
  int n_cycles;
  int n_ring_cycles;
  int span_start;
  int span_end;
  int n_footprints;
  int expect_count;

  // Chain input history for the pass-through check
  logic [35:0] ro_in_history [0:2];

  // Reset bookkeeping on clk edges
  int first_reset_edge;
  int reset_assert_edge;
  int reset_release_edge;
  logic rst_n_previous;

  // Results
  int failures;
  int checked_lines;
  int second_values;
  int checked_ring_bits;
  int expected_index;
  bit loaded;
  bit clk_done;
  bit ring_done;
  int lines_of_footprint [int];
  bit bad_footprint [int];

  task automatic fail(input string message);
    failures++;
    if (failures <= MAX_REPORTED_FAILURES)
      $display("FAIL %s", message);
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit load_case();
    string base;
    string kinds [7];
    base = {"tests/cases/", test_name};
    kinds = '{".par.hex", ".adc.hex", ".ctl.hex", ".ring.hex", ".exp.hex", ".rexp.hex", ".fps.hex"};
    foreach (kinds[i])
      if (!file_exists({base, kinds[i]})) begin
        $display("FAIL missing case file %s%s", base, kinds[i]);
        return 0;
      end

    foreach (parameters[i])
      parameters[i] = '1;
    $readmemh({base, ".par.hex"}, parameters);
    $readmemh({base, ".adc.hex"}, adc_stream);
    $readmemh({base, ".ctl.hex"}, control_events);
    $readmemh({base, ".ring.hex"}, ring_stream);
    $readmemh({base, ".exp.hex"}, expected_lines);
    $readmemh({base, ".rexp.hex"}, ring_expected);
    $readmemh({base, ".fps.hex"}, footprint_samples);

    n_cycles = parameters[0];
    ring_offset_ns = parameters[1] / 1000.0;
    n_ring_cycles = parameters[2];
    span_start = parameters[3];
    span_end = parameters[4];
    n_footprints = parameters[5];
    expect_count = parameters[6];
    if (parameters[7] != 0 || n_cycles <= 0 || n_cycles > MAX_CYCLES || n_ring_cycles <= 0
        || n_ring_cycles > MAX_RING || parameters[1] >= 40000 || expect_count >= MAX_EXPECTED
        || n_footprints >= MAX_FOOTPRINTS) begin
      $display("FAIL case %s has bad parameters", test_name);
      return 0;
    end
    return 1;
  endfunction

  // Chain outputs against the expected line of edge k, or against idle and reset values
  task automatic check_chain(input int edge_index);
    logic [123:0] line;
    logic [31:0] line_cycle;
    logic [15:0] footprint_id;
    logic alternative_ok;
    logic expected_valid;
    logic expected_strobe;
    logic [35:0] expected_data;
    logic [35:0] alternative_data;
    logic data_ok;
    bit in_reset;
    bit settled;

    // Outputs are 0 from the reset until two edges after its release, and pass ro_in from five edges after it
    in_reset = reset_release_edge < reset_assert_edge || edge_index <= reset_release_edge + 2;
    settled = reset_release_edge > reset_assert_edge && edge_index >= reset_release_edge + 5;

    line = expected_lines[expected_index];
    line_cycle = line[123:92];
    if (line_cycle != 32'hffff_ffff && line_cycle < edge_index) begin
      fail($sformatf("case file: expected line for cycle %0d out of order", line_cycle));
      expected_index++;
      return;
    end

    if (line_cycle == edge_index) begin
      footprint_id = line[91:76];
      alternative_ok = line[74];
      expected_valid = line[73];
      expected_strobe = line[72];
      expected_data = line[71:36];
      alternative_data = line[35:0];
      expected_index++;
      checked_lines++;
      if (footprint_id != 16'hffff) begin
        if (!lines_of_footprint.exists(footprint_id))
          lines_of_footprint[footprint_id] = 0;
        lines_of_footprint[footprint_id]++;
      end

      data_ok = (ro_out_data === expected_data) || (alternative_ok && ro_out_data === alternative_data);
      if (ro_out_data !== expected_data && data_ok)
        second_values++;
      if (ro_out_valid !== expected_valid || fp_out !== expected_strobe || !data_ok) begin
        if (footprint_id != 16'hffff)
          bad_footprint[footprint_id] = 1;
        if (alternative_ok)
          fail($sformatf("cycle %0d footprint %0d: expected valid %0d fp %0d data %09h or %09h, got valid %0d fp %0d data %09h",
                         edge_index, footprint_id, expected_valid, expected_strobe, expected_data, alternative_data,
                         ro_out_valid, fp_out, ro_out_data));
        else
          fail($sformatf("cycle %0d footprint %0d: expected valid %0d fp %0d data %09h, got valid %0d fp %0d data %09h",
                         edge_index, footprint_id, expected_valid, expected_strobe, expected_data,
                         ro_out_valid, fp_out, ro_out_data));
      end
      return;
    end

    if (in_reset) begin
      if (ro_out_valid !== 1'b0 || fp_out !== 1'b0 || ro_out_data !== '0)
        fail($sformatf("cycle %0d: chain outputs not 0 in reset, got valid %0d fp %0d data %09h",
                       edge_index, ro_out_valid, fp_out, ro_out_data));
      return;
    end

    if (ro_out_valid !== 1'b0 || fp_out !== 1'b0)
      fail($sformatf("cycle %0d: unexpected output, got valid %0d fp %0d data %09h",
                     edge_index, ro_out_valid, fp_out, ro_out_data));
    else if (settled && ro_out_data !== ro_in_history[2])
      fail($sformatf("cycle %0d: ro_out_data should pass %09h, got %09h",
                     edge_index, ro_in_history[2], ro_out_data));
  endtask

  // clk domain: drive the inputs for edge k, then check what edge k samples
  task automatic run_clk();
    int event_index;
    logic [71:0] control;
    event_index = 0;
    expected_index = 0;
    first_reset_edge = -1;
    reset_assert_edge = -1;
    reset_release_edge = -1;
    rst_n_previous = 1'b1;
    foreach (ro_in_history[i])
      ro_in_history[i] = '0;

    for (int k = 0; k < n_cycles; k++) begin
      wait_until((k + 0.5) * period_ns);
      clk = 1'b0;
      while (control_events[event_index][71:40] == k) begin
        control = control_events[event_index];
        clk_rst_n = control[38];
        fp_in = control[37];
        ro_in_valid = control[36];
        ro_in_data = control[35:0];
        event_index++;
      end
      if (control_events[event_index][71:40] < k && control_events[event_index] != '1) begin
        fail($sformatf("case file: control event for cycle %0d out of order", control_events[event_index][71:40]));
        event_index++;
      end
      adc_valid = adc_stream[k][8];
      adc_data = adc_stream[k][7:0];

      // What the neighbour samples at edge k, after an asynchronous reset has acted. A reset on the
      // ring timeline never changes between this point and the edge.
      wait_until((k + 0.75) * period_ns);
      if (!rst_n && first_reset_edge < 0)
        first_reset_edge = k;
      if (!rst_n && rst_n_previous)
        reset_assert_edge = k;
      if (rst_n && !rst_n_previous)
        reset_release_edge = k;
      rst_n_previous = rst_n;
      if (first_reset_edge >= 0)
        check_chain(k);

      wait_until((k + 1.0) * period_ns);
      clk = 1'b1;
      ro_in_history[2] = ro_in_history[1];
      ro_in_history[1] = ro_in_history[0];
      ro_in_history[0] = ro_in_data;
    end

    if (expected_lines[expected_index] != '1)
      fail($sformatf("expected line for cycle %0d was never reached", expected_lines[expected_index][123:92]));
    if (checked_lines != expect_count)
      fail($sformatf("checked %0d expected lines, the case lists %0d", checked_lines, expect_count));
    clk_done = 1;
  endtask

  // Ring domain: drive the inputs for ring edge i, then check what it samples
  task automatic run_ring();
    int first_ring_reset;
    first_ring_reset = -1;
    for (int i = 0; i < n_ring_cycles; i++) begin
      real edge_time;
      edge_time = ring_offset_ns + 40.0 * (i + 1);
      wait_until(edge_time - 20.0);
      ring_in_clk = 1'b0;
      ring_holds_rst_n = ring_stream[i][3];
      ring_rst_n = ring_stream[i][2];
      ring_in_frame = ring_stream[i][1];
      ring_in_data = ring_stream[i][0];
      if (!ring_rst_n && first_ring_reset < 0)
        first_ring_reset = i;

      wait_until(edge_time - 10.0);
      if (ring_out_clk !== 1'b0)
        fail($sformatf("ring cycle %0d: ring_out_clk is not low with ring_in_clk", i));
      if (first_ring_reset >= 0 && ring_expected[i][2]) begin
        checked_ring_bits++;
        if (ring_out_frame !== ring_expected[i][1] || ring_out_data !== ring_expected[i][0])
          fail($sformatf("ring cycle %0d: expected frame %0d data %0d, got frame %0d data %0d",
                         i, ring_expected[i][1], ring_expected[i][0], ring_out_frame, ring_out_data));
      end
      wait_until(edge_time);
      ring_in_clk = 1'b1;
      wait_until(edge_time + 10.0);
      if (ring_out_clk !== 1'b1)
        fail($sformatf("ring cycle %0d: ring_out_clk is not high with ring_in_clk", i));
    end
    ring_done = 1;
  endtask

  task automatic report();
    real samples;
    real span_us;
    logic [15:0] footprint_id;
    samples = 0.0;
    for (int i = 0; i < n_footprints && footprint_samples[i] != '1; i++) begin
      footprint_id = footprint_samples[i][47:32];
      if (lines_of_footprint.exists(footprint_id) && !bad_footprint.exists(footprint_id))
        samples += footprint_samples[i][31:0];
    end
    $display("checked %0d chain lines (%0d with the second of two allowed values) and %0d ring bits over %0d cycles",
             checked_lines, second_values, checked_ring_bits, n_cycles);
    if (span_end > span_start) begin
      span_us = (span_end - span_start) * period_ns / 1000.0;
      $display("FIGURE sample_rate_msps %0.2f", samples / span_us);
      $display("FIGURE workload_start_ns %0.1f", (span_start + 1) * period_ns);
      $display("FIGURE workload_end_ns %0.1f", (span_end + 1) * period_ns);
    end
    if (failures > MAX_REPORTED_FAILURES)
      $display("%0d more failures not shown", failures - MAX_REPORTED_FAILURES);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endtask

  // Start from a known high level so that the first reset is an edge
  initial begin
    clk = 1'b0;
    clk_rst_n = 1'b1;
    ring_holds_rst_n = 1'b0;
    ring_rst_n = 1'b1;
    adc_data = '0;
    adc_valid = 1'b0;
    fp_in = 1'b0;
    ro_in_data = '0;
    ro_in_valid = 1'b0;
    ring_in_clk = 1'b0;
    ring_in_data = 1'b0;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    failures = 0;
    checked_lines = 0;
    second_values = 0;
    checked_ring_bits = 0;
    loaded = 0;
    clk_done = 0;
    ring_done = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("FAIL no +test=NAME given");
      $display("BENCH FAIL");
      $finish(0);
    end
    else if (!load_case()) begin
      $display("BENCH FAIL");
      $finish(0);
    end
    else begin
      loaded = 1;
      fork
        run_clk();
        run_ring();
      join
      report();
      $finish(0);
    end
  end

  // Watchdog
  initial begin
    real limit;
    #1;
    wait (loaded);
    limit = (n_cycles + WATCHDOG_MARGIN) * period_ns;
    if (limit < ring_offset_ns + 40.0 * (n_ring_cycles + 50))
      limit = ring_offset_ns + 40.0 * (n_ring_cycles + 50);
    wait_until(limit);
    $display("FAIL watchdog at %0.1f ns, clk done %0d, ring done %0d", $realtime, clk_done, ring_done);
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
