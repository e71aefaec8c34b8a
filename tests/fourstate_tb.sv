// Four-state reset check of dbe: no output may be unknown once the resets have acted
`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 7.142;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.0;
  localparam real RESET_AT = 30.0;
  localparam real RESET_LENGTH = 160.0;
  localparam int CYCLES_AFTER = 400;
  localparam int MAX_REPORTED = 20;

  // Ports
  logic clk;
  logic rst_n;
  logic ring_rst_n;
  logic [7:0] adc_data;
  logic adc_valid;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic [35:0] ro_in_data;
  logic ro_in_valid;
  logic fp_in;
  wire [35:0] ro_out_data;
  wire ro_out_valid;
  wire fp_out;
  logic ring_in_clk;
  logic ring_in_data;
  logic ring_in_frame;
  wire ring_out_clk;
  wire ring_out_data;
  wire ring_out_frame;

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

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_in_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_in_clk = ~ring_in_clk;
  end

  // Other inputs at 0, both resets low together for the shortest length
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    adc_data = '0;
    adc_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ro_in_data = '0;
    ro_in_valid = 1'b0;
    fp_in = 1'b0;
    ring_in_data = 1'b0;
    ring_in_frame = 1'b0;
    #(RESET_AT);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // Cycle rule: the resets have acted once each clock has risen twice with its
  // reset low. From then on every output is sampled at each falling edge of
  // clk, through the rest of the reset, the release and CYCLES_AFTER rising
  // edges of clk after the release.
  int clk_edges_in_reset;
  int ring_edges_in_reset;
  int clk_edges_after;
  bit judging;
  int samples;
  int unknown;
  real first_sample_ns;

  initial begin
    clk_edges_in_reset = 0;
    ring_edges_in_reset = 0;
    clk_edges_after = 0;
    judging = 0;
    samples = 0;
    unknown = 0;
    first_sample_ns = 0.0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      clk_edges_in_reset++;
    if (rst_n === 1'b1 && clk_edges_in_reset > 0)
      clk_edges_after++;
  end

  always @(posedge ring_in_clk)
    if (ring_rst_n === 1'b0)
      ring_edges_in_reset++;

  task automatic judge(input string name, input logic known, input string value);
    if (!known) begin
      unknown++;
      if (unknown <= MAX_REPORTED)
        $display("FAIL %s is %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (!judging && clk_edges_in_reset >= 2 && ring_edges_in_reset >= 2) begin
      judging = 1;
      first_sample_ns = $realtime;
    end
    if (judging) begin
      samples++;
      judge("ro_out_data", (^ro_out_data) !== 1'bx, $sformatf("%b", ro_out_data));
      judge("ro_out_valid", (^ro_out_valid) !== 1'bx, $sformatf("%b", ro_out_valid));
      judge("fp_out", (^fp_out) !== 1'bx, $sformatf("%b", fp_out));
      judge("ring_out_clk", (^ring_out_clk) !== 1'bx, $sformatf("%b", ring_out_clk));
      judge("ring_out_data", (^ring_out_data) !== 1'bx, $sformatf("%b", ring_out_data));
      judge("ring_out_frame", (^ring_out_frame) !== 1'bx, $sformatf("%b", ring_out_frame));
      judge("scan_out", (^scan_out) !== 1'bx, $sformatf("%b", scan_out));
    end
    if (clk_edges_after >= CYCLES_AFTER) begin
      if (unknown > MAX_REPORTED)
        $display("FAIL %0d more unknown samples not shown", unknown - MAX_REPORTED);
      if (samples == 0)
        $display("FAIL fourstate: the resets never acted, no output was judged");
      else if (unknown == 0)
        $display("PASS fourstate: every output known at %0d falling clk edges from %0.3f to %0.3f ns",
                 samples, first_sample_ns, $realtime);
      else
        $display("FAIL fourstate: %0d unknown output samples at %0d falling clk edges from %0.3f ns",
                 unknown, samples, first_sample_ns);
      $finish;
    end
  end

  // Watchdog
  initial begin
    #(RESET_AT + RESET_LENGTH + (CYCLES_AFTER + 100) * CLK_PERIOD);
    $display("FAIL fourstate: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
