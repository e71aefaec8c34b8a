// Self-checking testbench of two chained blocks, replaying one generated case per run
`timescale 1ns/1ps

module dbe_pair_tb;

  localparam int MAX_CYCLES = 65536;
  localparam int MAX_RING = 16384;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_EXPECTED = 4096;
  localparam int MAX_FOOTPRINTS = 256;
  localparam int MAX_REPORTED_FAILURES = 20;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int CHAIN_DEPTH = 6;
  localparam int READOUT_DELAY = 576;
  localparam logic [3:0] NO_WORD = 4'hf;
  localparam logic [7:0] NO_SLOT = 8'hff;

  // Ports
  logic clk;
  logic rst_n;
  logic clk_rst_n;
  logic ring_holds_rst_n;
  logic ring_rst_n;
  logic [7:0] adc0_data;
  logic adc0_valid;
  logic [7:0] adc1_data;
  logic adc1_valid;
  logic scan_en;
  logic test_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic [35:0] ro_in_data;
  logic ro_in_valid;
  logic fp_in;
  logic [35:0] ro_out_data;
  logic ro_out_valid;
  logic fp_out;
  logic ring_in_clk;
  logic ring_in_data;
  logic ring_in_frame;
  logic ring_out_clk;
  logic ring_out_data;
  logic ring_out_frame;

  // rst_n from the clk events, or held low on the ring timeline for an exact length
  assign rst_n = clk_rst_n & !ring_holds_rst_n;

  dbe_pair dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .adc0_data(adc0_data),
    .adc0_valid(adc0_valid),
    .adc1_data(adc1_data),
    .adc1_valid(adc1_valid),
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
  logic [23:0] adc_stream [0:MAX_CYCLES-1];
  logic [71:0] control_events [0:MAX_EVENTS-1];
  logic [3:0] ring_stream [0:MAX_RING-1];
  logic [135:0] expected_lines [0:MAX_EXPECTED-1];
  logic [3:0] ring_expected [0:MAX_RING-1];
  logic [51:0] footprint_samples [0:MAX_FOOTPRINTS-1];

  string test_list;
  string test_name;
  real period_ns;
  real ring_offset_ns;
  int n_cycles;
  int n_ring_cycles;
  int span_start;
  int span_end;
  int n_footprints;
  int expect_count;

  // Chain inputs of the last six edges, newest first
  logic [35:0] ro_in_history [0:CHAIN_DEPTH-1];
  logic fp_in_history [0:CHAIN_DEPTH-1];

  // Reset bookkeeping on clk edges
  int first_reset_edge;
  int reset_assert_edge;
  int reset_release_edge;
  logic rst_n_previous;

  // Strobes seen at fp_out
  int strobe_edges [$];
  logic fp_out_previous;

  // Results
  int failures;
  int checked_lines;
  int checked_by_source [3];
  int checked_slots;
  int checked_passes;
  int second_values;
  int checked_ring_bits;
  int expected_index;
  bit case_run;
  bit bypass_run;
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
    base = {"tests/cases/pair_", test_name};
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

  // One run takes a case, test_mode_reset, or a case and then test_mode_reset joined by '+'
  function automatic bit select_tests();
    string name;
    int start;
    case_run = 0;
    bypass_run = 0;
    start = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == "+") begin
        name = test_list.substr(start, i - 1);
        start = i + 1;
        if (name == "test_mode_reset")
          bypass_run = 1;
        else if (!case_run && !bypass_run && name != "") begin
          case_run = 1;
          test_name = name;
        end
        else begin
          $display("FAIL +test=%s: a case must come first, and only once", test_list);
          return 0;
        end
      end
    return 1;
  endfunction

  // Slot of a word counted from the last strobe at fp_out at least 576 edges before it
  function automatic int observed_slot(input int edge_index);
    for (int i = strobe_edges.size() - 1; i >= 0; i--)
      if (strobe_edges[i] <= edge_index - READOUT_DELAY)
        return edge_index - READOUT_DELAY - strobe_edges[i];
    return -1;
  endfunction

  // Chain outputs against the expected line of edge k, or against idle and reset values
  task automatic check_chain(input int edge_index);
    logic [135:0] line;
    logic [31:0] line_cycle;
    logic [3:0] source;
    logic [15:0] footprint_id;
    logic [7:0] slot;
    logic alternative_ok;
    logic expected_valid;
    logic expected_strobe;
    logic [35:0] expected_data;
    logic [35:0] alternative_data;
    logic data_ok;
    int key;
    bit in_reset;
    bit taken_back;

    // Outputs are 0 from the reset until two edges after its release, and follow the
    // chain inputs once the input six edges back was taken by the south block
    in_reset = reset_release_edge < reset_assert_edge || edge_index <= reset_release_edge + 2;
    taken_back = !in_reset && edge_index - CHAIN_DEPTH >= reset_release_edge + 2;

    if (fp_out === 1'b1 && fp_out_previous !== 1'b1)
      strobe_edges.push_back(edge_index);
    fp_out_previous = fp_out;

    if (taken_back) begin
      checked_passes++;
      if (fp_out !== fp_in_history[CHAIN_DEPTH-1])
        fail($sformatf("cycle %0d: fp_out %0d is not fp_in of cycle %0d (%0d)",
                       edge_index, fp_out, edge_index - CHAIN_DEPTH, fp_in_history[CHAIN_DEPTH-1]));
    end

    line = expected_lines[expected_index];
    line_cycle = line[135:104];
    if (line_cycle != 32'hffff_ffff && line_cycle < edge_index) begin
      fail($sformatf("case file: expected line for cycle %0d out of order", line_cycle));
      expected_index++;
      return;
    end

    if (line_cycle == edge_index) begin
      source = line[103:100];
      footprint_id = line[99:84];
      slot = line[83:76];
      alternative_ok = line[74];
      expected_valid = line[73];
      expected_strobe = line[72];
      expected_data = line[71:36];
      alternative_data = line[35:0];
      expected_index++;
      checked_lines++;
      if (source <= 2)
        checked_by_source[source]++;
      key = source * 65536 + footprint_id;
      if (source <= 1) begin
        if (!lines_of_footprint.exists(key))
          lines_of_footprint[key] = 0;
        lines_of_footprint[key]++;
      end

      data_ok = (ro_out_data === expected_data) || (alternative_ok && ro_out_data === alternative_data);
      if (ro_out_data !== expected_data && data_ok)
        second_values++;
      if (ro_out_valid !== expected_valid || fp_out !== expected_strobe || !data_ok) begin
        if (source <= 1)
          bad_footprint[key] = 1;
        fail($sformatf("cycle %0d source %0d footprint %0d slot %0d: expected valid %0d fp %0d data %09h%s, got valid %0d fp %0d data %09h",
                       edge_index, source, footprint_id, slot, expected_valid, expected_strobe, expected_data,
                       alternative_ok ? $sformatf(" or %09h", alternative_data) : "",
                       ro_out_valid, fp_out, ro_out_data));
      end

      // Every word sits 576 + slot edges after its strobe at fp_out
      if (expected_valid && ro_out_valid === 1'b1 && slot != NO_SLOT) begin
        checked_slots++;
        if (observed_slot(edge_index) != slot) begin
          if (source <= 1)
            bad_footprint[key] = 1;
          fail($sformatf("cycle %0d source %0d: word in slot %0d after the strobe at fp_out, expected slot %0d",
                         edge_index, source, observed_slot(edge_index), slot));
        end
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
    else if (taken_back && ro_out_data !== ro_in_history[CHAIN_DEPTH-1])
      fail($sformatf("cycle %0d: ro_out_data should pass %09h, got %09h",
                     edge_index, ro_in_history[CHAIN_DEPTH-1], ro_out_data));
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
    fp_out_previous = 1'b0;
    for (int i = 0; i < CHAIN_DEPTH; i++) begin
      ro_in_history[i] = '0;
      fp_in_history[i] = 1'b0;
    end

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
      adc0_valid = adc_stream[k][8];
      adc0_data = adc_stream[k][7:0];
      adc1_valid = adc_stream[k][20];
      adc1_data = adc_stream[k][19:12];

      // What a block above the pair samples at edge k. Outputs are judged from the edge after the
      // first reset edge, because a register that starts in reset sees no reset event before it.
      // A reset on the ring timeline never changes between this point and the edge.
      wait_until((k + 0.75) * period_ns);
      if (!rst_n && first_reset_edge < 0)
        first_reset_edge = k;
      if (!rst_n && rst_n_previous)
        reset_assert_edge = k;
      if (rst_n && !rst_n_previous)
        reset_release_edge = k;
      rst_n_previous = rst_n;
      if (first_reset_edge >= 0 && k > first_reset_edge)
        check_chain(k);

      wait_until((k + 1.0) * period_ns);
      clk = 1'b1;
      for (int i = CHAIN_DEPTH - 1; i > 0; i--) begin
        ro_in_history[i] = ro_in_history[i-1];
        fp_in_history[i] = fp_in_history[i-1];
      end
      ro_in_history[0] = ro_in_data;
      fp_in_history[0] = fp_in;
    end

    if (expected_lines[expected_index] != '1)
      fail($sformatf("expected line for cycle %0d was never reached", expected_lines[expected_index][135:104]));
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
      if (first_ring_reset >= 0 && i > first_ring_reset && ring_expected[i][2]) begin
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

  // Test mode run: resets released with the synchronizers bypassed, then one reported footprint
  localparam int BYPASS_MAX_CYCLES = 4096;
  localparam int BYPASS_MAX_RING = 1024;
  localparam int STROBE_SPACING = 640;
  localparam real RING_PHASE_NS = 13.3;

  // Per clk edge {rst_n, fp_in, ro_in_valid, ro_in_data}, and {fp_out, ro_out_valid, ro_out_data} as sampled
  logic [38:0] bypass_clk_stimulus [0:BYPASS_MAX_CYCLES-1];
  logic [1:0] bypass_chain_check [0:BYPASS_MAX_CYCLES-1];
  logic [37:0] bypass_chain_expected [0:BYPASS_MAX_CYCLES-1];
  logic [35:0] bypass_chain_mask [0:BYPASS_MAX_CYCLES-1];

  // Per ring edge {ring_rst_n, ring_in_frame, ring_in_data}, and {check, frame, data} at ring_out
  logic [2:0] bypass_ring_stimulus [0:BYPASS_MAX_RING-1];
  logic [2:0] bypass_ring_expected [0:BYPASS_MAX_RING-1];

  real bypass_start_ns;
  int bypass_cycles;
  int bypass_ring_cycles;
  int bypass_chain_checks;
  int bypass_words;
  int bypass_ring_bits;
  logic [31:0] random_state;

  localparam logic [1:0] CHAIN_FREE = 2'd0;
  localparam logic [1:0] CHAIN_ZERO = 2'd1;
  localparam logic [1:0] CHAIN_QUIET = 2'd2;
  localparam logic [1:0] CHAIN_EXACT = 2'd3;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real ring_edge_ns(input int i);
    return bypass_start_ns + RING_PHASE_NS + 40.0 * (i + 1);
  endfunction

  function automatic real clk_edge_ns(input int k);
    return bypass_start_ns + (k + 1) * period_ns;
  endfunction

  // One frame of one word from ring edge first on, least significant bit first
  function automatic int put_frame(input int first, input bit broadcast, input int hop, input int target,
                                   input int address, input logic [7:0] word);
    logic [31:0] bits;
    bits = {word, broadcast, 3'(hop), 4'(target), 8'(address), 8'd0};
    for (int b = 0; b < 32; b++)
      bypass_ring_stimulus[first + b][1:0] = {1'b1, bits[b]};
    return first + 32;
  endfunction

  // ring_out of one block from its inputs, in place: ring edge i samples the copy of edge i - 1
  function automatic bit forward_ring_bits();
    logic [1:0] register;
    logic [1:0] inputs;
    bit seen_low;
    bit borrow;
    int position;
    // Nothing is checked before the first reset, whatever state this assumes
    register = 2'b00;
    seen_low = 1;
    borrow = 0;
    position = 0;
    for (int i = 0; i < bypass_ring_cycles; i++) begin
      inputs = bypass_ring_expected[i][1:0];
      if (!bypass_ring_stimulus[i][2]) begin
        bypass_ring_expected[i][1:0] = 2'b00;
        register = 2'b00;
        seen_low = 0;
        position = 0;
        continue;
      end
      bypass_ring_expected[i][1:0] = register;

      // The data bit of the first low frame may or may not pass, so the stimulus keeps it 0
      if (!seen_low) begin
        if (!inputs[1] && inputs[0])
          return 0;
        seen_low = !inputs[1];
        register = 2'b00;
        continue;
      end

      if (inputs[1]) begin
        if (position == 20)
          borrow = 1;
        if (position >= 20 && position <= 22) begin
          register = {1'b1, inputs[0] ^ borrow};
          borrow &= !inputs[0];
        end
        else
          register = inputs;
        position++;
      end
      else begin
        register = inputs;
        position = 0;
      end
    end
    return 1;
  endfunction

  // Schedule of the run, relative to bypass_start_ns
  task automatic plan_bypass_run();
    int ring_assert;
    int ring_release;
    int ring_assert_alone;
    int ring_release_alone;
    int clk_assert;
    int clk_release;
    int ring_after_release;
    int first_strobe;
    int second_strobe;
    int last_bit;
    int edge_index;
    bit strobe_ignored;
    real release_ns;
    real gap_ns;
    logic [35:0] word;

    random_state = 32'h2f6e_1d35;

    // Ring: a frame cut by both resets, then a broadcast view word while rst_n is low, which neither
    // block takes
    for (int i = 0; i < BYPASS_MAX_RING; i++) begin
      bypass_ring_stimulus[i] = {1'b1, 1'b0, next_random() % 2 == 1};
      bypass_ring_expected[i] = 3'b000;
    end
    ring_assert = 10;
    ring_release = 40;
    void'(put_frame(4, 0, 0, 0, 3, 8'd9));
    for (int i = ring_assert; i < ring_release; i++)
      bypass_ring_stimulus[i][2] = 1'b0;
    bypass_ring_stimulus[ring_release][0] = 1'b0;
    last_bit = put_frame(ring_release + 1, 1, 2, 0, 2, 8'd1) - 1;

    // clk: rst_n from just after ring_rst_n until the view word is over. In test mode the ring side
    // sees the release directly, so it rises at least 5 ns from every ring edge.
    clk_assert = 0;
    while (clk_edge_ns(clk_assert) - 0.5 * period_ns < ring_edge_ns(ring_assert) - 18.0)
      clk_assert++;
    clk_release = clk_assert;
    forever begin
      release_ns = clk_edge_ns(clk_release) - 0.5 * period_ns;
      ring_after_release = 0;
      while (ring_edge_ns(ring_after_release) <= release_ns)
        ring_after_release++;
      gap_ns = ring_edge_ns(ring_after_release) - release_ns;
      if (ring_after_release > last_bit + 2 && gap_ns >= 5.0 && gap_ns <= 35.0)
        break;
      clk_release++;
    end

    // Ring: ring_in_frame low at the first ring edge after rst_n rises and the broadcast run word from
    // the second, slot base 5 for the north block, then ring_rst_n alone for exactly 160 ns and the
    // broadcast position word in the same way
    last_bit = put_frame(ring_after_release + 1, 1, 0, 0, 0, 8'd1) - 1;
    last_bit = put_frame(last_bit + 8, 0, 1, 0, 3, 8'd5) - 1;
    ring_assert_alone = last_bit + 20;
    ring_release_alone = ring_assert_alone + 4;
    for (int i = ring_assert_alone; i < ring_release_alone; i++)
      bypass_ring_stimulus[i][2] = 1'b0;
    bypass_ring_stimulus[ring_release_alone][0] = 1'b0;
    last_bit = put_frame(ring_release_alone + 1, 1, 4, 0, 4, 8'd2) - 1;

    // clk: a word and a strobe at the first edge after rst_n rises, traffic for 40 edges, then
    // two accepted strobes, the first at least 1 us after the last ring word
    first_strobe = clk_release + STROBE_SPACING;
    while (clk_edge_ns(first_strobe) < ring_edge_ns(last_bit) + 1100.0)
      first_strobe++;
    second_strobe = first_strobe + STROBE_SPACING + 60;
    bypass_cycles = second_strobe + CHAIN_DEPTH + READOUT_DELAY + 12;
    bypass_ring_cycles = 0;
    while (ring_edge_ns(bypass_ring_cycles) < clk_edge_ns(bypass_cycles))
      bypass_ring_cycles++;
    if (bypass_cycles > BYPASS_MAX_CYCLES || bypass_ring_cycles > BYPASS_MAX_RING) begin
      fail("test mode run does not fit its arrays");
      bypass_cycles = 0;
      bypass_ring_cycles = 0;
      return;
    end

    for (int k = 0; k < bypass_cycles; k++) begin
      bypass_clk_stimulus[k] = {k < clk_assert || k >= clk_release, 2'b00, next_random(), 4'(next_random())};
      if (k >= clk_release - 20 && k <= clk_release + 40)
        bypass_clk_stimulus[k][37:36] = 2'(next_random());
    end
    bypass_clk_stimulus[clk_release - 1][37] = 1'b0;
    bypass_clk_stimulus[clk_release][37:36] = 2'b11;
    for (int k = first_strobe; k < first_strobe + 3; k++)
      bypass_clk_stimulus[k][37] = 1'b1;
    bypass_clk_stimulus[second_strobe][37] = 1'b1;

    // Strobes after the first accepted one and before the next are ignored and flagged
    strobe_ignored = 0;
    for (int k = clk_release + 1; k < first_strobe; k++)
      if (bypass_clk_stimulus[k][37] && !bypass_clk_stimulus[k-1][37])
        strobe_ignored = 1;

    // Chain: 0 in reset, no word or strobe before the first edge's inputs arrive, then six edges late
    for (int k = 0; k < bypass_cycles; k++) begin
      bypass_chain_mask[k] = '1;
      bypass_chain_expected[k] = '0;
      if (k < clk_assert)
        bypass_chain_check[k] = CHAIN_FREE;
      else if (k <= clk_release)
        bypass_chain_check[k] = CHAIN_ZERO;
      else if (k < clk_release + CHAIN_DEPTH)
        bypass_chain_check[k] = CHAIN_QUIET;
      else begin
        bypass_chain_check[k] = CHAIN_EXACT;
        bypass_chain_expected[k] = bypass_clk_stimulus[k - CHAIN_DEPTH][37:0];
      end
    end

    // Own words of the footprint between the strobes: the south block in slots 0 to 4, the north block
    // in slots 5 to 9, both at position 2 in the scene view. The terms were never written, so the
    // values and value_saturated are not checked.
    for (int slot = 0; slot < 10; slot++) begin
      edge_index = second_strobe + CHAIN_DEPTH + READOUT_DELAY + slot;
      if (slot % 5 < 4) begin
        word = {2'd2, 2'(slot % 5), 2'd0, 30'd0};
        bypass_chain_mask[edge_index] = {6'h3f, 30'd0};
      end
      else begin
        word = {2'd2, 2'd0, 2'd3, 8'd0, 5'd0, strobe_ignored, 4'd0, 4'd0, 4'd0, 4'hf};
        bypass_chain_mask[edge_index] = ~36'h0_0000_0f00;
      end
      bypass_chain_expected[edge_index] = {bypass_chain_expected[edge_index][37], 1'b1, word};
    end

    // Ring outputs from the first ring reset on
    for (int i = 0; i < bypass_ring_cycles; i++)
      bypass_ring_expected[i][1:0] = bypass_ring_stimulus[i][1:0];
    if (!forward_ring_bits() || !forward_ring_bits())
      fail("test mode run: a data bit is 1 where a forwarder first sees the frame low");
    for (int i = ring_assert; i < bypass_ring_cycles; i++)
      bypass_ring_expected[i][2] = 1'b1;
  endtask

  // clk side of the test mode run
  task automatic run_bypass_clk();
    logic [38:0] stimulus;
    logic [37:0] expected;
    logic [37:0] observed;
    logic [37:0] mask;
    for (int k = 0; k < bypass_cycles; k++) begin
      wait_until(clk_edge_ns(k) - 0.5 * period_ns);
      clk = 1'b0;
      stimulus = bypass_clk_stimulus[k];
      clk_rst_n = stimulus[38];
      fp_in = stimulus[37];
      ro_in_valid = stimulus[36];
      ro_in_data = stimulus[35:0];
      adc0_valid = 1'b0;
      adc0_data = '0;
      adc1_valid = 1'b0;
      adc1_data = '0;

      wait_until(clk_edge_ns(k) - 0.25 * period_ns);
      observed = {fp_out, ro_out_valid, ro_out_data};
      expected = bypass_chain_expected[k];
      case (bypass_chain_check[k])
        CHAIN_ZERO: begin
          bypass_chain_checks++;
          if (observed !== '0)
            fail($sformatf("test mode cycle %0d: chain outputs not 0 in reset, got valid %0d fp %0d data %09h",
                           k, ro_out_valid, fp_out, ro_out_data));
        end
        CHAIN_QUIET: begin
          bypass_chain_checks++;
          if (ro_out_valid !== 1'b0 || fp_out !== 1'b0)
            fail($sformatf("test mode cycle %0d: word or strobe before any input was taken, got valid %0d fp %0d",
                           k, ro_out_valid, fp_out));
        end
        CHAIN_EXACT: begin
          bypass_chain_checks++;
          mask = {2'b11, bypass_chain_mask[k]};
          if (expected[36] && bypass_chain_mask[k] != '1)
            bypass_words++;
          if (((observed ^ expected) & mask) !== '0)
            fail($sformatf("test mode cycle %0d: expected valid %0d fp %0d data %09h (mask %09h), got valid %0d fp %0d data %09h",
                           k, expected[36], expected[37], expected[35:0], bypass_chain_mask[k],
                           ro_out_valid, fp_out, ro_out_data));
        end
        default: ;
      endcase

      wait_until(clk_edge_ns(k));
      clk = 1'b1;
    end
  endtask

  // Ring side of the test mode run
  task automatic run_bypass_ring();
    logic [2:0] expected;
    for (int i = 0; i < bypass_ring_cycles; i++) begin
      wait_until(ring_edge_ns(i) - 20.0);
      ring_in_clk = 1'b0;
      ring_rst_n = bypass_ring_stimulus[i][2];
      ring_in_frame = bypass_ring_stimulus[i][1];
      ring_in_data = bypass_ring_stimulus[i][0];

      wait_until(ring_edge_ns(i) - 10.0);
      if (ring_out_clk !== 1'b0)
        fail($sformatf("test mode ring cycle %0d: ring_out_clk is not low with ring_in_clk", i));
      expected = bypass_ring_expected[i];
      if (expected[2]) begin
        bypass_ring_bits++;
        if (ring_out_frame !== expected[1] || ring_out_data !== expected[0])
          fail($sformatf("test mode ring cycle %0d: expected frame %0d data %0d, got frame %0d data %0d",
                         i, expected[1], expected[0], ring_out_frame, ring_out_data));
      end
      wait_until(ring_edge_ns(i));
      ring_in_clk = 1'b1;
      wait_until(ring_edge_ns(i) + 10.0);
      if (ring_out_clk !== 1'b1)
        fail($sformatf("test mode ring cycle %0d: ring_out_clk is not high with ring_in_clk", i));
    end
  endtask

  // Starts on the next clk period boundary, after a replayed case if there was one
  task automatic run_test_mode_reset();
    bypass_start_ns = $ceil($realtime / period_ns) * period_ns;
    test_mode = 1'b1;
    scan_en = 1'b0;
    clk_rst_n = 1'b1;
    ring_holds_rst_n = 1'b0;
    ring_rst_n = 1'b1;
    bypass_chain_checks = 0;
    bypass_words = 0;
    bypass_ring_bits = 0;
    plan_bypass_run();
    fork
      run_bypass_clk();
      run_bypass_ring();
    join
    if (bypass_words != 10)
      fail($sformatf("test mode run checked %0d own words, expected 10", bypass_words));
    $display("test mode: checked %0d chain cycles (%0d own words) and %0d ring bits over %0d cycles",
             bypass_chain_checks, bypass_words, bypass_ring_bits, bypass_cycles);
  endtask

  task automatic report();
    real samples [2];
    real rates [2];
    real span_us;
    int instance_index;
    int key;
    samples[0] = 0.0;
    samples[1] = 0.0;
    for (int i = 0; i < n_footprints && footprint_samples[i] != '1; i++) begin
      instance_index = footprint_samples[i][51:48];
      key = instance_index * 65536 + footprint_samples[i][47:32];
      if (instance_index <= 1 && lines_of_footprint.exists(key) && !bad_footprint.exists(key))
        samples[instance_index] += footprint_samples[i][31:0];
    end
    if (case_run) begin
      $display("checked %0d chain lines (%0d with the second of two allowed values, %0d slots), %0d pass-through cycles and %0d ring bits over %0d cycles",
               checked_lines, second_values, checked_slots, checked_passes, checked_ring_bits, n_cycles);
      $display("words checked: %0d of the south block, %0d of the north block, %0d from below",
               checked_by_source[0], checked_by_source[1], checked_by_source[2]);
    end

    // Each block serves its own ADC, so the figure is the rate of the slower block
    if (case_run && span_end > span_start) begin
      span_us = (span_end - span_start) * period_ns / 1000.0;
      rates[0] = samples[0] / span_us;
      rates[1] = samples[1] / span_us;
      $display("south block %0.2f MS/s, north block %0.2f MS/s", rates[0], rates[1]);
      $display("FIGURE sample_rate_msps %0.2f", rates[0] < rates[1] ? rates[0] : rates[1]);
      $display("FIGURE pair_sample_rate_msps %0.2f", rates[0] + rates[1]);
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
    adc0_data = '0;
    adc0_valid = 1'b0;
    adc1_data = '0;
    adc1_valid = 1'b0;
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
    foreach (checked_by_source[i])
      checked_by_source[i] = 0;
    checked_slots = 0;
    checked_passes = 0;
    second_values = 0;
    checked_ring_bits = 0;
    loaded = 0;
    clk_done = 0;
    ring_done = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.142;
    if (!$value$plusargs("test=%s", test_list)) begin
      $display("FAIL no +test=NAME given");
      $display("BENCH FAIL");
      $finish(0);
    end
    else if (!select_tests() || (case_run && !load_case())) begin
      $display("BENCH FAIL");
      $finish(0);
    end
    else begin
      loaded = 1;
      if (case_run)
        fork
          run_clk();
          run_ring();
        join
      if (bypass_run)
        run_test_mode_reset();
      report();
      $finish(0);
    end
  end

  // Watchdog
  initial begin
    real limit;
    #1;
    wait (loaded);
    limit = 0.0;
    if (case_run) begin
      limit = (n_cycles + WATCHDOG_MARGIN) * period_ns;
      if (limit < ring_offset_ns + 40.0 * (n_ring_cycles + 50))
        limit = ring_offset_ns + 40.0 * (n_ring_cycles + 50);
    end
    if (bypass_run)
      limit += (BYPASS_MAX_CYCLES + WATCHDOG_MARGIN) * period_ns;
    wait_until(limit);
    $display("FAIL watchdog at %0.1f ns, clk done %0d, ring done %0d", $realtime, clk_done, ring_done);
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
