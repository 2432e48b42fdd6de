`timescale 1ns / 1ps

module uoc_reset_state_tb;

  localparam real CORE_PERIOD  = 1.06667;
  localparam real RING_PERIOD  = 5.0;
  localparam int  RESET_EDGES  = 8;
  localparam int  WATCH_CYCLES = 240;
  localparam int  WINDOWS      = 48;
  localparam int  STREAM_LIMIT = 400;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // DEVICE PORTS
  logic         fetch_valid = 1'b0;
  logic         fetch_ready;
  logic [255:0] fetch_data = '0;
  logic [38:5]  fetch_va = '0;
  logic [3:0]   fetch_start = '0;
  logic [3:0]   fetch_end = 4'd15;
  logic [15:0]  fetch_asid = 16'd1;
  logic [1:0]   fetch_priv = 2'd1;
  logic         fetch_fault = 1'b0;
  logic         redirect_valid = 1'b0;
  logic [38:1]  redirect_pc = '0;
  logic [15:0]  redirect_asid = 16'd1;
  logic [1:0]   redirect_priv = 2'd1;
  logic         redirect_flush = 1'b0;
  logic [5:0]   uop_valid;
  logic         uop_ready = 1'b1;
  logic [383:0] uop_data;
  logic [38:1]  uop_pc;
  logic [7:0]   ring_in = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out;
  logic         ring_out_valid;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  uoc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_data     (fetch_data),
    .fetch_va       (fetch_va),
    .fetch_start    (fetch_start),
    .fetch_end      (fetch_end),
    .fetch_asid     (fetch_asid),
    .fetch_priv     (fetch_priv),
    .fetch_fault    (fetch_fault),
    .redirect_valid (redirect_valid),
    .redirect_pc    (redirect_pc),
    .redirect_asid  (redirect_asid),
    .redirect_priv  (redirect_priv),
    .redirect_flush (redirect_flush),
    .uop_valid      (uop_valid),
    .uop_ready      (uop_ready),
    .uop_data       (uop_data),
    .uop_pc         (uop_pc),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // WATCH
  // Each domain is out of reset from the second rising edge of its clock after its reset pin rises,
  // as the Resets section of the interface note states. Outputs are sampled a tenth of a period
  // after every rising edge from then on.
  bit core_out_of_reset = 1'b0;
  bit ring_out_of_reset = 1'b0;
  int core_edges_after_release = 0;
  int ring_edges_after_release = 0;
  int unknown_samples = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int accepted_windows = 0;
  int delivered_bundles = 0;

  task automatic report_unknown(string name, string value);
    if (unknown_samples < 10) begin
      $display("RESET STATE unknown %s = %s at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      core_edges_after_release++;
      if (core_edges_after_release >= 2) begin
        core_out_of_reset = 1'b1;
      end
    end
    if (core_out_of_reset) begin
      #(CORE_PERIOD / 10.0);
      core_samples++;
      if ($isunknown(fetch_ready)) begin
        report_unknown("fetch_ready", $sformatf("%b", fetch_ready));
      end
      if ($isunknown(uop_valid)) begin
        report_unknown("uop_valid", $sformatf("%b", uop_valid));
      end
      if ($isunknown({fetch_ready, uop_valid})) begin
        unknown_samples++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      ring_edges_after_release++;
      if (ring_edges_after_release >= 2) begin
        ring_out_of_reset = 1'b1;
      end
    end
    if (ring_out_of_reset) begin
      #(RING_PERIOD / 10.0);
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
        unknown_samples++;
      end
    end
  end

  // TRAFFIC
  // A redirect and a stream of windows of addi x0, x0, 0 (0x00000013) read the macros that nothing
  // has written, so unknown tags or ops reach the hit path.
  task automatic core_step(int count);
    repeat (count) begin
      @(posedge clk);
      #(CORE_PERIOD / 10.0);
    end
  endtask

  task automatic ring_send(logic [7:0] first, logic [7:0] second, logic [7:0] third);
    @(posedge ring_clk);
    #(RING_PERIOD / 10.0);
    ring_in_valid = 1'b1;
    ring_in = first;
    @(posedge ring_clk);
    #(RING_PERIOD / 10.0);
    ring_in = second;
    @(posedge ring_clk);
    #(RING_PERIOD / 10.0);
    ring_in = third;
    @(posedge ring_clk);
    #(RING_PERIOD / 10.0);
    ring_in_valid = 1'b0;
    ring_in = '0;
  endtask

  initial begin
    for (int parcel = 0; parcel < 16; parcel += 2) begin
      fetch_data[16 * parcel +: 32] = 32'h0000_0013;
    end

    // RESET
    repeat (RESET_EDGES) begin
      @(posedge ring_clk);
    end
    #(CORE_PERIOD * 0.3);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (core_out_of_reset && ring_out_of_reset);

    // IDLE, THEN A STREAM AND A RING READ
    core_step(16);
    fork
      begin
        redirect_pc = 38'h800;
        redirect_valid = 1'b1;
        core_step(1);
        redirect_valid = 1'b0;
        fetch_va = 34'h80;
        fetch_valid = 1'b1;
        for (int waited = 0; waited < STREAM_LIMIT && accepted_windows < WINDOWS; waited++) begin
          @(posedge clk);
          if (fetch_ready === 1'b1) begin
            accepted_windows++;
          end
          if (uop_valid[0] === 1'b1) begin
            delivered_bundles++;
          end
          #(CORE_PERIOD / 10.0);
          fetch_va = 34'h80 + 34'(accepted_windows);
        end
        fetch_valid = 1'b0;
      end
      begin
        ring_send(8'h80, 8'h00, 8'h00);
        ring_send(8'h80, 8'h02, 8'h00);
      end
    join
    core_step(WATCH_CYCLES);

    // VERDICT
    $display("RESET STATE %0d windows taken, %0d bundles seen", accepted_windows, delivered_bundles);
    $display("RESET STATE %0d bits of uop_data and %0d of ring_out unknown at the end", count_unknown_bits(uop_data),
             count_unknown_bits({376'd0, ring_out}));
    if (unknown_samples == 0 && core_samples > 0 && ring_samples > 0) begin
      $display("RESET STATE PASS no control output unknown in %0d core and %0d ring samples after reset", core_samples,
               ring_samples);
    end else begin
      $display("RESET STATE FAIL %0d of %0d core and ring samples after reset have an unknown control output",
               unknown_samples, core_samples + ring_samples);
    end
    $finish;
  end

  function automatic int count_unknown_bits(logic [383:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 384; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  // WATCHDOG
  initial begin
    #(RING_PERIOD * 400.0);
    $display("RESET STATE FAIL watchdog");
    $finish;
  end

endmodule
