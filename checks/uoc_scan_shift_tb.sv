`timescale 1ns / 1ps

module uoc_scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  CHAINS       = 8;
  localparam int  PATTERN      = 256;
  localparam int  LIMIT        = 1000;

  // SHIFT CLOCK
  // Both clocks shift in phase at 100 MHz, so the lockup latch of a chain that changes domain holds
  // each bit over the second half of the cycle.
  logic shift_clock = 1'b0;
  always #(SHIFT_PERIOD / 2.0) shift_clock = ~shift_clock;

  // DEVICE PORTS
  logic [5:0]   uop_valid;
  logic         fetch_ready;
  logic [383:0] uop_data;
  logic [38:1]  uop_pc;
  logic [7:0]   ring_out;
  logic         ring_out_valid;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  uoc dut (
    .clk            (shift_clock),
    .rst_n          (1'b1),
    .fetch_valid    (1'b0),
    .fetch_ready    (fetch_ready),
    .fetch_data     (256'd0),
    .fetch_va       (34'd0),
    .fetch_start    (4'd0),
    .fetch_end      (4'd15),
    .fetch_asid     (16'd0),
    .fetch_priv     (2'd0),
    .fetch_fault    (1'b0),
    .redirect_valid (1'b0),
    .redirect_pc    (38'd0),
    .redirect_asid  (16'd0),
    .redirect_priv  (2'd0),
    .redirect_flush (1'b0),
    .uop_valid      (uop_valid),
    .uop_ready      (1'b0),
    .uop_data       (uop_data),
    .uop_pc         (uop_pc),
    .ring_clk       (shift_clock),
    .ring_rst_n     (1'b1),
    .ring_in        (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAINS
  int lengths [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int chain_count;

  // PATTERN
  // Each chain takes its own maximal-length 16-bit sequence, so a bit that arrives a cycle early or
  // late, or from another chain, is caught.
  bit [15:0] state [CHAINS];
  bit        sent [CHAINS][LIMIT + PATTERN];
  int        cycle = 0;
  int        checked [CHAINS];
  int        first_miss [CHAINS];
  string     miss_text [CHAINS];

  function automatic bit [15:0] next_state(bit [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  initial begin
    chain_count = 0;
    longest = 0;
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $display("SCAN SHIFT FAIL no chain table (+chains=%0d)", chain_count);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string length_name;
      string invert_name;
      int length;
      int invert;
      length_name = $sformatf("length%0d=%%d", chain);
      invert_name = $sformatf("invert%0d=%%d", chain);
      length = 0;
      invert = 0;
      if (!$value$plusargs(length_name, length) || !$value$plusargs(invert_name, invert) || length < 1
          || length > LIMIT) begin
        $display("SCAN SHIFT FAIL chain %0d has no usable length in the chain table", chain);
        $finish;
      end
      lengths[chain] = length;
      inverted[chain] = invert[0];
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      state[chain] = 16'h1 + 16'(chain * 4099);
      checked[chain] = 0;
      first_miss[chain] = -1;
    end

    // SHIFT
    // scan_in changes at the falling edge and is taken at the rising one. After rising edge n the
    // last flop of a chain of length L holds the bit sent before edge n - L + 1.
    repeat (longest + PATTERN) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent_at;
        sent_at = cycle - lengths[chain];
        if (sent_at >= 0 && sent_at < PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][sent_at] ^ inverted[chain]) && first_miss[chain] < 0) begin
            first_miss[chain] = cycle;
            miss_text[chain] = $sformatf("bit %0d expected %b, scan_out %b", sent_at,
                                         sent[chain][sent_at] ^ inverted[chain], scan_out[chain]);
          end
        end
        sent[chain][cycle] = cycle < PATTERN ? state[chain][0] : 1'b0;
        scan_in[chain] = sent[chain][cycle];
        state[chain] = next_state(state[chain]);
      end
      cycle++;
    end
    @(negedge shift_clock);

    // VERDICT
    begin
      int passed;
      passed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_miss[chain] < 0 && checked[chain] == PATTERN) begin
          passed++;
          $display("SCAN SHIFT chain %0d: %0d bits through %0d flops", chain, checked[chain], lengths[chain]);
        end else if (first_miss[chain] < 0) begin
          $display("SCAN SHIFT chain %0d: only %0d of %0d bits checked", chain, checked[chain], PATTERN);
        end else begin
          $display("SCAN SHIFT chain %0d: failed at cycle %0d, %s", chain, first_miss[chain], miss_text[chain]);
        end
      end
      if (passed == CHAINS) begin
        $display("SCAN SHIFT PASS %0d of %0d chains in %0d shift cycles", passed, CHAINS, cycle);
      end else begin
        $display("SCAN SHIFT FAIL %0d of %0d chains in %0d shift cycles", passed, CHAINS, cycle);
      end
    end
    $finish;
  end

endmodule
