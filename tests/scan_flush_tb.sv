// Scan shift check of a dbe netlist: every chain must return its input delayed by its length
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 8192;
  localparam real PERIOD = 40.0;
  localparam real RING_PHASE = 13.0;
  localparam int MAX_REPORTED = 5;

  // Ports
  logic clk;
  logic rst_n;
  logic ring_rst_n;
  logic [7:0] adc_data;
  logic adc_valid;
  logic scan_en;
  logic test_mode;
  wire [15:0] scan_in;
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

  // Shift mode, resets released
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    adc_data = '0;
    adc_valid = 1'b0;
    ro_in_data = '0;
    ro_in_valid = 1'b0;
    fp_in = 1'b0;
    ring_in_data = 1'b0;
    ring_in_frame = 1'b0;
  end

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_in_clk = 1'b0;
    #(RING_PHASE);
    forever #(PERIOD / 2) ring_in_clk = ~ring_in_clk;
  end

  // Chains from the tracer
  int length [CHAINS];
  bit [CHAINS-1:0] invert;
  bit [CHAINS-1:0] ring;
  bit [CHAINS-1:0] done;
  int longest;

  initial begin
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        $fatal(1, "FAIL no length for chain %0d", chain);
      if (value > MAX_LENGTH)
        $fatal(1, "FAIL chain %0d is longer than %0d", chain, MAX_LENGTH);
      length[chain] = value;
      invert[chain] = 1'b0;
      ring[chain] = 1'b0;
      if (value > 0) begin
        if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
          $fatal(1, "FAIL no inversion for chain %0d", chain);
        invert[chain] = value[0];
        if (!$value$plusargs($sformatf("ring%0d=%%d", chain), value))
          $fatal(1, "FAIL no clock for chain %0d", chain);
        ring[chain] = value[0];
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  wire [CHAINS-1:0] chain_clock;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    assign chain_clock[chain] = ring[chain] ? ring_in_clk : clk;

    // Stream: all 0, all 1 and 2 x length pseudo-random bits, then 0 to flush them out
    bit stream [MAX_LENGTH * 5];
    logic in_bit;
    logic [31:0] lfsr;
    int edges;
    int errors;
    int checked;
    bit expected;

    assign scan_in[chain] = in_bit;

    task automatic next_bit(input int index);
      if (index < length[chain]) begin
        stream[index] = 1'b0;
      end else if (index < 2 * length[chain]) begin
        stream[index] = 1'b1;
      end else if (index < 4 * length[chain]) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        stream[index] = lfsr[0];
      end else begin
        stream[index] = 1'b0;
      end
      in_bit = stream[index];
    endtask

    initial begin
      edges = 0;
      errors = 0;
      checked = 0;
      lfsr = 32'h1D872B41 ^ (chain * 32'h9E3779B9);
      in_bit = 1'b0;
      done[chain] = 1'b0;
      #1;
      if (length[chain] == 0)
        done[chain] = 1'b1;
      else
        next_bit(0);
    end

    // Rising edges are counted on their own, because the clock's start from X to 0 is a falling edge.
    always @(posedge chain_clock[chain])
      edges = edges + 1;

    // Judge the bit that the last rising edge put out, then drive the next one
    always @(negedge chain_clock[chain]) begin
      if (length[chain] > 0 && !done[chain] && edges > 0) begin
        if (edges >= length[chain]) begin
          expected = stream[edges - length[chain]] ^ invert[chain];
          checked = checked + 1;
          if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            if (errors <= MAX_REPORTED)
              $display("MISMATCH chain %0d shift %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
          end
        end
        if (edges == 5 * length[chain]) begin
          $display("RESULT chain %0d length %0d checked %0d errors %0d", chain, length[chain], checked, errors);
          done[chain] = 1'b1;
        end else begin
          next_bit(edges);
        end
      end
    end
  end

  // End and time-out
  initial begin
    #2;
    fork
      begin
        wait (&done);
        $display("END");
        $finish;
      end
      begin
        #((5 * longest + 10) * PERIOD + RING_PHASE);
        $display("FAIL time-out");
        $finish;
      end
    join
  end

endmodule
