`timescale 1ns / 1ps

module uoc_tb;
  import uoc_model_pkg::*;
  import uoc_program_pkg::*;

  // RING MAP
  localparam bit [7:0] REGISTER_ID             = 8'h00;
  localparam bit [7:0] REGISTER_CONTROL        = 8'h01;
  localparam bit [7:0] REGISTER_STATUS         = 8'h02;
  localparam bit [7:0] REGISTER_FAIL_SLOT_LOW  = 8'h03;
  localparam bit [7:0] REGISTER_FAIL_SLOT_HIGH = 8'h04;
  localparam bit [7:0] REGISTER_FAIL_TAG       = 8'h05;
  localparam bit [7:0] PACKET_WRITE            = 8'h40;
  localparam bit [7:0] PACKET_READ             = 8'h80;
  localparam bit [7:0] PACKET_RESPONSE         = 8'hc0;

  // LIMITS
  localparam int HIT_LATENCY_LIMIT = 6;
  localparam int BIST_TIMEOUT      = 20000;
  localparam real RING_PERIOD_NS   = 5.0;

  // CODE REGIONS
  localparam address_t WORKLOAD_BASE   = 39'h00_0010_0000;
  localparam int       WORKLOAD_BLOCKS = 448;
  localparam address_t MIXED_BASE      = 39'h00_0020_0000;
  localparam address_t STRAIGHT_BASE   = 39'h00_0030_0000;
  localparam address_t SPARE_BASE      = 39'h00_0038_0000;
  localparam address_t PRIVILEGE_BASE  = 39'h00_0040_0000;
  localparam address_t RANDOM_BASE     = 39'h00_0050_0000;
  localparam address_t HIGH_BASE       = 39'h7f_fff0_0000;
  localparam address_t BREAK_BASE      = 39'h00_0058_0000;
  localparam address_t CORNER_BASE     = 39'h00_005c_0000;
  localparam address_t SET_BASE        = 39'h00_0060_0000;
  localparam int       SET_REGIONS     = 12;
  localparam address_t LAST_WAY_BASE   = 39'h00_0070_0000;
  localparam address_t DRAIN_BASE      = 39'h00_0080_0000;
  localparam address_t LONE_BASE       = 39'h00_0090_0000;
  localparam address_t VICTIM_BASE     = 39'h00_00a0_0000;
  localparam int       DRAIN_REGIONS   = 16;
  localparam address_t STALL_BASE      = 39'h00_00b0_0000;
  localparam address_t RATE_REGION     = STALL_BASE;
  localparam int       RATE_LINES      = 64;
  localparam address_t SWEEP_REGION    = STALL_BASE + 39'h1000;
  localparam int       SWEEP_LINES     = 16;
  localparam address_t SHORT_REGION    = STALL_BASE + 39'h2000;
  localparam int       SHORT_LINES     = 6;
  localparam address_t NEW_LINES       = STALL_BASE + 39'h3000 + 39'(32 * SWEEP_LINES);
  localparam address_t GAP_REGIONS     = STALL_BASE + 39'h4000;
  localparam int       FILL_SET        = 30;
  localparam int       FILL_LEAD       = 6;
  localparam int       FILL_NEW        = 8;
  localparam int       GAP_LINE        = 5;
  localparam int       GAP_HOLD_END    = 40;
  localparam int       SHORT_STREAM    = 4;
  localparam int       SHORT_FROM_EDGE = 1;
  localparam int       SHORT_TO_EDGE   = 12;
  localparam address_t DUPLICATE_LINE  = 39'h00_0000_5000;
  localparam address_t DUPLICATE_JUMP  = 39'h00_0000_4ff8;
  localparam int       DUPLICATE_ASID  = 400;
  localparam address_t MIDBLOCK_LINE   = 39'h00_0000_3012;
  localparam address_t MIDBLOCK_JUMP   = 39'h00_0000_300a;

  // A stream that the instruction cache starts without a redirect, after the window of the one before
  typedef struct {
    address_t start;
    address_t last_block;
    bit [3:0] last_parcel;
    address_t limit;
  } segment_t;

  typedef enum {
    EVENT_NONE,
    EVENT_REDIRECT,
    EVENT_FLUSH
  } sweep_event_t;

  // CLOCKS AND RESETS
  real   period_ns = 1.06667;
  real   tick_ns = 0.106667;
  string test_name;
  logic  clk;
  logic  ring_clk;
  logic  rst_n;
  logic  ring_rst_n;

  // DEVICE PORTS
  logic         fetch_valid;
  logic         fetch_ready;
  logic [255:0] fetch_data;
  logic [38:5]  fetch_va;
  logic [3:0]   fetch_start;
  logic [3:0]   fetch_end;
  logic [15:0]  fetch_asid;
  logic [1:0]   fetch_priv;
  logic         fetch_fault;
  logic         redirect_valid;
  logic [38:1]  redirect_pc;
  logic [15:0]  redirect_asid;
  logic [1:0]   redirect_priv;
  logic         redirect_flush;
  logic [5:0]   uop_valid;
  logic         uop_ready;
  logic [383:0] uop_data;
  logic [38:1]  uop_pc;
  logic [7:0]   ring_in;
  logic         ring_in_valid;
  logic [7:0]   ring_out;
  logic         ring_out_valid;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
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

  // RUN STATE
  int unsigned cycle = '0;
  int          watchdog_cycles = '0;
  bit          finished = '0;
  bit          trace = '0;
  string       pass_name = "";

  task automatic fail(string reason);
    int first_end;
    if (!finished) begin
      finished = 1'b1;
      // The pass goes at the end of the first line, which is the line that the sign-off report quotes
      if (pass_name != "") begin
        first_end = reason.len();
        for (int i = reason.len() - 1; i >= 0; i--) begin
          if (reason[i] == "\n") begin
            first_end = i;
          end
        end
        reason = {reason.substr(0, first_end - 1), ", in the pass with ", pass_name,
                  reason.substr(first_end, reason.len() - 1)};
      end
      $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  // INSTRUCTION CACHE STATE
  bit        icache_active = '0;
  address_t  icache_block = '0;
  bit        icache_first = '0;
  bit [3:0]  icache_first_parcel = '0;
  bit [15:0] icache_asid = '0;
  bit [1:0]  icache_priv = '0;
  int        icache_gap_min = '0;
  int        icache_gap_max = '0;
  int        icache_latency = '0;
  int        icache_wait = '0;
  bit        icache_stop = '0;
  address_t  icache_stop_block = '0;
  bit [3:0]  icache_stop_end = '0;
  bit        window_shown = '0;
  segment_t  follow_on[$];
  segment_t  icache_follow[$];

  // RENAME STATE
  int ready_percent = '0;
  int ready_on = '0;
  int ready_off = '0;
  int ready_phase = '0;
  bit ready_low = '0;

  // BRANCH UNIT STATE
  bit        follow_jumps = '0;
  int        random_redirect_permille = '0;
  int        flush_permille = '0;
  address_t  targets[$];
  bit        jump_pending = '0;
  int        jump_delay = '0;
  address_t  jump_target = '0;
  bit        request_pending = '0;
  address_t  request_pc = '0;
  bit [15:0] request_asid = '0;
  bit [1:0]  request_priv = '0;
  bit        request_flush = '0;
  bit [15:0] stream_asid = '0;
  bit [1:0]  stream_priv = '0;

  // SCOREBOARD STATE
  bit           stream_open = '0;
  segment_t     expect_follow[$];
  segment_t     accept_follow[$];
  address_t     accept_end = '0;
  address_t     expect_pc = '0;
  bit [1:0]     expect_priv = '0;
  address_t     expect_limit = '0;
  int           stream_ops = '0;
  longint       total_ops = '0;
  int           redirects = '0;
  int unsigned  redirect_cycle = '0;
  bit           latency_open = '0;
  int           last_latency = '0;
  bit           held = '0;
  bit [5:0]     held_valid = '0;
  bit [383:0]   held_data = '0;
  bit [38:1]    held_pc = '0;
  bit           redirect_before = '0;
  bit           stream_started = '0;
  real          clk_edge_ns = 0.0;
  real          clk_step_ns = 0.0;
  int           core_low_edges = '0;
  bit           reset_first_window = '0;
  int           core_high_edges = '0;
  int           hits = '0;
  int           misses = '0;
  int           cross_bundle = '0;
  int           cross_window = '0;
  int           cross_stalled = '0;
  int           cross_back_to_back = '0;

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    tick_ns = period_ns / 10.0;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts off phase so that its edges drift against the core clock's.
  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // PORT RULES AND SCOREBOARD
  function automatic bit prefix(bit [5:0] valid);
    return valid == 6'b000000 || valid == 6'b000001 || valid == 6'b000011 || valid == 6'b000111
        || valid == 6'b001111 || valid == 6'b011111 || valid == 6'b111111;
  endfunction

  function automatic address_t pick_target();
    if (targets.size() == 0) begin
      return STRAIGHT_BASE;
    end
    return targets[$urandom_range(0, targets.size() - 1)];
  endfunction

  function automatic address_t stream_limit();
    if (icache_stop && icache_stop_end != 4'd15) begin
      return icache_stop_block + 39'(2 * int'(icache_stop_end) + 2);
    end
    return 39'd0;
  endfunction

  // A jal goes to its own target where code is written there, every other jump to a listed target
  function automatic address_t jump_destination(address_t pc, bit [63:0] data);
    bit [31:0] inst;
    address_t  destination;
    inst = data[31:0];
    if (inst[6:0] == OPCODE_JAL && data[46:44] == FUSION_NONE) begin
      destination = pc + {{18{inst[31]}}, inst[31], inst[19:12], inst[20], inst[30:21], 1'b0};
      if (written(destination)) begin
        return destination;
      end
    end
    return pick_target();
  endfunction

  task automatic check_bundle(bit [5:0] valid, bit [383:0] data, address_t pc);
    op_t       expected;
    bit [63:0] slot;
    for (int k = 0; k < 6; k++) begin
      if (!valid[k]) begin
        break;
      end
      slot = data[64 * k +: 64];
      expected = op_at(expect_pc, expect_priv, expect_limit);
      while ((!stream_open || !expected.valid) && expect_follow.size() != 0) begin
        stream_open = 1'b1;
        expect_pc = expect_follow[0].start;
        expect_limit = expect_follow[0].limit;
        void'(expect_follow.pop_front());
        expected = op_at(expect_pc, expect_priv, expect_limit);
      end
      if (!stream_open) begin
        fail($sformatf("op at %h delivered with no stream open: %s", pc, describe(slot)));
        return;
      end
      if (!expected.valid) begin
        fail($sformatf("op at %h delivered past the end of the stream: %s", pc, describe(slot)));
        return;
      end
      if (pc != expect_pc) begin
        fail($sformatf("slot %0d has pc %h, the stream continues at %h", k, pc, expect_pc));
        return;
      end
      if (slot != expected.data) begin
        fail($sformatf("slot %0d at %h\n  got      %s\n  expected %s", k, pc, describe(slot),
                       describe(expected.data)));
        return;
      end
      pc = pc + 39'(op_length(slot));
      expect_pc = expect_pc + 39'(expected.length);
      stream_ops++;
      total_ops++;
      if (expected.last) begin
        stream_open = 1'b0;
      end
      if (follow_jumps && !jump_pending && slot[35:32] == UNIT_JUMP && !slot[48]) begin
        jump_pending = 1'b1;
        jump_delay = $urandom_range(0, 4);
        jump_target = jump_destination(expected.pc, slot);
      end
    end
  endtask

  function automatic string core_edge_name();
    if (rst_n) begin
      return $sformatf("clk edge %0d after rst_n rose", core_high_edges);
    end
    return $sformatf("clk edge %0d with rst_n low", core_low_edges);
  endfunction

  // Everything is sampled at the rising edge and driven a fifth of a period later, so the design sees
  // stable inputs at each edge whatever the depth of its clock tree.
  always begin
    bit           sampled_redirect;
    address_t     sampled_target;
    bit [1:0]     sampled_priv;
    bit           sampled_window;
    bit [5:0]     sampled_valid;
    bit           sampled_ready;
    bit [383:0]   sampled_data;
    address_t     sampled_pc;
    bit           bundle;
    bit           reset_window;
    bit [255:0]   window;

    @(posedge clk);
    cycle++;
    clk_step_ns = $realtime - clk_edge_ns;
    clk_edge_ns = $realtime;
    sampled_redirect = redirect_valid === 1'b1;
    sampled_target = {redirect_pc, 1'b0};
    sampled_priv = redirect_priv;
    sampled_window = fetch_valid === 1'b1 && fetch_ready === 1'b1;
    sampled_valid = uop_valid;
    sampled_ready = uop_ready;
    sampled_data = uop_data;
    sampled_pc = {uop_pc, 1'b0};

    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    end

    // CORE RESET
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    reset_window = !rst_n || core_high_edges <= 2;
    if (reset_window) begin
      if (core_low_edges == 1) begin
        reset_first_window = fetch_valid === 1'b1;
      end

      // The instruction cache counts a window as sent wherever fetch_valid and fetch_ready are both high, and the
      // block in reset drops it, so that window is lost.
      if (sampled_window) begin
        fail($sformatf("window at %h taken at %s, where the block drops it", {fetch_va, 5'd0}, core_edge_name()));
      end
      if (fetch_ready !== 1'b0) begin
        fail($sformatf("fetch_ready is high at %s", core_edge_name()));
      end
      if (uop_valid !== 6'd0) begin
        fail($sformatf("uop_valid is high at %s", core_edge_name()));
      end
      stream_open = 1'b0;
      held = 1'b0;
      latency_open = 1'b0;
      redirect_before = 1'b0;
      jump_pending = 1'b0;
      stream_started = 1'b0;
    end else begin
      // EAST PORT RULES
      if (!prefix(sampled_valid)) begin
        fail($sformatf("uop_valid %06b is not a prefix", sampled_valid));
      end
      if (redirect_before && sampled_valid != 6'd0) begin
        fail("uop_valid is high in the cycle after a redirect");
      end
      if (held && !redirect_before) begin
        if (sampled_valid != held_valid || sampled_pc[38:1] != held_pc) begin
          fail($sformatf("bundle changed while uop_ready was low: valid %06b to %06b, pc %h to %h", held_valid,
                         sampled_valid, {held_pc, 1'b0}, sampled_pc));
        end
        for (int k = 0; k < 6; k++) begin
          if (held_valid[k] && sampled_data[64 * k +: 64] != held_data[64 * k +: 64]) begin
            fail($sformatf("slot %0d changed while uop_ready was low", k));
          end
        end
      end

      // HIT LATENCY
      if (latency_open && sampled_valid[0]) begin
        last_latency = int'(cycle - 1 - redirect_cycle);
        latency_open = 1'b0;
        if (last_latency <= HIT_LATENCY_LIMIT) begin
          hits++;
        end else begin
          misses++;
        end
      end

      // TRACE
      bundle = sampled_valid[0] && sampled_ready;
      if (trace && bundle) begin
        $display("cycle %0d: bundle %06b at %h", cycle, sampled_valid, sampled_pc);
      end
      if (trace && sampled_window) begin
        $display("cycle %0d: window %h, parcels %0d to %0d", cycle, {fetch_va, 5'd0}, fetch_start, fetch_end);
      end
      if (trace && sampled_redirect) begin
        $display("cycle %0d: redirect to %h", cycle, sampled_target);
      end

      // BUNDLE TRANSFER
      if (bundle) begin
        check_bundle(sampled_valid, sampled_data, sampled_pc);
      end
      held = sampled_valid[0] && !sampled_ready && !sampled_redirect;
      held_valid = sampled_valid;
      held_data = sampled_data;
      held_pc = sampled_pc[38:1];

      // REDIRECT
      if (sampled_redirect) begin
        if (bundle) begin
          cross_bundle++;
        end
        if (sampled_window) begin
          cross_window++;
        end
        if (sampled_valid[0] && !sampled_ready) begin
          cross_stalled++;
        end
        if (redirect_before) begin
          cross_back_to_back++;
        end
        redirects++;
        stream_started = 1'b1;
        redirect_cycle = cycle;
        latency_open = 1'b1;
        stream_open = 1'b1;
        stream_ops = 0;
        expect_pc = sampled_target;
        expect_priv = sampled_priv;
        expect_limit = stream_limit();
        expect_follow = follow_on;
        icache_follow = follow_on;
        if (follow_on.size() != 0) begin
          expect_limit = icache_stop_block + 39'(2 * int'(icache_stop_end) + 2);
        end else begin
          expect_follow = accept_follow;
        end
        if (accept_end != 39'd0) begin
          expect_limit = accept_end;
          expect_follow.delete();
        end
        jump_pending = 1'b0;
        icache_active = 1'b1;
        icache_block = {sampled_target[38:5], 5'd0};
        icache_first = 1'b1;
        icache_first_parcel = sampled_target[4:1];
        icache_asid = redirect_asid;
        icache_priv = sampled_priv;
        icache_wait = icache_latency;
        window_shown = 1'b0;
      end else if (sampled_window) begin
        // After reset the first window starts a stream without a redirect
        if (!stream_started) begin
          stream_started = 1'b1;
          stream_open = 1'b1;
          stream_ops = 0;
          expect_pc = {fetch_va, fetch_start, 1'b0};
          expect_priv = fetch_priv;
          expect_limit = fetch_end != 4'd15 ? {fetch_va, fetch_end, 1'b0} + 39'd2 : 39'd0;
        end
        window_shown = 1'b0;
        if (!fetch_fault && icache_stop && icache_block >= icache_stop_block && icache_follow.size() != 0) begin
          icache_block = {icache_follow[0].start[38:5], 5'd0};
          icache_first = 1'b1;
          icache_first_parcel = icache_follow[0].start[4:1];
          icache_stop_block = icache_follow[0].last_block;
          icache_stop_end = icache_follow[0].last_parcel;
          void'(icache_follow.pop_front());
        end else begin
          if (fetch_fault || (icache_stop && icache_block >= icache_stop_block)) begin
            icache_active = 1'b0;
          end
          icache_block = icache_block + 39'd32;
          icache_first = 1'b0;
        end
        icache_wait = $urandom_range(icache_gap_min, icache_gap_max);
      end
      redirect_before = sampled_redirect;
    end

    #(2.0 * tick_ns);

    // BRANCH UNIT
    redirect_valid = 1'b0;
    redirect_pc = 38'($urandom());
    redirect_asid = 16'($urandom());
    redirect_priv = 2'($urandom());
    redirect_flush = 1'($urandom());
    if (request_pending) begin
      redirect_valid = 1'b1;
      redirect_pc = request_pc[38:1];
      redirect_asid = request_asid;
      redirect_priv = request_priv;
      redirect_flush = request_flush;
      request_pending = 1'b0;
    end else if (!reset_window && jump_pending && jump_delay == 0) begin
      redirect_valid = 1'b1;
      redirect_pc = jump_target[38:1];
      redirect_asid = stream_asid;
      redirect_priv = stream_priv;
      redirect_flush = 1'b0;
      jump_pending = 1'b0;
    end else if (!reset_window && random_redirect_permille > 0
                 && $urandom_range(0, 999) < random_redirect_permille) begin
      redirect_valid = 1'b1;
      redirect_pc = 38'(pick_target() >> 1);
      redirect_asid = stream_asid;
      redirect_priv = stream_priv;
      redirect_flush = $urandom_range(0, 999) < flush_permille;
    end
    if (jump_pending && jump_delay > 0) begin
      jump_delay--;
    end

    // INSTRUCTION CACHE
    if (icache_active && !window_shown) begin
      if (icache_wait > 0) begin
        icache_wait--;
      end else if (!icache_stop || icache_block <= icache_stop_block) begin
        window_shown = 1'b1;
      end
    end
    fetch_valid = window_shown;
    if (window_shown) begin
      for (int p = 0; p < 16; p++) begin
        window[16 * p +: 16] = read16(icache_block + 39'(2 * p));
      end
      fetch_fault = window_faults(icache_block[38:5], icache_priv);
      fetch_data = fetch_fault ? {8{$urandom()}} : window;
      fetch_va = icache_block[38:5];
      fetch_start = icache_first ? icache_first_parcel : 4'd0;
      fetch_end = icache_stop && icache_block == icache_stop_block ? icache_stop_end : 4'd15;
      fetch_asid = icache_asid;
      fetch_priv = icache_priv;
    end else begin
      fetch_fault = 1'($urandom());
      fetch_data = {8{$urandom()}};
      fetch_va = 34'({$urandom(), $urandom()});
      fetch_start = 4'($urandom());
      fetch_end = 4'($urandom());
      fetch_asid = 16'($urandom());
      fetch_priv = 2'($urandom());
    end

    // RENAME
    if (ready_low) begin
      uop_ready = 1'b0;
    end else if (ready_off > 0) begin
      ready_phase = (ready_phase + 1) % (ready_on + ready_off);
      uop_ready = ready_phase < ready_on;
    end else begin
      uop_ready = $urandom_range(0, 99) < ready_percent;
    end
  end

  // RING MASTER
  bit [7:0]  ring_bytes[$];
  bit [23:0] ring_packets[$];
  int        ring_low_edges = 0;
  int        ring_high_edges = 0;
  bit        ring_in_before = 1'b0;
  real       ring_edge_ns = 0.0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_low_edges = 0;
      ring_high_edges++;
    end
    ring_edge_ns = $realtime;
    if (!ring_rst_n || ring_high_edges <= 3) begin
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is high at %s", ring_rst_n ?
                       $sformatf("ring_clk edge %0d after ring_rst_n rose", ring_high_edges) :
                       $sformatf("ring_clk edge %0d with ring_rst_n low", ring_low_edges)));
      end
      ring_bytes.delete();
    end else begin
      if (ring_high_edges >= 5 && ring_out_valid !== ring_in_before) begin
        fail("a ring byte did not leave one ring_clk cycle after it arrived");
      end
      if (ring_out_valid === 1'b1) begin
        ring_bytes.push_back(ring_out);
      end else if (ring_bytes.size() != 0) begin
        if (ring_bytes.size() != 3) begin
          fail($sformatf("ring packet of %0d bytes", ring_bytes.size()));
        end
        ring_packets.push_back({ring_bytes[0], ring_bytes[1], ring_bytes[2]});
        ring_bytes.delete();
      end
    end
    ring_in_before = ring_in_valid;
  end

  task automatic ring_transfer(bit [7:0] first, bit [7:0] second, bit [7:0] third, output bit [23:0] response);
    int waited;
    ring_packets.delete();
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b1;
    ring_in = first;
    @(posedge ring_clk);
    #1.0;
    ring_in = second;
    @(posedge ring_clk);
    #1.0;
    ring_in = third;
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in = 8'($urandom());
    waited = 0;
    while (ring_packets.size() == 0) begin
      @(posedge ring_clk);
      #1.0;
      waited++;
      if (waited > 8) begin
        fail($sformatf("no ring packet came back for %02h %02h %02h", first, second, third));
      end
    end
    response = ring_packets.pop_front();
  endtask

  task automatic ring_write(bit [7:0] address, bit [7:0] data);
    bit [23:0] response;
    ring_transfer(PACKET_WRITE, address, data, response);
    if (response != {PACKET_RESPONSE, address, data}) begin
      fail($sformatf("ring write %02h of %02h answered %06h", address, data, response));
    end
  endtask

  task automatic ring_read(bit [7:0] address, output bit [7:0] data);
    bit [23:0] response;
    ring_transfer(PACKET_READ, address, 8'($urandom()), response);
    if (response[23:8] != {PACKET_RESPONSE, address}) begin
      fail($sformatf("ring read %02h answered %06h", address, response));
    end
    data = response[7:0];
  endtask

  task automatic ring_expect(bit [7:0] address, bit [7:0] expected, string what);
    bit [7:0] data;
    ring_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register %02h reads %02h, expected %02h", what, address, data, expected));
    end
  endtask

  task automatic ring_pass(bit [7:0] first, bit [7:0] second, bit [7:0] third, bit [23:0] expected);
    bit [23:0] response;
    ring_transfer(first, second, third, response);
    if (response != expected) begin
      fail($sformatf("ring packet %02h %02h %02h left as %06h, expected %06h", first, second, third, response,
                     expected));
    end
  endtask

  // HELPERS
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(tick_ns);
    end
  endtask

  task automatic set_context(bit [15:0] asid, bit [1:0] priv);
    stream_asid = asid;
    stream_priv = priv;
  endtask

  task automatic fetch_rate(int gap_min, int gap_max);
    icache_gap_min = gap_min;
    icache_gap_max = gap_max;
  endtask

  task automatic stop_fetch(address_t last_block, bit [3:0] last_parcel = 4'd15);
    icache_stop = 1'b1;
    icache_stop_block = {last_block[38:5], 5'd0};
    icache_stop_end = last_parcel;
  endtask

  task automatic ready_random(int percent);
    ready_low = 1'b0;
    ready_off = 0;
    ready_percent = percent;
  endtask

  task automatic ready_pattern(int on, int off);
    ready_low = 1'b0;
    ready_on = on;
    ready_off = off;
    ready_phase = 0;
  endtask

  task automatic quiet_branch_unit();
    follow_jumps = 1'b0;
    random_redirect_permille = 0;
    flush_permille = 0;
    jump_pending = 1'b0;
  endtask

  task automatic redirect(address_t pc, bit flush = 1'b0);
    int previous;
    int waited;
    previous = redirects;
    request_pending = 1'b1;
    request_pc = pc;
    request_asid = stream_asid;
    request_priv = stream_priv;
    request_flush = flush;
    waited = 0;
    while (redirects == previous) begin
      step();
      waited++;
      if (waited > 4) begin
        fail($sformatf("redirect to %h was not sampled", pc));
      end
    end
  endtask

  task automatic wait_ops(int count, int limit, string what);
    int waited;
    waited = 0;
    while (stream_ops < count) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d ops after %0d cycles", what, stream_ops, count, limit));
      end
    end
  endtask

  task automatic wait_quiet(int quiet);
    longint previous;
    int     still;
    still = 0;
    while (still < quiet) begin
      previous = total_ops;
      step();
      still = total_ops == previous ? still + 1 : 0;
    end
  endtask

  task automatic measure(address_t pc, output int latency, input bit flush = 1'b0);
    int waited;
    redirect(pc, flush);
    waited = 0;
    while (latency_open) begin
      step();
      waited++;
      if (waited > 400) begin
        fail($sformatf("no op after a redirect to %h", pc));
      end
    end
    latency = last_latency;
  endtask

  task automatic expect_hit(address_t pc, string what);
    int latency;
    measure(pc, latency);
    if (latency > HIT_LATENCY_LIMIT) begin
      fail($sformatf("%s: redirect to %h missed (latency %0d)", what, pc, latency));
    end
  endtask

  task automatic expect_miss(address_t pc, string what, bit flush = 1'b0);
    int latency;
    measure(pc, latency, flush);
    if (latency <= HIT_LATENCY_LIMIT) begin
      fail($sformatf("%s: redirect to %h hit (latency %0d)", what, pc, latency));
    end
  endtask

  // Decodes a region at a slow fetch rate so that every line is filled
  task automatic warm(address_t start, int ops, bit flush = 1'b0);
    fetch_rate(3, 3);
    redirect(start, flush);
    wait_ops(ops, ops * 6 + 200, $sformatf("warming %h", start));
    step(40);
    fetch_rate(0, 0);
  endtask

  function automatic int count_ops(address_t start, address_t limit);
    op_queue_t ops;
    ops = stream(start, stream_priv, 100000, limit);
    return ops.size();
  endfunction

  // Ops that a redirect to start must deliver, up to count. Where the target hits, stream mode may stop after the
  // first line that ends in a jump, and build mode goes on past it.
  function automatic int required_ops(address_t start, address_t limit, int count);
    line_queue_t found;
    int          total;
    found = lines(start, stream_priv, 100000, limit);
    total = 0;
    foreach (found[i]) begin
      total += found[i].count;
      if (found[i].jump || total >= count) begin
        break;
      end
    end
    return total < count ? total : count;
  endfunction

  // STREAM BREAKS
  function automatic segment_t segment(address_t start, address_t last_block, bit [3:0] last_parcel);
    segment_t result;
    result.start = start;
    result.last_block = {last_block[38:5], 5'd0};
    result.last_parcel = last_parcel;
    result.limit = result.last_block + 39'(2 * int'(last_parcel) + 2);
    return result;
  endfunction

  // Segments are laid out upwards from start. Each ends with fetch_end below 15 or before a gap of one to three
  // blocks, and after a short window the next segment may start in the next block or later in the same block.
  function automatic void plan_breaks(address_t start, int count, int first_blocks, output segment_t chain[$]);
    address_t block;
    int       first;
    int       blocks;
    int       last;
    chain.delete();
    block = {start[38:5], 5'd0};
    first = $urandom_range(0, 15);
    for (int i = 0; i < count; i++) begin
      blocks = i == 0 && first_blocks > 0 ? first_blocks : $urandom_range(1, 3);
      last = $urandom_range(0, 1) == 0 ? 15 : $urandom_range(0, 14);
      if (blocks == 1 && last < first) begin
        last = first;
      end
      chain.push_back(segment(block + 39'(2 * first), block + 39'(32 * (blocks - 1)), 4'(last)));
      block = block + 39'(32 * (blocks - 1));
      if (last < 14 && $urandom_range(0, 3) == 0) begin
        first = $urandom_range(last + 1, 15);
      end else begin
        block = block + 39'(32 * (last == 15 ? $urandom_range(2, 4) : $urandom_range(1, 3)));
        first = $urandom_range(0, 15);
      end
    end
  endfunction

  // A chain that starts in stream mode may stop after a cached line ending in a jump. stop is then the end of that
  // line, and the scoreboard expects nothing after it.
  task automatic run_breaks(segment_t chain[$], bit flush, int stall, string what, address_t stop = 39'd0);
    int total;
    total = 0;
    foreach (chain[i]) begin
      total += count_ops(chain[i].start, chain[i].limit);
    end
    if (stop != 39'd0) begin
      total = count_ops(chain[0].start, stop);
    end
    stop_fetch(chain[0].last_block, chain[0].last_parcel);
    follow_on = chain[1:$];
    accept_end = stop;
    if (stall > 0) begin
      ready_low = 1'b1;
    end
    redirect(chain[0].start, flush);
    follow_on.delete();
    accept_end = 39'd0;
    if (stall > 0) begin
      step(stall);
      ready_low = 1'b0;
    end
    wait_ops(total, total * 8 + 400, what);
    wait_quiet(20);
    if (stream_ops != total) begin
      fail($sformatf("%s: %0d ops delivered for %0d", what, stream_ops, total));
    end
  endtask

  // Each line ends where its stream ends, so a replay from a line start stops at its segment's end. Stream mode stops
  // only after a jump, though, so where the next segment starts at the very next parcel its first line is found and
  // the replay runs on through it. The scoreboard accepts those segments after the one sent.
  task automatic replay_breaks(segment_t chain[$], string what);
    line_queue_t found;
    foreach (chain[i]) begin
      found = lines(chain[i].start, stream_priv, 100, chain[i].limit);
      stop_fetch(chain[i].last_block, chain[i].last_parcel);
      accept_follow.delete();
      for (int k = i + 1; k < chain.size() && chain[k].start == chain[k - 1].limit; k++) begin
        accept_follow.push_back(chain[k]);
      end
      foreach (found[j]) begin
        redirect(found[j].start);
        wait_ops(found[j].count, 300, $sformatf("%s, line at %h", what, found[j].start));
      end
    end
    accept_follow.delete();
    wait_quiet(20);
  endtask

  // End of the first complete line from start that ends in a jump before cached_end, or 0 where there is none
  function automatic address_t jump_stop(address_t start, address_t cached_end);
    line_queue_t found;
    op_queue_t   ops;
    found = lines(start, stream_priv, 100, cached_end);
    foreach (found[i]) begin
      if (found[i].jump) begin
        ops = stream(found[i].start, stream_priv, found[i].count, cached_end);
        return ops[ops.size() - 1].pc + 39'(ops[ops.size() - 1].length);
      end
    end
    return 39'd0;
  endfunction

  // SETS AND WAYS
  // Region r holds one straight line in every set, and regions lie 4 KB apart, so that a stream running off the
  // end of one decodes filler code and no line of another region.
  function automatic address_t set_line(int region, int set);
    return SET_BASE + 39'(region * 4096) + 39'(32 * set);
  endfunction

  task automatic fill_region(int region, bit flush = 1'b0);
    stop_fetch(set_line(region, 63));
    warm(set_line(region, 0), 512, flush);
  endtask

  task automatic check_region(int region, string what);
    stop_fetch(set_line(region, 63));
    for (int set = 0; set < 64; set++) begin
      expect_hit(set_line(region, set), $sformatf("%s, set %0d", what, set));
    end
    wait_quiet(10);
  endtask

  // REPLACEMENT REFERENCE
  // One set of the line cache under the rules of the plan: a fill takes an invalid way where the set has one,
  // alternating between the two tag macros while both halves have one, and otherwise the way that a tree pseudo-LRU
  // of 7 bits points at. Fills and hits both touch the tree. The plan leaves open which invalid way of a half a fill
  // takes and at which half the alternation stands, so the reference follows every choice and keeps the ones that
  // agree with what the ports show.
  typedef struct {
    int       line[8];
    bit [7:0] valid;
    bit [6:0] tree;
    bit       next_half;
  } set_model_t;

  set_model_t set_models[$];

  // Hit orders that end in either half, each run in two sets
  localparam int VICTIM_ORDERS[2][8] = '{'{2, 7, 0, 5, 6, 1, 4, 3}, '{5, 0, 3, 6, 1, 4, 7, 2}};
  localparam int VICTIM_SETS[2] = '{14, 49};
  int            victim_set = 0;

  // Bit 0 points at the half to replace, bit 1 + h at the pair in half h, bit 3 + q at the way in pair q. A touch
  // points every bit on the way's path away from it.
  function automatic bit [6:0] tree_touch(bit [6:0] tree, int way);
    bit [6:0] result;
    result = tree;
    result[0] = way < 4;
    result[1 + way / 4] = (way / 2) % 2 == 0;
    result[3 + way / 2] = way % 2 == 0;
    return result;
  endfunction

  function automatic int tree_victim(bit [6:0] tree);
    int half;
    int pair;
    half = int'(tree[0]);
    pair = int'(tree[1 + half]);
    return 4 * half + 2 * pair + int'(tree[3 + 2 * half + pair]);
  endfunction

  function automatic set_model_t placed(set_model_t model, int way, int line_number);
    set_model_t result;
    result = model;
    result.line[way] = line_number;
    result.valid[way] = 1'b1;
    result.tree = tree_touch(model.tree, way);
    return result;
  endfunction

  function automatic int way_of(set_model_t model, int line_number);
    for (int way = 0; way < 8; way++) begin
      if (model.valid[way] && model.line[way] == line_number) begin
        return way;
      end
    end
    return -1;
  endfunction

  function automatic void model_flush();
    set_model_t model;
    set_models.delete();
    model.valid = '0;
    model.tree = '0;
    for (int half = 0; half < 2; half++) begin
      model.next_half = 1'(half);
      set_models.push_back(model);
    end
  endfunction

  function automatic void model_fill(int line_number);
    set_model_t next[$];
    set_model_t model;
    bit         low_free;
    bit         high_free;
    int         half;
    foreach (set_models[i]) begin
      model = set_models[i];
      low_free = model.valid[3:0] != 4'hf;
      high_free = model.valid[7:4] != 4'hf;
      if (low_free || high_free) begin
        half = low_free && high_free ? int'(model.next_half) : int'(high_free);
        if (low_free && high_free) begin
          model.next_half = !model.next_half;
        end
        for (int way = 4 * half; way < 4 * half + 4; way++) begin
          if (!model.valid[way]) begin
            next.push_back(placed(model, way, line_number));
          end
        end
      end else begin
        next.push_back(placed(model, tree_victim(model.tree), line_number));
      end
    end
    set_models = next;
  endfunction

  function automatic void model_hit(int line_number);
    foreach (set_models[i]) begin
      set_models[i].tree = tree_touch(set_models[i].tree, way_of(set_models[i], line_number));
    end
  endfunction

  function automatic address_t victim_line(int line_number);
    return VICTIM_BASE + 39'(32 * victim_set) + 39'(2048 * line_number);
  endfunction

  // Decodes a new line into the set, where it is always filled
  task automatic victim_fill(int line_number, bit flush = 1'b0);
    stop_fetch(victim_line(line_number));
    warm(victim_line(line_number), 8, flush);
    wait_quiet(10);
    model_fill(line_number);
  endtask

  // A lookup of one line of the set, which keeps the reference choices that predict its outcome. A line that misses
  // is decoded again and filled.
  task automatic victim_probe(int line_number, string what);
    int         latency;
    bit         hit;
    set_model_t kept[$];
    stop_fetch(victim_line(line_number));
    measure(victim_line(line_number), latency);
    hit = latency <= HIT_LATENCY_LIMIT;
    wait_ops(8, 200, $sformatf("%s, line %0d", what, line_number));
    wait_quiet(20);
    foreach (set_models[i]) begin
      if ((way_of(set_models[i], line_number) >= 0) == hit) begin
        kept.push_back(set_models[i]);
      end
    end
    if (kept.size() == 0 && hit) begin
      fail($sformatf("%s: line %0d at %h hit, which no tree pseudo-LRU with invalid ways first gives", what,
                     line_number, victim_line(line_number)));
    end
    if (kept.size() == 0 && !hit) begin
      fail($sformatf("%s: line %0d at %h missed, which no tree pseudo-LRU with invalid ways first gives", what,
                     line_number, victim_line(line_number)));
    end
    set_models = kept;
    if (hit) begin
      model_hit(line_number);
    end else begin
      model_fill(line_number);
    end
  endtask

  // DUPLICATE FILLS
  function automatic bit [31:0] add32(int index);
    return encode_r(7'h00, 5'(index + 9), 5'(index + 17), 3'd0, 5'(index + 1), OPCODE_OP);
  endfunction

  // Eight adds from line, and ahead of it an add and a jal at jump, so that a stream from jump builds a jump line and
  // runs on into the line at line
  function automatic void write_duplicate_code(address_t line, address_t jump);
    for (int i = 0; i < 8; i++) begin
      write32(line + 39'(4 * i), add32(i));
    end
    write32(jump, add32(8));
    write32(jump + 39'd4, encode_j(21'd256, 5'd0));
  endfunction

  // A lookup that must hit and give the whole cached line, with the windows that the caller has planned. The bench
  // does not require stream mode to stop after a line that ends in a jump, so only other lines are counted exactly.
  task automatic expect_cached_line(address_t start, string what);
    line_queue_t found;
    found = lines(start, stream_priv, 1, 39'd0);
    expect_hit(start, what);
    wait_ops(found[0].count, 100, what);
    wait_quiet(20);
    if (!found[0].jump && stream_ops != found[0].count) begin
      fail($sformatf("%s: %0d ops delivered for a line of %0d", what, stream_ops, found[0].count));
    end
  endtask

  // BIST
  task automatic poll_done(bit level, int unsigned start, output bit [7:0] status);
    forever begin
      ring_read(REGISTER_STATUS, status);
      if (status[0] == level) begin
        break;
      end
      if (cycle - start > BIST_TIMEOUT) begin
        fail($sformatf("bist_done did not reach %0d", level));
      end
    end
  endtask

  task automatic run_bist(output int cycles, output bit [7:0] status, output bit [7:0] low, output bit [7:0] high,
                          output bit [7:0] tag);
    int unsigned start;
    bit [7:0]    cleared;
    start = cycle;
    ring_write(REGISTER_CONTROL, 8'h03);
    poll_done(1'b1, start, status);
    ring_read(REGISTER_FAIL_SLOT_LOW, low);
    cycles = int'(cycle - start);
    ring_read(REGISTER_FAIL_SLOT_HIGH, high);
    ring_read(REGISTER_FAIL_TAG, tag);
    ring_write(REGISTER_CONTROL, 8'h01);
    poll_done(1'b0, cycle, cleared);
  endtask

  // Region r of one-block streams, one in each even set, each block two lines of eight c.li
  function automatic void plan_drain(int region, output segment_t blocks[$]);
    address_t block;
    blocks.delete();
    for (int set = 0; set < 64; set += 2) begin
      block = DRAIN_BASE + 39'(region * 4096) + 39'(32 * set);
      for (int i = 0; i < 16; i++) begin
        write16(block + 39'(2 * i), {3'b010, 1'($urandom()), 5'($urandom_range(1, 31)), 5'($urandom()), 2'b01});
      end
      blocks.push_back(segment(block, block, 4'd15));
    end
  endfunction

  // Decodes streams of complete lines in even sets until bist_done reads 1, so that some line is offered in the
  // cycles around the end of the run, whatever their timing. The macros still hold March data in the drain
  // cycles, and a fill then would set a valid bit over the checkerboard.
  task automatic decode_until_done(output bit [7:0] status);
    bit       done_seen;
    int       iteration;
    segment_t blocks[$];
    done_seen = 1'b0;
    iteration = 0;
    ready_random(100);
    fetch_rate(0, 0);
    fork
      begin
        poll_done(1'b1, cycle, status);
        done_seen = 1'b1;
      end
      while (!done_seen) begin
        plan_drain(iteration % DRAIN_REGIONS, blocks);
        stop_fetch(blocks[0].last_block);
        follow_on = blocks[1:$];
        redirect(blocks[0].start);
        follow_on.delete();
        wait_ops(16 * blocks.size(), 2000, "streams decoded at the end of BIST");
        iteration++;
      end
    join
  endtask

  // A way left valid over March data holds the checkerboard. In an even set every field of its tag entry reads
  // 0101, so the start PC has 0x5555555 above the set and parcel 5, ASID 0x5555 and supervisor privilege.
  task automatic expect_no_checkerboard(string what);
    address_t  pc;
    bit [15:0] asid;
    bit [1:0]  priv;
    asid = stream_asid;
    priv = stream_priv;
    set_context(16'h5555, 2'd1);
    for (int set = 0; set < 64; set += 2) begin
      pc = {28'h555_5555, 6'(set), 4'h5, 1'b0};
      stop_fetch(pc);
      expect_miss(pc, $sformatf("%s, checkerboard entry of set %0d", what, set));
    end
    wait_quiet(10);
    set_context(asid, priv);
  endtask

  task automatic check_bist(string what, bit [7:0] status, bit [7:0] low, bit [7:0] high, bit [7:0] tag,
                            bit [23:0] expected_fail);
    bit [7:0] expected_status;
    expected_status = expected_fail != 0 ? 8'h05 : 8'h01;
    if (status != expected_status || {tag, high, low} != expected_fail) begin
      fail($sformatf("%s: status %02h fail %02h %02h %02h, expected status %02h fail %06h", what, status, tag, high,
                     low, expected_status, expected_fail));
    end
  endtask

  // A fault that appears only during one March element. The March starts about 25 cycles into the CONTROL write, so
  // a window from cycle 120 to 620 of the write covers every read of the tag macros in element 1 and one from 520 to
  // 1,400 every read in element 2, with no read of another element in either.
  task automatic run_bist_late_fault(string macro, int fault_bit, bit fault_value, int from, int to,
                                     output bit [7:0] status, output bit [7:0] low, output bit [7:0] high,
                                     output bit [7:0] tag);
    int cycles;
    uoc_fault_pkg::fault_instance = "";
    fork
      run_bist(cycles, status, low, high, tag);
      begin
        step(from);
        uoc_fault_pkg::fault_instance = macro;
        uoc_fault_pkg::fault_bit = fault_bit;
        uoc_fault_pkg::fault_value = fault_value;
        step(to - from);
        uoc_fault_pkg::fault_instance = "";
      end
    join
  endtask

  // CORE RESET PULSE
  // The reset falls and rises away from the clock edges, as an asynchronous reset does.
  task automatic core_reset_pulse(int cycles);
    step();
    #(period_ns * 0.3);
    rst_n = 1'b0;
    step(cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // Returns just after the second edge after the release, so that what is driven now is sampled at the third
  task automatic after_core_release();
    while (!rst_n || core_high_edges < 2) begin
      @(posedge clk);
      #(tick_ns);
    end
  endtask

  task automatic icache_off();
    icache_active = 1'b0;
    window_shown = 1'b0;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(posedge ring_clk);
    #1.7;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #1.7;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
  endtask

  // END OF A MARCH
  // A March requested while rename holds up a hit starts only once that hit has loaded its line, so it starts at a
  // core edge that the bench picks by releasing rename. Its end then moves against ring_clk in fractions of a ring
  // cycle from one pass to the next, which a March requested by a ring write alone cannot do.
  localparam real RING_RESET_NS = 11.3;     // over two ring_clk edges
  localparam real READS_AFTER_NS = 300.0;   // after the calibrated done read, well past the end of the March

  real march_done_ns = 0.0;                 // release to the first STATUS read with done, in the calibration
  int  march_passes = 0;

  function automatic real ring_phase(real at_ns);
    real since;
    since = at_ns - ring_edge_ns;
    return since - RING_PERIOD_NS * $floor(since / RING_PERIOD_NS);
  endfunction

  // Phases of the release against ring_clk, spread so that any run of passes covers the ring cycle
  function automatic real march_phase(int pass);
    real turn;
    turn = 0.618034 * real'(pass + 1);
    return 4.9 * (turn - $floor(turn));
  endfunction

  task automatic wait_until(real at_ns);
    if ($realtime < at_ns) begin
      #(at_ns - $realtime);
    end
  endtask

  // Warms 16 lines, stalls their replay, requests BIST and lets rename go at the first core edge that comes
  // phase_ns to phase_ns + 0.1 ns after a ring_clk edge, which is returned. Slot macro 5 reads bit 7 as 1 from 200
  // cycles after the release, when the March owns the macros and no hit can read it, to the end of the pass.
  task automatic march_start(real phase_ns, output real release_ns);
    int unsigned release_cycle;
    int          waited;
    int          expected;
    uoc_fault_pkg::fault_instance = "";
    quiet_branch_unit();
    stop_fetch(STRAIGHT_BASE + 39'h1e0);
    warm(STRAIGHT_BASE, 128, 1'b1);
    wait_quiet(10);
    ready_random(100);
    redirect(STRAIGHT_BASE);
    step(8);
    ready_low = 1'b1;
    ring_write(REGISTER_CONTROL, 8'h03);
    step(20);
    waited = 0;
    while (ring_phase(clk_edge_ns + clk_step_ns) < phase_ns || ring_phase(clk_edge_ns + clk_step_ns) >= phase_ns + 0.1)
    begin
      step();
      waited++;
      if (waited > 300) begin
        fail($sformatf("no core edge came %0.2f ns after a ring_clk edge", phase_ns));
      end
    end
    release_ns = clk_edge_ns + clk_step_ns;
    release_cycle = cycle + 1;
    ready_random(100);
    expected = count_ops(STRAIGHT_BASE, STRAIGHT_BASE + 39'h200);
    wait_ops(expected, 2000, "stream held up by the BIST request");
    wait_quiet(10);
    if (stream_ops != expected) begin
      fail($sformatf("%0d ops delivered for %0d in the stream held up by the BIST request", stream_ops, expected));
    end
    if (cycle > release_cycle + 600) begin
      fail("the stream held up by the BIST request left no time to fault the macro before the March reads it");
    end
    while (cycle < release_cycle + 200) begin
      step();
    end
    uoc_fault_pkg::fault_instance = "u_slot_ram_05";
    uoc_fault_pkg::fault_bit = 7;
    uoc_fault_pkg::fault_value = 1'b1;
  endtask

  task automatic ring_reset_at(real fall_ns);
    if ($realtime > fall_ns) begin
      fail("the ring reset of the pass comes after the point it was placed at");
    end
    wait_until(fall_ns);
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic expect_reset_values(string what);
    ring_expect(REGISTER_CONTROL, 8'h01, what);
    ring_expect(REGISTER_STATUS, 8'h00, what);
    ring_expect(REGISTER_FAIL_SLOT_LOW, 8'h00, what);
    ring_expect(REGISTER_FAIL_SLOT_HIGH, 8'h00, what);
    ring_expect(REGISTER_FAIL_TAG, 8'h00, what);
    ring_expect(REGISTER_STATUS, 8'h00, what);
  endtask

  // The fault is taken off, so a copy left from the March before shows as a wrong result
  task automatic clean_bist(string what);
    int       cycles;
    bit [7:0] status;
    bit [7:0] low;
    bit [7:0] high;
    bit [7:0] tag;
    uoc_fault_pkg::fault_instance = "";
    run_bist(cycles, status, low, high, tag);
    check_bist(what, status, low, high, tag, 24'd0);
  endtask

  task automatic read_results(output bit [7:0] status, output bit [7:0] low, output bit [7:0] high,
                              output bit [7:0] tag);
    ring_read(REGISTER_STATUS, status);
    ring_read(REGISTER_FAIL_SLOT_LOW, low);
    ring_read(REGISTER_FAIL_SLOT_HIGH, high);
    ring_read(REGISTER_FAIL_TAG, tag);
  endtask

  // A read that a ring reset cuts after its byte cut_after, offset_ns after the edge that samples that byte
  task automatic ring_cut(int cut_after, real offset_ns);
    ring_packets.delete();
    @(posedge ring_clk);
    fork
      begin
        #1.0;
        ring_in_valid = 1'b1;
        ring_in = PACKET_READ;
        @(posedge ring_clk);
        #1.0;
        ring_in = REGISTER_ID;
        @(posedge ring_clk);
        #1.0;
        ring_in = 8'($urandom());
        @(posedge ring_clk);
        #1.0;
        ring_in_valid = 1'b0;
        ring_in = 8'($urandom());
      end
      begin
        repeat (cut_after + 1) @(posedge ring_clk);
        #(offset_ns);
        ring_rst_n = 1'b0;
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
      end
    join
    repeat (2) @(posedge ring_clk);
  endtask

  // TESTS
  task automatic test_workload();
    int     latency;
    int     previous;
    real    rate;
    write_straight(WORKLOAD_BASE, WORKLOAD_BLOCKS);
    set_context(16'd1, 2'd1);
    stop_fetch(WORKLOAD_BASE + 39'(32 * WORKLOAD_BLOCKS - 32));
    warm(WORKLOAD_BASE, WORKLOAD_BLOCKS * 8, 1'b1);

    measure(WORKLOAD_BASE, latency);
    step(50);
    previous = stream_ops;
    step(500);
    rate = real'(stream_ops - previous) / 500.0;
    wait_ops(WORKLOAD_BLOCKS * 8, 2000, "replay");
    $display("FIGURE hit_ops_per_cycle %0.2f", rate);
    $display("FIGURE hit_latency_cycles %0d", latency);
  endtask

  task automatic test_mixed_code();
    address_t    pc;
    address_t    region_end;
    address_t    seconds[$];
    line_queue_t found;
    int          length;
    int          total;
    set_context(16'd2, 2'd1);

    // Pairs of every kind and length
    pc = MIXED_BASE;
    for (int kind = 1; kind <= 4; kind++) begin
      for (int shape = 0; shape < 4; shape++) begin
        if (kind == 2 || kind == 3) begin
          if (shape >= 2) continue;
        end
        length = write_pair(pc, 3'(kind), shape[1], shape[0]);
        seconds.push_back(pc + 39'(length - (shape[0] ? 2 : 4)));
        pc += 39'(length);
        write16(pc, compressed(1'b0, 1'b0));
        pc += 39'd2;
      end
    end

    // A pair as the eighth op of a line, then one as the first op of the next
    pc = {pc[38:5] + 34'd1, 5'd0};
    for (int i = 0; i < 7; i++) begin
      write32(pc, plain32());
      pc += 39'd4;
    end
    pc += 39'(write_pair(pc, FUSION_LUI_ADDI, 1'b0, 1'b0));
    for (int i = 0; i < 8; i++) begin
      write32(pc, plain32());
      pc += 39'd4;
    end
    pc += 39'(write_pair(pc, FUSION_SLLI_SRLI, 1'b1, 1'b1));

    // A straddling first fuses across a window edge, a first ending at the edge does not
    pc = {pc[38:5] + 34'd1, 5'd0} + 39'd30;
    seconds.push_back(pc + 39'd4);
    pc += 39'(write_pair(pc, FUSION_AUIPC_ADDI, 1'b0, 1'b0));
    pc = {pc[38:5] + 34'd1, 5'd0} + 39'd28;
    pc += 39'(write_pair(pc, FUSION_AUIPC_JALR, 1'b0, 1'b1));
    pc = {pc[38:5] + 34'd1, 5'd0} + 39'd28;
    write16(pc, 16'h0001);
    write16(pc + 39'd2, {3'b011, 1'b0, 5'd9, 5'd3, 2'b01});
    write32(pc + 39'd4, encode_i(12'h123, 5'd9, 3'd0, 5'd9, OPCODE_OP_IMM));
    pc += 39'd8;

    // Straddles and random mixed code
    for (int i = 0; i < 12; i++) begin
      pc = {pc[38:5] + 34'd1, 5'd0} + 39'd30;
      write32(pc, legal32());
      pc += 39'd4;
    end
    write_mixed(pc, 2048, 50, 3, 0, 10);
    region_end = pc + 39'd2048;
    write32(region_end, encode_j(21'(MIXED_BASE - region_end), 5'd0));

    // First pass and replay
    fetch_rate(0, 1);
    ready_random(80);
    stop_fetch(region_end);
    total = count_ops(MIXED_BASE, region_end);
    redirect(MIXED_BASE, 1'b1);
    wait_ops(total, total * 4 + 500, "mixed code first pass");
    step(40);
    found = lines(MIXED_BASE, stream_priv, 1000, region_end);
    foreach (found[i]) begin
      redirect(found[i].start);
      wait_ops(found[i].count, 400, $sformatf("line at %h", found[i].start));
      targets.push_back(found[i].start);
    end

    // Targets inside pairs
    foreach (seconds[i]) begin
      redirect(seconds[i]);
      wait_ops(3, 400, $sformatf("target inside a pair at %h", seconds[i]));
      targets.push_back(seconds[i]);
    end

    // Streams from every parcel of a block
    // Two regions of two blocks of 32-bit words, in the first from parcel 0 and in the second from parcel 1 between
    // two c.nop, so that from each start parcel one region has the first half of a 32-bit instruction just before
    // it, which the block must ignore. Both halves of every word have their low bits at 11, since rs1 ends in 11.
    // The first word is an OP-32 word whose funct7 no rule allows.
    for (int region = 0; region < 2; region++) begin
      pc = SPARE_BASE + 39'h800 + 39'(64 * region);
      write16(pc, FILLER_PARCEL);
      write16(pc + 39'd62, FILLER_PARCEL);
      for (int i = 0; i < 16 - region; i++) begin
        write32(pc + 39'(2 * region + 4 * i),
                encode_i(any_immediate(), {3'($urandom()), 2'b11}, 3'd0, 5'($urandom()), OPCODE_OP_IMM));
      end
    end
    pc = SPARE_BASE + 39'h800;
    write32(pc, encode_r(7'h02, 5'($urandom()), {3'($urandom()), 2'b11}, 3'($urandom()), 5'($urandom()), OPCODE_OP_32));
    for (int region = 0; region < 2; region++) begin
      pc = SPARE_BASE + 39'h800 + 39'(64 * region);
      stop_fetch(pc + 39'd32);
      for (int p = 0; p < 16; p++) begin
        total = count_ops(pc + 39'(2 * p), pc + 39'd64);
        redirect(pc + 39'(2 * p));
        wait_ops(required_ops(pc + 39'(2 * p), pc + 39'd64, total), 400, $sformatf("stream from parcel %0d", p));
        wait_quiet(10);
      end
    end

    // Streams ending early
    pc = SPARE_BASE;
    for (int i = 0; i < 16; i++) begin
      write32(pc + 39'(4 * i), plain32());
    end
    for (int last = 3; last <= 10; last += 1 + 4 * (last % 2)) begin
      stop_fetch(pc + 39'd32, 4'(last));
      total = count_ops(pc + 39'd4, stream_limit());
      redirect(pc + 39'd4);
      wait_ops(total, 400, $sformatf("stream ending at parcel %0d", last));
      wait_quiet(30);
    end

    // A stream that ends in its first window completes its only line, and with the fill engine idle the line is
    // always filled.
    for (int last = 1; last <= 14; last += 3) begin
      pc = SPARE_BASE + 39'h400 + 39'(64 * last);
      for (int i = 0; i < 8; i++) begin
        write32(pc + 39'(4 * i), plain32());
      end
      stop_fetch(pc, 4'(last));
      total = count_ops(pc, stream_limit());
      redirect(pc);
      wait_ops(total, 400, $sformatf("stream ending in its first window at parcel %0d", last));
      wait_quiet(20);
      expect_hit(pc, $sformatf("line ending with its stream at parcel %0d", last));
      wait_ops(total, 100, $sformatf("replay of a line ending at parcel %0d", last));
      wait_quiet(10);
    end
    stop_fetch(region_end);

    // Random redirects over the region
    fetch_rate(0, 2);
    ready_random(70);
    follow_jumps = 1'b1;
    random_redirect_permille = 15;
    for (int i = 0; i < 20; i++) begin
      targets.push_back(MIXED_BASE + 39'(2 * $urandom_range(0, 1200)));
    end
    step(3000);
    quiet_branch_unit();
  endtask

  task automatic test_redirects();
    segment_t    chain[$];
    line_queue_t found;
    address_t    line_start;
    int          latency;
    int          previous;
    set_context(16'd3, 2'd1);
    write_straight(STRAIGHT_BASE, 64);
    write_straight(SPARE_BASE, 64);
    write_mixed(MIXED_BASE, 1024, 50, 2, 2, 8);
    write32(MIXED_BASE + 39'd1024, encode_j(21'(-1024), 5'd0));

    // Idle
    stop_fetch(STRAIGHT_BASE + 39'd96);
    warm(STRAIGHT_BASE, 32, 1'b1);
    wait_quiet(20);
    expect_hit(STRAIGHT_BASE, "redirect while idle");
    wait_ops(32, 200, "replay from idle");

    // Build mode, stopped mid-way
    stop_fetch(SPARE_BASE + 39'h1e0);
    fetch_rate(1, 2);
    redirect(SPARE_BASE);
    wait_ops(10, 200, "build mode");
    redirect(STRAIGHT_BASE + 39'd36);
    wait_ops(20, 200, "after a redirect in build mode");

    // Stream mode, stopped mid-way
    expect_hit(STRAIGHT_BASE, "stream start");
    wait_ops(5, 100, "stream mode");
    stop_fetch(SPARE_BASE + 39'h1e0);
    redirect(SPARE_BASE + 39'h100);
    wait_ops(20, 200, "after a redirect in stream mode");

    // Stalled with a bundle waiting
    ready_low = 1'b1;
    redirect(STRAIGHT_BASE);
    while (uop_valid[0] !== 1'b1) begin
      step();
    end
    step(3);
    redirect(STRAIGHT_BASE + 39'd64);
    step(3);
    ready_random(100);
    wait_ops(16, 200, "after a redirect while stalled");

    // During fill
    for (int offset = 0; offset < 6; offset++) begin
      line_start = SPARE_BASE + 39'h400 + 39'(offset * 64);
      stop_fetch(line_start + 39'd32);
      redirect(line_start);
      wait_ops(8, 200, "line before a fill");
      step(offset);
      stop_fetch(STRAIGHT_BASE + 39'd96);
      redirect(STRAIGHT_BASE);
      wait_ops(8, 200, "stream during a fill");
      stop_fetch(line_start + 39'd32);
      redirect(line_start);
      wait_ops(16, 200, "line built before the fill");
    end

    // Third line not cached
    stop_fetch(SPARE_BASE + 39'h620);
    warm(SPARE_BASE + 39'h600, 16);
    stop_fetch(SPARE_BASE + 39'h760);
    warm(SPARE_BASE + 39'h660, 8 * 9);
    wait_quiet(10);
    ready_random(60);
    expect_hit(SPARE_BASE + 39'h600, "cached region with a gap");
    wait_ops(12 * 8, 1000, "cached region with a gap");
    ready_random(100);

    // Redirect at a bundle transfer
    stop_fetch(STRAIGHT_BASE + 39'h7e0);
    previous = cross_bundle;
    for (int i = 0; i < 8; i++) begin
      redirect(STRAIGHT_BASE + 39'(32 * i));
      while (uop_valid[0] !== 1'b1) begin
      step();
    end
      redirect(STRAIGHT_BASE + 39'h400 + 39'(4 * i));
      wait_ops(4, 200, "after a redirect with a bundle transfer");
    end
    if (cross_bundle == previous) begin
      fail("no redirect met a bundle transfer");
    end

    // Redirects on consecutive edges
    for (int i = 0; i < 3; i++) begin
      request_pending = 1'b1;
      request_pc = STRAIGHT_BASE + 39'(64 * i);
      request_asid = stream_asid;
      request_priv = stream_priv;
      request_flush = 1'b0;
      step();
    end
    step(2);
    wait_ops(12, 200, "after redirects on consecutive edges");
    if (expect_pc < STRAIGHT_BASE + 39'd128) begin
      fail("the last of consecutive redirects did not set the stream");
    end

    // Stream breaks without a redirect
    write_mixed(BREAK_BASE, 8 * 2048, 50, 3, 0, 10);
    fetch_rate(0, 0);
    ready_random(100);
    for (int state = 0; state < 8; state++) begin
      address_t chain_base;
      chain_base = BREAK_BASE + 39'(state * 2048);
      plan_breaks(chain_base, 8, state == 7 ? 4 : 0, chain);
      case (state)
        0: ready_random(100);
        1: ready_pattern(1, 1);
        2: ready_pattern(1, 3);
        3: ready_random(30);
        4: ready_random(100);
        5: ready_pattern(2, 5);
        6: fetch_rate(0, 3);
        default: ready_random(60);
      endcase
      if (state == 7) begin
        // The first two blocks hit, so the stream misses inside the first segment, unless one of their lines ends in a
        // jump and stream mode stops there. Lines that end in one window may be dropped, so each complete line is
        // warmed again from its own start, where it completes with the fill engine free and is always filled.
        stop_fetch(chain[0].start + 39'd32);
        warm(chain[0].start, 1, 1'b1);
        found = lines(chain[0].start, stream_priv, 100, {chain[0].start[38:5], 5'd0} + 39'd64);
        foreach (found[k]) begin
          if (found[k].count == 8 || found[k].jump) begin
            warm(found[k].start, found[k].count);
          end
        end
        wait_quiet(10);
        run_breaks(chain, 1'b0, 0, "stream breaks after stream mode",
                   jump_stop(chain[0].start, {chain[0].start[38:5], 5'd0} + 39'd64));
      end else begin
        run_breaks(chain, 1'b1, state == 4 || state == 5 ? 30 + 10 * state : 0,
                   $sformatf("stream breaks in state %0d", state));
      end
      fetch_rate(0, 0);
      replay_breaks(chain, $sformatf("replay of stream breaks in state %0d", state));
    end
    ready_random(100);

    // Random redirects and flushes
    stop_fetch(HIGH_BASE);
    targets = {STRAIGHT_BASE, STRAIGHT_BASE + 39'h40, STRAIGHT_BASE + 39'h86, SPARE_BASE + 39'h600, MIXED_BASE,
               MIXED_BASE + 39'h20, MIXED_BASE + 39'h52};
    follow_jumps = 1'b1;
    random_redirect_permille = 40;
    flush_permille = 100;
    fetch_rate(0, 3);
    ready_random(70);
    step(2500);
    quiet_branch_unit();
    if (cross_window == 0 || cross_stalled == 0 || cross_back_to_back == 0) begin
      fail($sformatf("redirects met %0d window transfers, %0d stalled bundles, %0d redirects", cross_window,
                     cross_stalled, cross_back_to_back));
    end
  endtask

  task automatic test_backpressure();
    address_t region;
    set_context(16'd4, 2'd1);
    write_straight(STRAIGHT_BASE, 24);
    write_mixed(MIXED_BASE, 512, 70, 2, 0, 10);
    stop_fetch(STRAIGHT_BASE + 39'd736);

    // Build mode
    ready_random(30);
    redirect(STRAIGHT_BASE, 1'b1);
    wait_ops(24 * 8, 2000, "build mode at 30% ready");
    ready_pattern(1, 1);
    redirect(STRAIGHT_BASE + 39'd4);
    wait_ops(64, 1000, "build mode, alternate cycles");
    ready_pattern(1, 3);
    redirect(STRAIGHT_BASE + 39'd8);
    wait_ops(64, 1000, "build mode, one cycle in four");
    ready_low = 1'b1;
    redirect(STRAIGHT_BASE + 39'd12);
    step(60);
    ready_random(100);
    wait_ops(64, 1000, "build mode after a long stall");

    // Stream mode
    warm(STRAIGHT_BASE, 24 * 8);
    wait_quiet(10);
    ready_random(30);
    expect_hit(STRAIGHT_BASE, "stream with backpressure");
    wait_ops(24 * 8, 2000, "stream mode at 30% ready");
    ready_pattern(1, 1);
    redirect(STRAIGHT_BASE + 39'd32);
    wait_ops(64, 1000, "stream mode, alternate cycles");
    ready_pattern(2, 5);
    redirect(STRAIGHT_BASE + 39'd64);
    wait_ops(64, 1000, "stream mode, two cycles in seven");
    ready_low = 1'b1;
    redirect(STRAIGHT_BASE);
    step(60);
    ready_pattern(1, 1);
    wait_ops(120, 1000, "stream mode after a long stall");

    // Ready patterns that split lines between the queue and the line register
    for (int on = 1; on <= 4; on++) begin
      for (int off = 1; off <= 6; off++) begin
        ready_pattern(on, off);
        redirect(STRAIGHT_BASE + 39'(32 * ((on * 7 + off) % 12)) + 39'(4 * (off % 3)));
        wait_ops(72, 1000, $sformatf("stream mode, %0d cycles in %0d", on, on + off));
      end
    end
    for (int percent = 15; percent <= 90; percent += 15) begin
      ready_random(percent);
      redirect(STRAIGHT_BASE + 39'(32 * (percent % 11)));
      wait_ops(96, 1500, $sformatf("stream mode at %0d%% ready", percent));
    end

    // Stream over a missing line with a fast instruction cache
    // The stream stalls behind rename while the instruction cache runs ahead, and the window of the missing
    // line must still be there when the stream reaches it.
    for (int gap = 1; gap <= 10; gap++) begin
      region = SPARE_BASE + 39'(gap * 512);
      write_straight(region, 12);
      stop_fetch(region + 39'(32 * (gap - 1)));
      warm(region, 8 * gap);
      stop_fetch(region + 39'(32 * 11));
      warm(region + 39'(32 * (gap + 1)), 8 * (11 - gap));
      wait_quiet(10);
      ready_low = 1'b1;
      expect_hit(region, "stream over a missing line");
      step(10 + 4 * gap);
      if (gap % 3 == 0) begin
        ready_pattern(1, gap % 4 + 1);
      end else begin
        ready_random(gap % 3 == 1 ? 100 : 40);
      end
      wait_ops(96, 1500, $sformatf("stream over a missing line %0d lines in", gap));
      wait_quiet(10);
    end
    ready_random(100);

    // Mixed code with random backpressure
    stop_fetch(MIXED_BASE + 39'd480);
    ready_random(50);
    redirect(MIXED_BASE);
    wait_ops(count_ops(MIXED_BASE, MIXED_BASE + 39'd480), 3000, "mixed code with backpressure");
    for (int on = 1; on <= 3; on++) begin
      for (int off = 1; off <= 4; off++) begin
        ready_pattern(on, off);
        redirect(MIXED_BASE + 39'(2 * (on * 5 + off)));
        wait_ops(required_ops(MIXED_BASE + 39'(2 * (on * 5 + off)), MIXED_BASE + 39'd480,
                              count_ops(MIXED_BASE + 39'(2 * (on * 5 + off)), MIXED_BASE + 39'd480) / 2), 3000,
                 $sformatf("mixed code, %0d cycles in %0d", on, on + off));
      end
    end
    ready_random(100);
  endtask

  task automatic traffic_on();
    follow_jumps = 1'b1;
    random_redirect_permille = 10;
    flush_permille = 20;
    fetch_rate(0, 2);
    ready_random(75);
  endtask

  task automatic test_core_reset();
    real       fall_points[$] = '{0.02, 0.15, 0.3, 0.5, 0.7, 0.85, 0.98};
    address_t  window;
    int        waited;
    int        expected;
    string     part;
    int        cycles;
    bit [7:0]  status;
    bit [7:0]  low;
    bit [7:0]  high;
    bit [7:0]  tag;
    bit [7:0]  data;
    int unsigned release_cycle;
    set_context(16'd5, 2'd1);
    write_mixed(MIXED_BASE, 1024, 50, 2, 3, 8);
    write32(MIXED_BASE + 39'd1024, encode_j(21'(-1024), 5'd0));
    write_straight(STRAIGHT_BASE, 16);
    targets = {MIXED_BASE, MIXED_BASE + 39'h40, MIXED_BASE + 39'h102, STRAIGHT_BASE};

    // Window at the first edge in reset
    // rst_n falls at one of seven points of a cycle, and a window is on the port at the next edge. The block is
    // idle and ready before it, so a fetch_ready that still follows its flop takes the window at that edge. The
    // instruction cache keeps offering the window until it is taken, and it must start the stream after reset.
    part = "all";
    void'($value$plusargs("part=%s", part));
    quiet_branch_unit();
    fetch_rate(0, 0);
    ready_random(100);
    foreach (fall_points[i]) begin
      if (part == "rest") begin
        break;
      end
      window = STRAIGHT_BASE + 39'(64 * i);
      pass_name = $sformatf("rst_n falling %0.2f of a cycle after an edge", fall_points[i]);
      icache_off();
      stop_fetch(window + 39'd96);
      wait_quiet(10);
      waited = 0;
      while (fetch_ready !== 1'b1) begin
        step();
        waited++;
        if (waited > 50) begin
          fail("fetch_ready stays low with the block idle");
        end
      end
      @(posedge clk);
      icache_active = 1'b1;
      icache_block = window;
      icache_first = 1'b1;
      icache_first_parcel = 4'd6;
      icache_asid = stream_asid;
      icache_priv = stream_priv;
      icache_wait = 0;
      #(period_ns * fall_points[i]);
      rst_n = 1'b0;
      step(6);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      if (!reset_first_window) begin
        fail("the bench did not offer the window at the first edge in reset");
      end
      after_core_release();
      while (!stream_started) begin
        step();
        if (core_high_edges > 20) begin
          fail("the window offered across the reset was not taken after it");
        end
      end
      if (expect_pc != window + 39'd12) begin
        fail($sformatf("the first window after reset started the stream at %h, not at %h", expect_pc,
                       window + 39'd12));
      end
      expected = count_ops(window + 39'd12, window + 39'd128);
      wait_ops(expected, 300, "stream from the window offered across the reset");
      wait_quiet(10);
      if (stream_ops != expected) begin
        fail($sformatf("%0d ops from the window offered across the reset and the three after it, expected %0d",
                       stream_ops, expected));
      end
    end
    pass_name = "";
    stop_fetch(HIGH_BASE);
    if (part == "window") begin
      return;
    end

    // Redirect right after reset
    traffic_on();
    redirect(MIXED_BASE);
    step(400);
    fork
      core_reset_pulse(40);
      begin
        step(4);
        request_pending = 1'b1;
        request_pc = MIXED_BASE + 39'h40;
        request_asid = stream_asid;
        request_priv = stream_priv;
        request_flush = 1'b0;
        ring_expect(REGISTER_ID, 8'h55, "ring read during core reset");
      end
    join
    quiet_branch_unit();
    icache_off();
    after_core_release();
    release_cycle = cycle;
    request_pending = 1'b1;
    request_pc = STRAIGHT_BASE + 39'd8;
    request_asid = stream_asid;
    request_priv = stream_priv;
    request_flush = 1'b0;
    icache_active = 1'b1;
    icache_block = MIXED_BASE;
    icache_first = 1'b1;
    icache_first_parcel = 4'd0;
    icache_wait = 0;
    step();
    if (redirect_cycle != release_cycle + 1) begin
      fail("redirect at the third edge after the core reset was not taken");
    end
    wait_ops(24, 300, "stream after a redirect at the first cycle out of reset");

    // Window right after reset
    // test_mode is raised inside this reset, where the reset pin drives the core domain directly, so the outputs
    // stay low as in any reset.
    traffic_on();
    step(200);
    fork
      core_reset_pulse(8);
      begin
        step(3);
        test_mode = 1'b1;
        step(4);
        test_mode = 1'b0;
      end
    join
    quiet_branch_unit();
    icache_off();
    after_core_release();
    icache_active = 1'b1;
    icache_block = STRAIGHT_BASE + 39'h40;
    icache_first = 1'b1;
    icache_first_parcel = 4'd6;
    icache_asid = stream_asid;
    icache_priv = stream_priv;
    icache_wait = 0;
    while (!stream_started) begin
      step();
      if (core_high_edges > 20) begin
        fail("the window offered from the third edge after core reset was not taken");
      end
    end
    if (expect_pc != STRAIGHT_BASE + 39'h4c) begin
      fail("the first window after core reset did not start the stream at its fetch_start");
    end
    wait_ops(20, 300, "stream from the first window after core reset");

    // Result read across a reset
    uoc_fault_pkg::fault_instance = "u_slot_ram_05";
    uoc_fault_pkg::fault_bit = 7;
    uoc_fault_pkg::fault_value = 1'b1;
    ring_write(REGISTER_CONTROL, 8'h02);
    poll_done(1'b1, cycle, status);
    ring_expect(REGISTER_FAIL_SLOT_LOW, 8'h20, "fail bit of the injected fault");
    traffic_on();
    redirect(MIXED_BASE);
    fork
      core_reset_pulse(30);
      repeat (12) begin
        ring_read(REGISTER_FAIL_SLOT_LOW, data);
        if (data != 8'h20 && data != 8'h00) begin
          fail($sformatf("FAIL_SLOT_LOW read %02h across a core reset", data));
        end
      end
    join
    quiet_branch_unit();
    poll_done(1'b1, cycle, status);
    if (status != 8'h03) begin
      fail($sformatf("STATUS %02h after a core reset with bist_start high, expected done and aborted", status));
    end
    ring_expect(REGISTER_FAIL_SLOT_LOW, 8'h00, "fail bits after the aborted answer");
    ring_write(REGISTER_CONTROL, 8'h00);
    poll_done(1'b0, cycle, status);

    // Core reset in mid-BIST
    after_core_release();
    traffic_on();
    redirect(MIXED_BASE);
    ring_write(REGISTER_CONTROL, 8'h02);
    step(2000);
    fork
      core_reset_pulse(10);
      begin
        ring_read(REGISTER_STATUS, status);
        if (status[0]) begin
          fail("bist_done reads 1 during a core reset in mid-BIST");
        end
      end
    join
    quiet_branch_unit();
    poll_done(1'b1, cycle, status);
    ring_read(REGISTER_FAIL_SLOT_LOW, low);
    ring_read(REGISTER_FAIL_SLOT_HIGH, high);
    ring_read(REGISTER_FAIL_TAG, tag);
    if (status != 8'h03 || {tag, high, low} != 24'd0) begin
      fail($sformatf("after a core reset in mid-BIST: status %02h fail %02h %02h %02h, expected 03 and none", status,
                     tag, high, low));
    end
    ring_write(REGISTER_CONTROL, 8'h00);
    poll_done(1'b0, cycle, status);
    uoc_fault_pkg::fault_instance = "";
    ring_write(REGISTER_CONTROL, 8'h01);

    // Traffic after
    after_core_release();
    stop_fetch(STRAIGHT_BASE + 39'h1e0);
    redirect(STRAIGHT_BASE, 1'b1);
    wait_ops(128, 1000, "traffic after the core resets");
  endtask

  task automatic test_ring_reset();
    string    part;
    int       only_pass;
    real      sweep_ahead[$] = '{4000.0, 2500.0, 1500.0, 900.0, 500.0, 250.0, 130.0, 100.0, 94.0, 88.0, 82.0, 74.0,
                                 67.0, 61.0, 55.0, 49.0, 41.0, 30.0, 16.0, 0.0};
    real      after_done[$] = '{1.7};
    real      rewrite_ahead[$] = '{1500.0, 75.0, 55.0, 35.0};
    real      core_ahead[$] = '{300.0, 60.0, 25.0};
    real      both_ahead[$] = '{300.0, 40.0};
    real      release_ns;
    real      fall_ns;
    real      written_ns;
    real      phase;
    int       pass;
    bit       old_march;
    string    answer;
    bit [7:0] status;
    int       cycles;
    bit [7:0] low;
    bit [7:0] high;
    bit [7:0] tag;
    bit [7:0] data;
    longint   previous;
    part = "all";
    void'($value$plusargs("part=%s", part));
    only_pass = -1;
    void'($value$plusargs("pass=%d", only_pass));
    set_context(16'd6, 2'd1);
    write_mixed(MIXED_BASE, 1024, 50, 2, 3, 8);
    write32(MIXED_BASE + 39'd1024, encode_j(21'(-1024), 5'd0));
    write_straight(STRAIGHT_BASE, 16);
    targets = {MIXED_BASE, MIXED_BASE + 39'h40, MIXED_BASE + 39'h102};

    // Registers and packets passed on
    ring_expect(REGISTER_ID, 8'h55, "ID");
    ring_expect(REGISTER_CONTROL, 8'h01, "CONTROL after reset");
    ring_write(REGISTER_ID, 8'haa);
    ring_expect(REGISTER_ID, 8'h55, "ID after a write");
    ring_write(8'h3c, 8'h5a);
    ring_expect(8'h3c, 8'h00, "unused address after a write");
    ring_write(REGISTER_CONTROL, 8'hfd);
    ring_expect(REGISTER_CONTROL, 8'h01, "CONTROL unused bits");
    ring_pass(PACKET_WRITE | 8'h08, REGISTER_CONTROL, 8'h00, {PACKET_WRITE, REGISTER_CONTROL, 8'h00});
    ring_pass(PACKET_READ | 8'h38, REGISTER_ID, 8'h12, {PACKET_READ | 8'h30, REGISTER_ID, 8'h12});
    ring_pass(PACKET_RESPONSE | 8'h10, REGISTER_CONTROL, 8'h34, {PACKET_RESPONSE | 8'h10, REGISTER_CONTROL, 8'h34});
    ring_pass(8'h18, 8'h01, 8'h03, 24'h180103);
    ring_expect(REGISTER_CONTROL, 8'h01, "CONTROL after packets for other nodes");

    // Mid-traffic, cache disabled
    if (part == "all" || part == "traffic") begin
      traffic_on();
      stop_fetch(HIGH_BASE);
      redirect(MIXED_BASE);
      step(300);
      ring_write(REGISTER_CONTROL, 8'h00);
      step(100);
      previous = total_ops;
      ring_reset_pulse(4);
      ring_expect(REGISTER_CONTROL, 8'h01, "first packet after ring reset");
      if (total_ops == previous) begin
        fail("no op was delivered across the ring reset");
      end
      quiet_branch_unit();
      stop_fetch(STRAIGHT_BASE + 39'h1e0);
      step(20);
      warm(STRAIGHT_BASE, 128);
      expect_hit(STRAIGHT_BASE, "cache enabled again by the ring reset");

      // Mid-BIST
      traffic_on();
      stop_fetch(HIGH_BASE);
      redirect(MIXED_BASE);
      ring_write(REGISTER_CONTROL, 8'h03);
      step(1500);
      previous = total_ops;
      ring_reset_pulse(3);
      ring_expect(REGISTER_CONTROL, 8'h01, "first packet after ring reset in mid-BIST");
      step(6000);
      if (total_ops == previous) begin
        fail("no op was delivered while BIST finished after the ring reset");
      end
      quiet_branch_unit();
      expect_reset_values("after a ring reset in mid-BIST, before any request");

      // New run after it
      run_bist(cycles, status, low, high, tag);
      check_bist("run after a ring reset in mid-BIST", status, low, high, tag, 24'd0);
      stop_fetch(STRAIGHT_BASE + 39'h1e0);
      warm(STRAIGHT_BASE, 128);
      expect_hit(STRAIGHT_BASE, "cache after BIST");
      wait_quiet(10);
    end

    // Calibration
    // The first STATUS read that shows done, counted from the release, places every later pass. The read comes
    // some 30 to 60 ns after the controller's done, by the ring node's confirmation and the packet that polls.
    watchdog_cycles = cycle + 60000;
    pass_name = "a March under a stall, for the calibration";
    march_start(march_phase(0), release_ns);
    poll_done(1'b1, cycle, status);
    march_done_ns = $realtime - release_ns;
    ring_read(REGISTER_FAIL_SLOT_LOW, low);
    ring_read(REGISTER_FAIL_SLOT_HIGH, high);
    ring_read(REGISTER_FAIL_TAG, tag);
    check_bist("March under a stall with slot macro 5 faulty", status, low, high, tag, 24'h000020);
    uoc_fault_pkg::fault_instance = "";
    ring_write(REGISTER_CONTROL, 8'h01);
    poll_done(1'b0, cycle, status);
    pass_name = "";
    $display("ring_reset: the first STATUS read with done returns %0.1f ns after the release", march_done_ns);

    // Ring reset against the end of a March
    // The reset falls from 4 us before the calibrated done read to 8 ns after it, while the release moves over the
    // ring cycle. A March whose request falls while it runs must end without a result, so STATUS and the fail
    // registers keep their reset values until a new request, which must then run to a clean result.
    if (part == "all" || part == "sweep") begin
      foreach (sweep_ahead[i]) begin
        if (only_pass >= 0 && i != only_pass) begin
          continue;
        end
        watchdog_cycles = cycle + 60000;
        phase = march_phase(i + 1);
        pass_name = $sformatf("sweep pass %0d, ring reset %0.1f ns before the done read, release %0.2f ns past ring_clk",
                              i, sweep_ahead[i], phase);
        march_start(phase, release_ns);
        fall_ns = release_ns + march_done_ns - sweep_ahead[i];
        ring_reset_at(fall_ns);
        wait_until(release_ns + march_done_ns + READS_AFTER_NS);
        expect_reset_values("after a ring reset at the end of a March, before any request");
        clean_bist("new request after a ring reset at the end of a March");
        march_passes++;
      end

      // Ring reset after STATUS has shown done
      foreach (after_done[i]) begin
        watchdog_cycles = cycle + 60000;
        phase = march_phase(sweep_ahead.size() + i + 1);
        pass_name = $sformatf("a ring reset %0.1f ns after the first STATUS read with done", after_done[i]);
        march_start(phase, release_ns);
        poll_done(1'b1, cycle, status);
        ring_read(REGISTER_FAIL_SLOT_LOW, low);
        if (status != 8'h05 || low != 8'h20) begin
          fail($sformatf("STATUS %02h and FAIL_SLOT_LOW %02h with slot macro 5 faulty, expected 05 and 20", status,
                         low));
        end
        ring_reset_at($realtime + after_done[i]);
        expect_reset_values("after a ring reset that followed done, before any request");
        clean_bist("new request after a ring reset that followed done");
        march_passes++;
      end
      pass_name = "";
    end

    // Request written again while the old March runs
    // The old March's end answers the request when it is high again at the end of the drain, and a new March runs
    // otherwise. Either gives the faulty macro's result, which STATUS must show only with done.
    if (part == "all" || part == "rewrite") begin
      foreach (rewrite_ahead[i]) begin
        watchdog_cycles = cycle + 60000;
        phase = march_phase(40 + i);
        pass_name = $sformatf("bist_start written again %0.1f ns before the calibrated done read", rewrite_ahead[i]);
        march_start(phase, release_ns);
        ring_reset_at(release_ns + march_done_ns - 2500.0);
        wait_until(release_ns + march_done_ns - rewrite_ahead[i] - 20.0);
        ring_write(REGISTER_CONTROL, 8'h03);
        written_ns = $realtime;
        poll_done(1'b1, cycle, status);
        old_march = $realtime < release_ns + march_done_ns + 1000.0;
        ring_read(REGISTER_FAIL_SLOT_LOW, low);
        ring_read(REGISTER_FAIL_SLOT_HIGH, high);
        ring_read(REGISTER_FAIL_TAG, tag);
        check_bist("request written again after a ring reset", status, low, high, tag, 24'h000020);
        if (rewrite_ahead[i] >= 1000.0 && !old_march) begin
          fail("a request written again long before the end of the old March was not answered by that March");
        end
        answer = old_march ? "the old March" : "a new March";
        $display("ring_reset: bist_start written again %0.1f ns before the calibrated done read, answered by %s",
                 rewrite_ahead[i], answer);
        uoc_fault_pkg::fault_instance = "";
        ring_write(REGISTER_CONTROL, 8'h01);
        poll_done(1'b0, cycle, status);
        march_passes++;
      end
      pass_name = "";
      clean_bist("new request after the requests written again");
    end

    // Core reset at the end of a March
    // bist_start stays set, so the core answers it with done and aborted once out of reset. Until then a read
    // returns the copy of the last done or the cleared one, and STATUS shows done only with a matching copy.
    if (part == "all" || part == "core") begin
      for (int i = 0; i <= core_ahead.size(); i++) begin
        watchdog_cycles = cycle + 60000;
        phase = march_phase(50 + i);
        march_start(phase, release_ns);
        if (i < core_ahead.size()) begin
          pass_name = $sformatf("a core reset %0.1f ns before the calibrated done read", core_ahead[i]);
          wait_until(release_ns + march_done_ns - core_ahead[i]);
        end else begin
          pass_name = "a core reset after the first STATUS read with done";
          poll_done(1'b1, cycle, status);
        end
        fork
          begin
            rst_n = 1'b0;
            step(8);
            #(period_ns * 0.3);
            rst_n = 1'b1;
          end
          repeat (4) begin
            ring_read(REGISTER_STATUS, status);
            if (status[0] && status != 8'h05 && status != 8'h03) begin
              fail($sformatf("STATUS %02h across a core reset at the end of a March, expected 05 or 03 with done",
                             status));
            end
            ring_read(REGISTER_FAIL_SLOT_LOW, data);
            if (data != 8'h20 && data != 8'h00) begin
              fail($sformatf("FAIL_SLOT_LOW %02h across a core reset at the end of a March, expected 20 or 00",
                             data));
            end
          end
        join
        step(400);
        poll_done(1'b1, cycle, status);
        read_results(status, low, high, tag);
        if (status != 8'h03 || {tag, high, low} != 24'd0) begin
          fail($sformatf("STATUS %02h fail %02h %02h %02h after a core reset with bist_start set, expected 03 and none",
                         status, tag, high, low));
        end
        uoc_fault_pkg::fault_instance = "";
        ring_write(REGISTER_CONTROL, 8'h01);
        poll_done(1'b0, cycle, status);
        march_passes++;
      end
      pass_name = "";
      clean_bist("new request after the core resets at the end of a March");
    end

    // Both resets at the end of a March
    // The ring reset clears bist_start before the core leaves reset, so the core finds no request and the ring
    // registers keep their reset values until the next one.
    if (part == "all" || part == "both") begin
      for (int i = 0; i <= both_ahead.size(); i++) begin
        watchdog_cycles = cycle + 60000;
        phase = march_phase(60 + i);
        march_start(phase, release_ns);
        if (i < both_ahead.size()) begin
          pass_name = $sformatf("both resets %0.1f ns before the calibrated done read", both_ahead[i]);
          wait_until(release_ns + march_done_ns - both_ahead[i]);
        end else begin
          pass_name = "both resets after the first STATUS read with done";
          poll_done(1'b1, cycle, status);
        end
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
        step(3);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
        step(40);
        wait_until(release_ns + march_done_ns + READS_AFTER_NS);
        expect_reset_values("after both resets at the end of a March, before any request");
        clean_bist("new request after both resets at the end of a March");
        march_passes++;
      end
      pass_name = "";
    end

    // Packet cut by a ring reset
    // ring_rst_n falls after the edge that samples each byte of a read, early and late in the ring cycle, while the
    // node sends that byte on. The next edge is in reset and must not see it valid, and the packet after is served.
    if (part == "all" || part == "cut") begin
      for (int cut = 0; cut < 3; cut++) begin
        ring_cut(cut, 0.3);
        ring_expect(REGISTER_ID, 8'h55, $sformatf("first packet after a ring reset early in byte %0d of a read", cut));
        ring_cut(cut, 4.6);
        ring_expect(REGISTER_ID, 8'h55, $sformatf("first packet after a ring reset late in byte %0d of a read", cut));
      end
    end
    $display("ring_reset: %0d passes at the end of a March", march_passes);
  endtask

  task automatic test_bist();
    int       cycles;
    int       faulty_cycles;
    bit [7:0] status;
    bit [7:0] low;
    bit [7:0] high;
    bit [7:0] tag;
    set_context(16'd7, 2'd1);
    write_straight(STRAIGHT_BASE, 16);

    ring_expect(REGISTER_ID, 8'h55, "ID");
    ring_expect(REGISTER_STATUS, 8'h00, "STATUS after reset");
    run_bist(cycles, status, low, high, tag);
    check_bist("clean run", status, low, high, tag, 24'd0);

    uoc_fault_pkg::fault_instance = "u_slot_ram_13";
    uoc_fault_pkg::fault_bit = 41;
    uoc_fault_pkg::fault_value = 1'b0;
    run_bist(faulty_cycles, status, low, high, tag);
    check_bist("stuck-at-0 in op-slot macro 13", status, low, high, tag, 24'h00_2000);
    uoc_fault_pkg::fault_instance = "u_tag_ram_1";
    uoc_fault_pkg::fault_bit = 200;
    uoc_fault_pkg::fault_value = 1'b1;
    run_bist(faulty_cycles, status, low, high, tag);
    check_bist("stuck-at-1 in tag macro 1", status, low, high, tag, 24'h02_0000);
    for (int i = 0; i < 2; i++) begin
      uoc_fault_pkg::fault_instance = "u_tag_ram_0";
      uoc_fault_pkg::fault_bit = i == 0 ? 1 : 130;
      uoc_fault_pkg::fault_value = 1'(i);
      run_bist(faulty_cycles, status, low, high, tag);
      check_bist($sformatf("stuck-at-%0d in tag macro 0 bit %0d", i, uoc_fault_pkg::fault_bit), status, low, high,
                 tag, 24'h01_0000);
    end
    uoc_fault_pkg::fault_instance = "";

    // A collar must compare each read with the background of its element. A fault that shows only in element 1, at
    // an odd bit, and one that shows only in element 2, at an even bit, each read as the complement of that
    // background, so a collar that wrote and expected another value at that bit would miss them.
    run_bist_late_fault("u_tag_ram_0", 201, 1'b1, 120, 620, status, low, high, tag);
    check_bist("stuck-at-1 in tag macro 0 bit 201 during element 1", status, low, high, tag, 24'h01_0000);
    run_bist_late_fault("u_tag_ram_0", 64, 1'b0, 520, 1400, status, low, high, tag);
    check_bist("stuck-at-0 in tag macro 0 bit 64 during element 2", status, low, high, tag, 24'h01_0000);

    stop_fetch(STRAIGHT_BASE + 39'h1e0);
    warm(STRAIGHT_BASE, 128, 1'b1);
    expect_hit(STRAIGHT_BASE, "cache after BIST");
    wait_ops(128, 400, "replay after BIST");
    $display("FIGURE bist_cycles %0d", cycles);
  endtask

  task automatic test_bist_traffic();
    int       offsets[$] = '{0, 5, 30};
    int       latency;
    bit [7:0] status;
    bit [7:0] low;
    bit [7:0] high;
    bit [7:0] tag;
    set_context(16'd8, 2'd1);
    write_straight(STRAIGHT_BASE, 64);
    write_mixed(MIXED_BASE, 1024, 50, 2, 3, 8);
    write32(MIXED_BASE + 39'd1024, encode_j(21'(-1024), 5'd0));
    targets = {MIXED_BASE, MIXED_BASE + 39'h40, MIXED_BASE + 39'h102};
    stop_fetch(STRAIGHT_BASE + 39'h7e0);
    warm(STRAIGHT_BASE, 512, 1'b1);

    // During a stream
    expect_hit(STRAIGHT_BASE, "stream before BIST");
    wait_ops(20, 100, "stream before BIST");
    ring_write(REGISTER_CONTROL, 8'h03);
    wait_ops(200, 2000, "stream across the BIST request");
    step(30);
    expect_miss(STRAIGHT_BASE + 39'h100, "lookup while BIST runs");
    ready_random(60);
    wait_ops(100, 1000, "build path while BIST runs");
    decode_until_done(status);
    ring_read(REGISTER_FAIL_SLOT_LOW, low);
    ring_read(REGISTER_FAIL_SLOT_HIGH, high);
    ring_read(REGISTER_FAIL_TAG, tag);
    check_bist("BIST during a stream", status, low, high, tag, 24'd0);
    expect_no_checkerboard("after BIST during a stream");
    ring_write(REGISTER_CONTROL, 8'h01);
    poll_done(1'b0, cycle, status);
    ready_random(100);
    step(20);
    expect_miss(STRAIGHT_BASE, "line cached before BIST");
    wait_ops(64, 400, "stream after BIST");

    // During build mode
    stop_fetch(HIGH_BASE);
    traffic_on();
    redirect(MIXED_BASE, 1'b1);
    step(100);
    ring_write(REGISTER_CONTROL, 8'h03);
    poll_done(1'b1, cycle, status);
    ring_read(REGISTER_FAIL_SLOT_LOW, low);
    ring_read(REGISTER_FAIL_SLOT_HIGH, high);
    ring_read(REGISTER_FAIL_TAG, tag);
    check_bist("BIST during build mode", status, low, high, tag, 24'd0);
    ring_write(REGISTER_CONTROL, 8'h01);
    poll_done(1'b0, cycle, status);
    quiet_branch_unit();
    ready_random(100);

    // Cache enable toggled mid-traffic
    stop_fetch(STRAIGHT_BASE + 39'h3e0);
    warm(STRAIGHT_BASE, 256);
    expect_hit(STRAIGHT_BASE, "stream before the cache is disabled");
    wait_ops(10, 100, "stream before the cache is disabled");
    ring_write(REGISTER_CONTROL, 8'h00);
    step(20);
    expect_miss(STRAIGHT_BASE + 39'h80, "lookup with the cache disabled");
    wait_ops(64, 400, "build path with the cache disabled");
    step(30);
    expect_miss(STRAIGHT_BASE + 39'h80, "line decoded with the cache disabled");
    ring_write(REGISTER_CONTROL, 8'h01);
    step(20);
    warm(STRAIGHT_BASE, 256);
    expect_hit(STRAIGHT_BASE, "line filled after the cache is enabled");
    ring_write(REGISTER_CONTROL, 8'h00);
    ring_write(REGISTER_CONTROL, 8'h01);
    step(20);
    expect_miss(STRAIGHT_BASE, "line cached before the enable bit changed");
    wait_ops(64, 400, "stream after the enable bit changed");

    // BIST request while accepted hits wait
    foreach (offsets[i]) begin
      stop_fetch(STRAIGHT_BASE + 39'h3e0);
      warm(STRAIGHT_BASE + 39'(32 * i), 256 - 8 * i);
      ready_low = 1'b1;
      expect_hit(STRAIGHT_BASE + 39'(32 * i), "stream held by rename before a BIST request");
      step(offsets[i]);
      ring_write(REGISTER_CONTROL, 8'h03);
      step(offsets[i]);
      ready_random(i % 2 == 0 ? 100 : 40);
      wait_ops(256 - 8 * i, 3000, $sformatf("stream across a BIST request, offset %0d", offsets[i]));
      decode_until_done(status);
      ring_read(REGISTER_FAIL_SLOT_LOW, low);
      ring_read(REGISTER_FAIL_SLOT_HIGH, high);
      ring_read(REGISTER_FAIL_TAG, tag);
      check_bist($sformatf("BIST with hits waiting, offset %0d", offsets[i]), status, low, high, tag, 24'd0);
      expect_no_checkerboard($sformatf("after BIST with hits waiting, offset %0d", offsets[i]));
      ring_write(REGISTER_CONTROL, 8'h01);
      poll_done(1'b0, cycle, status);
      ready_random(100);
      step(20);
      expect_miss(STRAIGHT_BASE + 39'(32 * i), "line cached before a BIST with hits waiting");
      wait_ops(64, 400, "stream after a BIST with hits waiting");
    end

    // BIST request while a lone hit waits
    // Four cached lines, the last ending in a jump, so the stream stops there. With rename stalled the output
    // register, the queue and the line register hold 26 ops, and the fourth line's read waits with no hit behind it.
    write_straight(LONE_BASE, 4);
    write32(LONE_BASE + 39'd124, encode_j(21'd0, 5'd0));
    stop_fetch(LONE_BASE + 39'd96);
    warm(LONE_BASE, 32);
    ready_low = 1'b1;
    expect_hit(LONE_BASE, "stream of four lines held by rename");
    step(20);
    ring_write(REGISTER_CONTROL, 8'h03);
    step(30);
    ready_random(100);
    wait_ops(32, 400, "stream across a BIST request with a lone hit waiting");
    decode_until_done(status);
    ring_read(REGISTER_FAIL_SLOT_LOW, low);
    ring_read(REGISTER_FAIL_SLOT_HIGH, high);
    ring_read(REGISTER_FAIL_TAG, tag);
    check_bist("BIST with a lone hit waiting", status, low, high, tag, 24'd0);
    expect_no_checkerboard("after BIST with a lone hit waiting");
    ring_write(REGISTER_CONTROL, 8'h01);
    poll_done(1'b0, cycle, status);
  endtask

  // Duplicate in a full set
  // The line at DUPLICATE_LINE is filled under eight ASIDs into the empty set 0. The pseudo-LRU then points at the
  // first of them under 768 of the 1,152 choices that the plan leaves open, and at the third under the others, so
  // every ASID's line is looked up at the end. A stream of the first ASID from DUPLICATE_JUMP fills a jump line in
  // set 63 and runs on into a one-op line at DUPLICATE_LINE, cut by the stream end, which matches the cached line
  // and must be dropped. The lookups offer no window, as the instruction cache stops at the block before the target,
  // so only cached ops can arrive.
  task automatic duplicate_in_full_set();
    pass_name = "a duplicate in a full set";
    write_duplicate_code(DUPLICATE_LINE, DUPLICATE_JUMP);
    set_context(16'(DUPLICATE_ASID), 2'd0);
    stop_fetch(DUPLICATE_LINE - 39'd32);
    redirect(DUPLICATE_LINE, 1'b1);
    step(40);
    for (int asid = DUPLICATE_ASID; asid < DUPLICATE_ASID + 8; asid++) begin
      set_context(16'(asid), 2'd0);
      stop_fetch(DUPLICATE_LINE);
      warm(DUPLICATE_LINE, 8);
    end
    set_context(16'(DUPLICATE_ASID), 2'd0);
    stop_fetch(DUPLICATE_LINE, 4'd1);
    fetch_rate(3, 3);
    redirect(DUPLICATE_JUMP);
    wait_ops(3, 200, "stream from a jump line into a duplicate");
    step(40);
    fetch_rate(0, 0);
    if (stream_ops != 3) begin
      fail($sformatf("stream from a jump line into a duplicate: %0d ops delivered for 3", stream_ops));
    end
    stop_fetch(DUPLICATE_LINE - 39'd32);
    for (int asid = DUPLICATE_ASID; asid < DUPLICATE_ASID + 8; asid++) begin
      set_context(16'(asid), 2'd0);
      expect_cached_line(DUPLICATE_LINE, $sformatf("line of ASID %0d after a duplicate in a full set", asid));
    end
    set_context(16'(DUPLICATE_ASID), 2'd0);
    stop_fetch(DUPLICATE_JUMP - 39'd32);
    expect_cached_line(DUPLICATE_JUMP, "jump line ahead of a duplicate in a full set");
    pass_name = "";
  endtask

  // Duplicates that fill a set
  // After a flush the line at MIDBLOCK_LINE is filled under ASIDs 1 to 4. A stream of each ASID from MIDBLOCK_JUMP,
  // in the same block and set, then fills a jump line and completes the line at MIDBLOCK_LINE again, which must be
  // dropped. The set then holds eight distinct lines, and each must hit with its own ops.
  task automatic duplicates_filling_set();
    pass_name = "duplicates that fill a set";
    write_duplicate_code(MIDBLOCK_LINE, MIDBLOCK_JUMP);
    stop_fetch(MIDBLOCK_LINE + 39'd32, 4'd8);
    for (int asid = 1; asid <= 4; asid++) begin
      set_context(16'(asid), 2'd0);
      warm(MIDBLOCK_LINE, 8, asid == 1);
    end
    for (int asid = 1; asid <= 4; asid++) begin
      set_context(16'(asid), 2'd0);
      warm(MIDBLOCK_JUMP, 10);
    end
    for (int asid = 1; asid <= 4; asid++) begin
      set_context(16'(asid), 2'd0);
      expect_cached_line(MIDBLOCK_LINE, $sformatf("line of ASID %0d after duplicates that fill a set", asid));
    end
    for (int asid = 1; asid <= 4; asid++) begin
      set_context(16'(asid), 2'd0);
      expect_cached_line(MIDBLOCK_JUMP, $sformatf("jump line of ASID %0d after duplicates that fill a set", asid));
    end
    pass_name = "";
  endtask

  task automatic test_fill_order();
    address_t    region;
    address_t    neighbour;
    line_queue_t found;
    string       part;
    part = "all";
    void'($value$plusargs("part=%s", part));
    if (part == "full_set") begin
      duplicate_in_full_set();
      return;
    end
    if (part == "filling_set") begin
      duplicates_filling_set();
      return;
    end
    if (part != "all") begin
      fail($sformatf("fill_order has no part %s", part));
    end
    set_context(16'd9, 2'd1);

    // Two fills in a row into the last free way
    // Seven one-block lines fill seven ways of set 0, each on its own. A block of two lines of eight c.li in the same
    // set then completes its first line into the last free way and its second right behind it, so the engine takes
    // the second as the first writes, and the second finds the set full. It must not evict the line just filled.
    for (int r = 0; r < 7; r++) begin
      write_straight(LAST_WAY_BASE + 39'(2048 * r), 1);
    end
    region = LAST_WAY_BASE + 39'(2048 * 7);
    for (int i = 0; i < 16; i++) begin
      write16(region + 39'(2 * i), {3'b010, 1'($urandom()), 5'($urandom_range(1, 31)), 5'($urandom()), 2'b01});
    end
    for (int r = 0; r < 7; r++) begin
      stop_fetch(LAST_WAY_BASE + 39'(2048 * r));
      warm(LAST_WAY_BASE + 39'(2048 * r), 8, r == 0);
    end
    stop_fetch(region);
    redirect(region);
    wait_ops(16, 200, "two lines into the last free way");
    step(20);
    expect_hit(region, "line filled into the last free way before a second fill");
    wait_ops(8, 100, "line filled into the last free way");
    wait_quiet(10);

    write_straight(STRAIGHT_BASE, 16);
    stop_fetch(STRAIGHT_BASE + 39'h1e0);
    warm(STRAIGHT_BASE, 128, 1'b1);

    // Two lines in one block
    for (int offset = 0; offset < 8; offset++) begin
      region = SPARE_BASE + 39'(offset * 32);
      neighbour = region + 39'h800;
      for (int i = 0; i < 16; i++) begin
        write16(region + 39'(2 * i), compressed(1'b0, 1'b0));
      end
      write_straight(neighbour, 1);
      stop_fetch(neighbour);
      warm(neighbour, 8);
      stop_fetch(region);
      found = lines(region, stream_priv, 2, region + 39'd32);
      fetch_rate(0, 0);
      redirect(region);
      wait_ops(found[0].count, 200, "first line of the block");
      step(offset);
      redirect(STRAIGHT_BASE);
      wait_ops(40, 200, "stream between fills");
      step(10);
      expect_hit(neighbour, "line in the same set as two new fills");
      wait_ops(8, 100, "line in the same set");
      foreach (found[i]) begin
        redirect(found[i].start);
        wait_ops(found[i].count, 200, "line of the block");
      end
      expect_hit(STRAIGHT_BASE + 39'(32 * offset), "older line in the same set after two fills");
      wait_ops(8, 100, "older line");
    end

    // Line with a buffered fill
    for (int offset = 0; offset < 8; offset++) begin
      region = SPARE_BASE + 39'h400 + 39'(offset * 64);
      write_straight(region, 2);
      stop_fetch(region + 39'd32);
      fetch_rate(3, 3);
      redirect(region);
      wait_ops(8, 200, "line whose fill is buffered");
      step(offset);
      redirect(region);
      wait_ops(16, 300, "line built again");
      step(40);
      fetch_rate(0, 0);
      expect_hit(region, "line built twice");
      wait_ops(16, 200, "replay of a line built twice");
      expect_hit(region + 39'd32, "line after a line built twice");
    end

    // Fill behind a stalled hit
    for (int offset = 0; offset < 4; offset++) begin
      region = SPARE_BASE + 39'h600 + 39'(offset * 32);
      write_straight(region, 1);
      stop_fetch(region);
      fetch_rate(3, 3);
      redirect(region);
      wait_ops(8, 200, "line before a stalled hit");
      ready_low = 1'b1;
      stop_fetch(STRAIGHT_BASE + 39'h1e0);
      redirect(STRAIGHT_BASE + 39'(32 * offset));
      step(40);
      ready_random(100);
      wait_ops(24, 200, "stalled hit");
      stop_fetch(region);
      fetch_rate(0, 0);
      step(20);
      expect_hit(region, "line filled after a stalled hit");
      wait_ops(8, 100, "line filled after a stalled hit");
    end

    // Every way of every set
    for (int r = 0; r < SET_REGIONS; r++) begin
      write_straight(set_line(r, 0), 64);
    end
    fill_region(0, 1'b1);
    for (int r = 1; r < 8; r++) begin
      fill_region(r);
    end
    for (int r = 0; r < 8; r++) begin
      check_region(r, "line in a full set");
    end

    // Victims in full sets
    // The line most recently filled or hit in a set is never the victim, so each check below names a line
    // that was the most recent one in every set when the region before it was filled.
    fill_region(8);
    fill_region(9);
    check_region(8, "line filled last before another fill");
    check_region(9, "line just filled");
    fill_region(10);
    check_region(9, "line hit last before a fill");
    check_region(10, "line just filled");
    check_region(9, "line hit after a newer fill");
    fill_region(11);
    check_region(9, "older line hit last before a fill");
    check_region(11, "line just filled");

    // Stale lines after a flush
    // A miss here would fill its set and could evict a stale line before its own lookup, so the regions looked up lose
    // their fetch access first. Each miss then gives a fetch-fault op, whose line is never cached. Regions 9 and 11
    // are refilled afterwards, since both were valid in every set at the flush, so their old entries still sit in
    // the tag words when the new code is filled.
    for (int r = 0; r < SET_REGIONS; r++) begin
      write_straight(set_line(r, 0), 64);
    end
    stop_fetch(STRAIGHT_BASE);
    redirect(STRAIGHT_BASE, 1'b1);
    wait_ops(8, 200, "flush after new code");
    wait_quiet(10);
    for (int r = 0; r < SET_REGIONS; r++) begin
      if (r != 9 && r != 11) begin
        for (int set = 0; set < 64; set++) begin
          set_access(set_line(r, set), ACCESS_NONE);
        end
      end
    end
    for (int r = 0; r < SET_REGIONS; r++) begin
      if (r != 9 && r != 11) begin
        for (int set = 0; set < 64; set++) begin
          stop_fetch(set_line(r, set));
          expect_miss(set_line(r, set), $sformatf("line cached before a flush, region %0d set %0d", r, set));
        end
      end
    end
    fill_region(9);
    fetch_rate(0, 0);
    for (int set = 0; set < 64; set++) begin
      stop_fetch(set_line(11, set));
      redirect(set_line(11, set));
      wait_ops(8, 200, "line refilled after a flush");
      step(set % 3);
      stop_fetch(set_line(9, 63));
      if (set % 2 == 0) begin
        ready_low = 1'b1;
        redirect(set_line(9, (set + 32) % 64));
        step(6 + set % 16);
        ready_random(100);
      end else begin
        redirect(set_line(9, (set + 1) % 64));
      end
      wait_ops(16, 300, "stream while a refilled line waits");
      wait_quiet(10);
    end
    check_region(9, "line refilled after a flush");
    check_region(11, "line filled while a hit or a stream held the tag port");

    // Replacement order
    // After a flush eight lines fill one set, and hits on all eight in a chosen order set every bit of its tree.
    // Two more fills then take the way the tree points at and the way it points at after the first of them has
    // touched it, and a lookup of each of the ten lines shows which two were evicted.
    foreach (VICTIM_SETS[i]) begin
      foreach (VICTIM_ORDERS[round]) begin
        victim_set = VICTIM_SETS[i];
        for (int n = 0; n < 10; n++) begin
          write_straight(victim_line(n), 1);
        end
        model_flush();
        for (int n = 0; n < 8; n++) begin
          victim_fill(n, n == 0);
        end
        for (int k = 0; k < 8; k++) begin
          victim_probe(VICTIM_ORDERS[round][k], $sformatf("set %0d, hit in order %0d", victim_set, round));
        end
        victim_fill(8);
        victim_fill(9);
        for (int n = 0; n < 10; n++) begin
          victim_probe(n, $sformatf("set %0d, lookup after two fills in order %0d", victim_set, round));
        end
      end
    end

    duplicate_in_full_set();
    duplicates_filling_set();
  endtask

  task automatic test_privilege();
    address_t supervisor_code;
    address_t user_code;
    address_t shared_code;
    address_t straddle_code;
    supervisor_code = PRIVILEGE_BASE;
    user_code = PRIVILEGE_BASE + 39'h1000;
    shared_code = PRIVILEGE_BASE + 39'h2000;
    straddle_code = PRIVILEGE_BASE + 39'h3000;
    write_straight(supervisor_code, 4);
    write_straight(user_code, 4);
    write_straight(shared_code, 4);
    write_straight(straddle_code, 1);
    write16(straddle_code + 39'd28, 16'h0001);
    write32(straddle_code + 39'd30, plain32());
    for (int b = 0; b < 4; b++) begin
      set_access(supervisor_code + 39'(32 * b), ACCESS_SUPERVISOR);
      set_access(user_code + 39'(32 * b), ACCESS_USER);
    end
    set_access(straddle_code + 39'd32, ACCESS_SUPERVISOR);

    // User jump to supervisor code
    set_context(16'd7, 2'd0);
    stop_fetch(supervisor_code + 39'd96);
    redirect(supervisor_code, 1'b1);
    wait_ops(1, 200, "user fetch fault");
    wait_quiet(20);
    set_context(16'd7, 2'd1);
    warm(supervisor_code, 32);
    expect_hit(supervisor_code, "supervisor replay");
    wait_ops(32, 200, "supervisor replay");

    // Supervisor line to user code
    set_context(16'd7, 2'd0);
    redirect(supervisor_code + 39'd32);
    wait_ops(1, 200, "user fetch of a supervisor line");
    wait_quiet(10);
    redirect(supervisor_code);
    wait_ops(1, 200, "user fetch of a supervisor line start");
    wait_quiet(10);

    // User lines and supervisor fetches
    stop_fetch(user_code + 39'd96);
    warm(user_code, 32);
    expect_hit(user_code, "user replay");
    set_context(16'd7, 2'd1);
    redirect(user_code);
    wait_ops(1, 200, "supervisor fetch of a user line");
    wait_quiet(10);

    // Other privileges and ASIDs
    stop_fetch(shared_code + 39'd96);
    warm(shared_code, 32);
    expect_hit(shared_code, "shared code, same privilege");
    set_context(16'd7, 2'd0);
    expect_miss(shared_code, "supervisor line to user code");
    wait_ops(32, 300, "shared code as user");
    step(20);
    set_context(16'd7, 2'd3);
    expect_miss(shared_code + 39'd32, "user or supervisor line to machine code");
    set_context(16'd8, 2'd1);
    expect_miss(shared_code, "line of another ASID");
    wait_ops(32, 300, "shared code in another ASID");

    // Straddle into a faulting block
    set_context(16'd7, 2'd0);
    stop_fetch(straddle_code + 39'd32);
    redirect(straddle_code);
    wait_ops(9, 200, "ops before a straddle into a faulting block");
    wait_quiet(10);
    if (stream_open) begin
      fail("the straddle into a faulting block gave no fetch-fault op");
    end
    set_context(16'd7, 2'd1);
    redirect(straddle_code + 39'd28);
    wait_ops(count_ops(straddle_code + 39'd28, straddle_code + 39'd64), 200, "the same straddle as supervisor");
  endtask

  // Redirects to each complete line of a first pass and counts the starts that miss
  task automatic count_dropped(address_t start, address_t region_end, output int dropped, output int total);
    line_queue_t found;
    int          latency;
    fetch_rate(0, 0);
    ready_random(100);
    stop_fetch(region_end - 39'd32);
    redirect(start, 1'b1);
    wait_ops(count_ops(start, region_end), 8000, $sformatf("first pass over %h", start));
    step(40);
    found = lines(start, stream_priv, 10000, region_end);
    if (found.size() > 0 && found[found.size() - 1].count < 8 && !found[found.size() - 1].jump) begin
      void'(found.pop_back());
    end
    dropped = 0;
    total = found.size();
    foreach (found[i]) begin
      measure(found[i].start, latency);
      if (latency > HIT_LATENCY_LIMIT) begin
        dropped++;
      end
      targets.push_back(found[i].start);
    end
  endtask

  task automatic test_decode_random();
    int       dropped;
    int       total;
    address_t straight;
    set_context(16'd10, 2'd1);
    write_mixed(RANDOM_BASE, 4096, 65, 4, 3, 8);

    // Random code at full speed
    count_dropped(RANDOM_BASE, RANDOM_BASE + 39'd4096, dropped, total);
    $display("FIGURE fill_drop_pct %0.2f", 100.0 * real'(dropped) / real'(total));

    // Eight-op compressed lines at the peak decode rate
    straight = RANDOM_BASE + 39'h2000;
    for (int i = 0; i < 1024; i++) begin
      write16(straight + 39'(2 * i), compressed(1'b0, 1'b0));
    end
    count_dropped(straight, straight + 39'd2048, dropped, total);
    if (3 * dropped > total) begin
      fail($sformatf("%0d of %0d eight-op lines at the peak decode rate were not filled, more than a third", dropped,
                     total));
    end

    // Corner encodings in every lane
    write_corners(CORNER_BASE);
    stop_fetch(CORNER_BASE + 39'(64 * CORNER_COUNT - 32));
    ready_random(100);
    redirect(CORNER_BASE, 1'b1);
    wait_ops(count_ops(CORNER_BASE, CORNER_BASE + 39'(64 * CORNER_COUNT)), 4000, "corner encodings");
    ready_random(50);
    fetch_rate(0, 1);
    redirect(CORNER_BASE + 39'd2);
    wait_ops(count_ops(CORNER_BASE + 39'd2, CORNER_BASE + 39'(64 * CORNER_COUNT)), 8000,
             "corner encodings from a half word");
    wait_quiet(10);
    ready_random(100);

    // Random redirects, flushes and backpressure
    for (int i = 0; i < 40; i++) begin
      targets.push_back(RANDOM_BASE + 39'(2 * $urandom_range(0, 2000)));
    end
    stop_fetch(HIGH_BASE);
    follow_jumps = 1'b1;
    random_redirect_permille = 15;
    flush_permille = 50;
    fetch_rate(0, 2);
    ready_random(75);
    step(3000);
    quiet_branch_unit();
  endtask

  task automatic test_flush();
    address_t region;
    set_context(16'd11, 2'd1);
    write_straight(STRAIGHT_BASE, 8);
    write_straight(SPARE_BASE, 32);
    stop_fetch(STRAIGHT_BASE + 39'he0);
    warm(STRAIGHT_BASE, 64, 1'b1);
    expect_hit(STRAIGHT_BASE, "line before a flush");
    expect_miss(STRAIGHT_BASE, "lookup at the flush edge", 1'b1);
    wait_ops(64, 400, "stream after a flush");

    // Flush against a fill
    for (int offset = 0; offset < 8; offset++) begin
      region = SPARE_BASE + 39'(offset * 64);
      stop_fetch(region + 39'd32);
      fetch_rate(3, 3);
      redirect(region);
      wait_ops(8 + offset, 200, "line before a flush");
      redirect(STRAIGHT_BASE + 39'd64, 1'b1);
      step(40);
      fetch_rate(0, 0);
      expect_miss(region, "line built before a flush");
      wait_ops(16, 200, "line after a flush");
    end

    // Changed code
    stop_fetch(STRAIGHT_BASE + 39'he0);
    warm(STRAIGHT_BASE, 64);
    expect_hit(STRAIGHT_BASE, "old code cached");
    wait_ops(64, 200, "old code");
    stop_fetch(SPARE_BASE);
    redirect(SPARE_BASE);
    wait_ops(8, 200, "elsewhere while code changes");
    wait_quiet(10);
    write_straight(STRAIGHT_BASE, 8);
    stop_fetch(STRAIGHT_BASE + 39'he0);
    redirect(STRAIGHT_BASE, 1'b1);
    wait_ops(64, 400, "new code after a flush");
    step(40);
    expect_hit(STRAIGHT_BASE, "new code cached");
    wait_ops(64, 200, "new code replay");

    // Flush during a stream
    expect_hit(STRAIGHT_BASE, "stream before a flush");
    wait_ops(10, 100, "stream before a flush");
    expect_miss(STRAIGHT_BASE + 39'd64, "flushing redirect during a stream", 1'b1);
    wait_ops(48, 400, "stream after a flush in a stream");
  endtask

  // STALL SWEEP
  int     sweep_passes = 0;
  longint sweep_ops = 0;
  int     fill_victims = 0;

  // The line that most choices of the replacement reference give as the next victim of the full set
  function automatic int likely_victim();
    int votes[int];
    int best;
    best = -1;
    foreach (set_models[i]) begin
      if (set_models[i].valid == 8'hff) begin
        votes[set_models[i].line[tree_victim(set_models[i].tree)]]++;
      end
    end
    foreach (votes[line_number]) begin
      if (best < 0 || votes[line_number] > votes[best]) begin
        best = line_number;
      end
    end
    return best;
  endfunction

  // The fill of a new line reads the set before or after the lookup of a line that the set holds, and the
  // reference keeps both orders. A lookup touches the way where it hit, whatever the fill writes there later.
  function automatic void model_fill_around_hit(int line_number, int hit_line);
    set_model_t earlier[$];
    set_model_t later[$];
    string      seen[string];
    string      key;
    int         way;
    earlier = set_models;
    foreach (earlier[i]) begin
      way = way_of(earlier[i], hit_line);
      set_models = {earlier[i]};
      model_fill(line_number);
      foreach (set_models[k]) begin
        set_models[k].tree = tree_touch(set_models[k].tree, way);
        later.push_back(set_models[k]);
      end
      set_models = {earlier[i]};
      model_hit(hit_line);
      model_fill(line_number);
      foreach (set_models[k]) begin
        later.push_back(set_models[k]);
      end
    end
    set_models.delete();
    foreach (later[i]) begin
      key = $sformatf("%p", later[i]);
      if (!seen.exists(key)) begin
        seen[key] = "";
        set_models.push_back(later[i]);
      end
    end
  endfunction

  // A replay from start, with uop_ready low at the edges from offset to offset + length - 1 after the redirect
  // edge, and a redirect or flush to target sampled at edge event_at. The stream that is left must arrive whole,
  // and a stream that hits must still hit.
  task automatic sweep_pass(address_t start, address_t finish, int offset, int length, sweep_event_t kind,
                            int event_at, address_t target, string what);
    int unsigned origin;
    int          last;
    int          expected;
    address_t    stream_start;
    pass_name = what;
    stop_fetch(finish - 39'd32);
    ready_random(100);
    redirect(start);
    origin = redirect_cycle;
    stream_start = start;
    last = offset + length - 1;
    if (kind != EVENT_NONE && event_at > last) begin
      last = event_at;
    end
    for (int at = 1; at <= last; at++) begin
      if (cycle != origin + at - 1) begin
        fail($sformatf("the bench drives edge %0d at cycle %0d of the pass", at, cycle - origin));
      end
      ready_low = at >= offset && at < offset + length;
      if (kind != EVENT_NONE && at == event_at) begin
        request_pending = 1'b1;
        request_pc = target;
        request_asid = stream_asid;
        request_priv = stream_priv;
        request_flush = kind == EVENT_FLUSH;
        stream_start = target;
        if (kind == EVENT_FLUSH) begin
          fetch_rate(3, 3);
        end
      end
      step();
    end
    ready_low = 1'b0;
    expected = count_ops(stream_start, finish);
    wait_ops(expected, 6 * expected + 400, "stream of the pass");
    wait_quiet(10);
    if (stream_ops != expected) begin
      fail($sformatf("%0d ops delivered for %0d", stream_ops, expected));
    end
    if (kind != EVENT_FLUSH && last_latency > HIT_LATENCY_LIMIT) begin
      fail($sformatf("redirect to %h missed (latency %0d)", stream_start, last_latency));
    end
    fetch_rate(0, 0);
    sweep_passes++;
    sweep_ops += expected;
    pass_name = "";
  endtask

  // With uop_ready high every bundle of a replay of eight-op lines holds six ops, the last one aside
  task automatic check_full_rate();
    int latency;
    int total;
    int previous;
    int bundles[$];
    total = 8 * RATE_LINES;
    stop_fetch(RATE_REGION + 39'(32 * RATE_LINES - 32));
    ready_random(100);
    measure(RATE_REGION, latency);
    if (latency > HIT_LATENCY_LIMIT) begin
      fail($sformatf("rate replay: redirect to %h missed (latency %0d)", RATE_REGION, latency));
    end
    bundles.push_back(stream_ops);
    while (stream_ops < total) begin
      previous = stream_ops;
      step();
      bundles.push_back(stream_ops - previous);
      if (bundles.size() > total) begin
        fail($sformatf("rate replay: %0d of %0d ops after %0d cycles", stream_ops, total, bundles.size()));
      end
    end
    for (int i = 0; i < bundles.size() - 1; i++) begin
      if (bundles[i] != 6) begin
        fail($sformatf("rate replay with uop_ready high: bundle %0d holds %0d ops, %0d ops after %0d cycles", i,
                       bundles[i], 6 * i + bundles[i], i + 1));
      end
    end
    wait_quiet(20);
    if (stream_ops != total) begin
      fail($sformatf("rate replay: %0d ops delivered for %0d", stream_ops, total));
    end
    $display("stall_sweep: %0d ops in %0d bundles with uop_ready high, %0.2f ops a cycle over the %0d full bundles",
             total, bundles.size(), real'(6 * (bundles.size() - 1)) / real'(bundles.size() - 1),
             bundles.size() - 1);
  endtask

  task automatic test_stall_sweep();
    string       part;
    int          lengths[$] = '{1, 2, 3, 6};
    int          event_lengths[$] = '{1, 3};
    int          bist_offsets[$] = '{8, 9, 10};
    int          index;
    address_t    sweep_end;
    address_t    short_end;
    address_t    line;
    bit [7:0]    status;
    bit [7:0]    low;
    bit [7:0]    high;
    bit [7:0]    tag;
    address_t    region;
    int          target;
    part = "all";
    void'($value$plusargs("part=%s", part));
    set_context(16'd12, 2'd1);
    quiet_branch_unit();
    fetch_rate(0, 0);
    ready_random(100);
    sweep_end = SWEEP_REGION + 39'(32 * SWEEP_LINES);
    short_end = SHORT_REGION + 39'(32 * SHORT_LINES);
    write_straight(RATE_REGION, RATE_LINES);
    write_straight(SWEEP_REGION, SWEEP_LINES);
    write_straight(SHORT_REGION, SHORT_LINES);
    write_straight(NEW_LINES, 64 - SWEEP_LINES);

    // Rate with uop_ready high
    stop_fetch(RATE_REGION + 39'(32 * RATE_LINES - 32));
    warm(RATE_REGION, 8 * RATE_LINES, 1'b1);
    wait_quiet(10);
    check_full_rate();
    stop_fetch(sweep_end - 39'd32);
    warm(SWEEP_REGION, 8 * SWEEP_LINES);
    wait_quiet(10);

    // Stalls at every edge of the first lines
    if (part == "all" || part == "stall") begin
      foreach (lengths[i]) begin
        for (int offset = 1; offset <= 16; offset++) begin
          sweep_pass(SWEEP_REGION, sweep_end, offset, lengths[i], EVENT_NONE, 0, 39'd0,
                     $sformatf("a stall of %0d from edge %0d", lengths[i], offset));
        end
      end
    end

    // Redirect from the edge before the stall to the third edge after it, where rename takes the first bundle
    // that holds ops of a line dropped at the first stalled edge
    if (part == "all" || part == "redirect") begin
      foreach (event_lengths[i]) begin
        for (int offset = 1; offset <= 16; offset++) begin
          for (int at = offset - 1; at <= offset + event_lengths[i] + 2; at++) begin
            if (at >= 1) begin
              sweep_pass(SWEEP_REGION, sweep_end, offset, event_lengths[i], EVENT_REDIRECT, at,
                         SWEEP_REGION + 39'(32 * (at % 4)),
                         $sformatf("a stall of %0d from edge %0d and a redirect at edge %0d", event_lengths[i],
                                   offset, at));
            end
          end
        end
      end
    end

    // Flush from the edge before the stall to the third edge after it
    // The flush invalidates every line, and the region decoded again at a window every fourth cycle fills them all.
    // Stalls start from edge 4 to edge 11, twice in each of the four phases of the stream.
    if (part == "all" || part == "flush") begin
      foreach (event_lengths[i]) begin
        for (int offset = 4; offset <= 11; offset++) begin
          for (int at = offset - 1; at <= offset + event_lengths[i] + 2; at++) begin
            sweep_pass(SWEEP_REGION, sweep_end, offset, event_lengths[i], EVENT_FLUSH, at, SWEEP_REGION,
                       $sformatf("a stall of %0d from edge %0d and a flush at edge %0d", event_lengths[i], offset, at));
          end
        end
      end
    end

    // Fill waiting behind hits
    // A new line completes in the full set of the replacement reference as rename takes its first op, and the
    // stream comes at once. It runs through three to six lines of other sets into the line that the reference
    // takes for the new line's victim, so the fill waits to write over the last line of the stream while rename
    // holds it up. The stall moves over the edges where the last two lines are offered.
    if (part == "all" || part == "fill") begin
      victim_set = FILL_SET;
      for (int n = 0; n < FILL_NEW + 24; n++) begin
        write_straight(victim_line(n) - 39'(32 * FILL_LEAD), FILL_LEAD + 1);
      end
      model_flush();
      for (int n = 0; n < 8; n++) begin
        victim_fill(n, n == 0);
      end
      index = FILL_NEW;
      for (int lead = 3; lead <= FILL_LEAD; lead++) begin
        for (int offset = lead + 2; offset <= lead + 7; offset++) begin
          target = likely_victim();
          stop_fetch(victim_line(target) - 39'd32);
          warm(victim_line(target) - 39'(32 * lead), 8 * lead);
          wait_quiet(10);
          stop_fetch(victim_line(index));
          redirect(victim_line(index));
          wait_ops(1, 200, $sformatf("new line %0d", index));
          sweep_pass(victim_line(target) - 39'(32 * lead), victim_line(target) + 39'd32, offset, 1, EVENT_NONE, 0,
                     39'd0, $sformatf("a stall of 1 from edge %0d, new line %0d and line %0d last of %0d", offset,
                                      index, target, lead + 1));
          model_fill_around_hit(index, target);
          victim_probe(target, "line at the end of the stream");
          if (last_latency > HIT_LATENCY_LIMIT) begin
            fill_victims++;
          end
          victim_probe(index, "new line after the stream");
          index++;
        end
      end
      if (fill_victims == 0) begin
        fail("no new line's fill took the way of the line at the end of its stream");
      end
      $display("stall_sweep: %0d of %0d new lines took the way of the line at the end of the stream", fill_victims,
               index - FILL_NEW);
    end

    // Miss after a stall
    // Each region has five cached lines and then a line that was never decoded, so the stream misses while hits
    // that rename held up may still wait, and the build path must not put its ops ahead of theirs.
    if (part == "all" || part == "miss") begin
      index = 0;
      foreach (event_lengths[i]) begin
        for (int offset = 1; offset <= 14; offset++) begin
          region = GAP_REGIONS + 39'(256 * index);
          write_straight(region, 8);
          stop_fetch(region + 39'(32 * (GAP_LINE - 1)));
          warm(region, 8 * GAP_LINE);
          wait_quiet(10);
          sweep_pass(region, region + 39'd256, offset, event_lengths[i], EVENT_NONE, 0, 39'd0,
                     $sformatf("a stall of %0d from edge %0d over the gap at %h", event_lengths[i], offset,
                               region + 39'(32 * GAP_LINE)));
          index++;
        end
      end
      // Rename held across the first build group
      // The stall starts at each edge from the first to the last cached line and holds until well after the
      // build path would offer the missing line's first group, so that group meets a dropped line, the back
      // register or the line register full.
      for (int offset = 1; offset <= 14; offset++) begin
        region = GAP_REGIONS + 39'(256 * index);
        write_straight(region, 8);
        stop_fetch(region + 39'(32 * (GAP_LINE - 1)));
        warm(region, 8 * GAP_LINE);
        wait_quiet(10);
        sweep_pass(region, region + 39'd256, offset, GAP_HOLD_END - offset + 1, EVENT_NONE, 0, 39'd0,
                   $sformatf("a stall from edge %0d to edge %0d over the gap at %h", offset, GAP_HOLD_END,
                             region + 39'(32 * GAP_LINE)));
        index++;
      end
    end

    // BIST request during a stall
    // Rename stalls from one of three edges in a row and stays low until the request has reached the core. A long
    // stall ends either with lines dropped at every other edge or with the line register full and none accepted,
    // and the phase of the stream decides which, so three edges in a row give both.
    if (part == "all" || part == "bist") begin
      foreach (bist_offsets[i]) begin
        pass_name = $sformatf("a BIST request during a stall from edge %0d", bist_offsets[i]);
        stop_fetch(sweep_end - 39'd32);
        warm(SWEEP_REGION, 8 * SWEEP_LINES, 1'b1);
        wait_quiet(10);
        ready_random(100);
        redirect(SWEEP_REGION);
        step(bist_offsets[i] - 1);
        ready_low = 1'b1;
        ring_write(REGISTER_CONTROL, 8'h03);
        step(20);
        ready_random(100);
        wait_ops(8 * SWEEP_LINES, 2000, "stream of the pass");
        wait_quiet(20);
        if (stream_ops != 8 * SWEEP_LINES) begin
          fail($sformatf("%0d ops delivered for %0d", stream_ops, 8 * SWEEP_LINES));
        end
        poll_done(1'b1, cycle, status);
        ring_read(REGISTER_FAIL_SLOT_LOW, low);
        ring_read(REGISTER_FAIL_SLOT_HIGH, high);
        ring_read(REGISTER_FAIL_TAG, tag);
        check_bist("BIST result", status, low, high, tag, 24'd0);
        ring_write(REGISTER_CONTROL, 8'h01);
        poll_done(1'b0, cycle, status);
        sweep_passes++;
        sweep_ops += 8 * SWEEP_LINES;
        pass_name = "";
      end

      // BIST request during a stall over a short stream
      // The fourth line ends in a jump, so the stream stops there and the hit queue is empty once that line is
      // read. A stall from each edge across the last hit leaves the line on offer, dropped or in the back register
      // when the request arrives, with no hit queued behind it.
      // Each pass runs a whole BIST of about 5,200 cycles, and twelve of them overrun the run's watchdog, so each
      // pass starts it again.
      write32(SHORT_REGION + 39'(32 * SHORT_STREAM - 4), encode_j(21'd0, 5'd0));
      for (int offset = SHORT_FROM_EDGE; offset <= SHORT_TO_EDGE; offset++) begin
        watchdog_cycles = cycle + 60000;
        pass_name = $sformatf("a BIST request during a stall from edge %0d over %0d lines", offset, SHORT_STREAM);
        stop_fetch(SHORT_REGION + 39'(32 * SHORT_STREAM - 32));
        warm(SHORT_REGION, 8 * SHORT_STREAM, 1'b1);
        wait_quiet(10);
        ready_random(100);
        redirect(SHORT_REGION);
        step(offset - 1);
        ready_low = 1'b1;
        ring_write(REGISTER_CONTROL, 8'h03);
        step(20);
        ready_random(100);
        wait_ops(8 * SHORT_STREAM, 400, "stream of the pass");
        wait_quiet(20);
        if (stream_ops != 8 * SHORT_STREAM) begin
          fail($sformatf("%0d ops delivered for %0d", stream_ops, 8 * SHORT_STREAM));
        end
        poll_done(1'b1, cycle, status);
        ring_read(REGISTER_FAIL_SLOT_LOW, low);
        ring_read(REGISTER_FAIL_SLOT_HIGH, high);
        ring_read(REGISTER_FAIL_TAG, tag);
        check_bist("BIST result", status, low, high, tag, 24'd0);
        ring_write(REGISTER_CONTROL, 8'h01);
        poll_done(1'b0, cycle, status);
        expect_miss(SHORT_REGION, "line cached before the BIST");
        wait_ops(8 * SHORT_STREAM, 400, "stream after the BIST");
        wait_quiet(10);
        sweep_passes++;
        sweep_ops += 8 * SHORT_STREAM;
        pass_name = "";
      end
    end
    $display("stall_sweep: %0d passes, %0d ops in streams checked whole", sweep_passes, sweep_ops);
  endtask

  // MAIN SEQUENCE
  function automatic int seed_of(int base, string name);
    int seed;
    seed = base;
    for (int i = 0; i < name.len(); i++) begin
      seed = seed * 31 + int'(name[i]);
    end
    return seed;
  endfunction

  // +test takes one test or several with commas between them, run one after another from a single reset. Each
  // draws from its own seed, so a test gives the same traffic alone and first in a list.
  initial begin
    string       list;
    string       tests[$];
    int          base_seed;
    int unsigned first_cycle;
    longint      first_ops;
    int          first_redirects;
    int          first_hits;
    int          first_misses;
    list = "workload";
    void'($value$plusargs("test=%s", list));
    base_seed = 1;
    void'($value$plusargs("seed=%d", base_seed));
    trace = $test$plusargs("trace");
    test_name = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        tests.push_back(test_name);
        test_name = "";
      end else begin
        test_name = {test_name, list.substr(i, i)};
      end
    end
    tests.push_back(test_name);
    test_name = tests[0];
    void'($urandom(seed_of(base_seed, test_name)));
    void'($value$plusargs("period_ns=%f", period_ns));
    tick_ns = period_ns / 10.0;

    // POWER-UP RESET
    // Both resets start high and fall after a tenth of a period, so that their synchronizers see a falling edge
    // whatever state the flops start in.
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    ring_in = 8'd0;
    ring_in_valid = 1'b0;
    fetch_valid = 1'b0;
    fetch_data = '0;
    fetch_va = '0;
    fetch_start = 4'd0;
    fetch_end = 4'd15;
    fetch_asid = 16'd0;
    fetch_priv = 2'd0;
    fetch_fault = 1'b0;
    redirect_valid = 1'b0;
    redirect_pc = '0;
    redirect_asid = 16'd0;
    redirect_priv = 2'd0;
    redirect_flush = 1'b0;
    uop_ready = 1'b0;
    watchdog_cycles = 60000;
    icache_latency = 2;
    fetch_rate(0, 0);
    ready_random(100);
    set_context(16'd1, 2'd1);
    clear_memory();

    #(tick_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(period_ns * 10.2);
    rst_n = 1'b1;
    #(20.7);
    ring_rst_n = 1'b1;
    step(8);

    foreach (tests[t]) begin
      test_name = tests[t];
      if (t > 0) begin
        void'($urandom(seed_of(base_seed, test_name)));
      end
      watchdog_cycles = cycle + 60000;
      first_cycle = t == 0 ? 0 : cycle;
      first_ops = total_ops;
      first_redirects = redirects;
      first_hits = hits;
      first_misses = misses;
      case (test_name)
        "workload": test_workload();
        "mixed_code": test_mixed_code();
        "redirects": test_redirects();
        "backpressure": test_backpressure();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "bist": test_bist();
        "bist_traffic": test_bist_traffic();
        "fill_order": test_fill_order();
        "privilege": test_privilege();
        "decode_random": test_decode_random();
        "flush": test_flush();
        "stall_sweep": test_stall_sweep();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      step(20);
      if (total_ops == first_ops) begin
        fail("no op was delivered");
      end
      $display("test %s: %0d ops, %0d redirects, %0d hits, %0d misses, %0d cycles", test_name, total_ops - first_ops,
               redirects - first_redirects, hits - first_hits, misses - first_misses, cycle - first_cycle);
    end
    $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  end

endmodule
