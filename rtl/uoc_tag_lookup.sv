// Tag loop of the line cache: eight-way compare, hit select and the next lookup's set index.
module uoc_tag_lookup (
  input  logic         clk,
  input  logic         reset,

  // REDIRECT
  input  logic         redirect_valid,    // north port
  input  logic         redirect,          // registered redirect, the lookup of its target issues now
  input  logic [38:1]  redirect_pc,
  input  logic [15:0]  redirect_asid,
  input  logic [1:0]   redirect_priv,

  // ISSUE CONTROL
  input  logic         issue_allowed,     // the hit queue has room for the result
  input  logic         force_miss,        // BIST hold or cache disabled
  input  logic         valid_clear,       // the valid bits clear at this edge
  input  logic [5:0]   fill_set,          // address while no lookup reads

  // TAG MACROS
  input  logic [511:0] tag_data,          // way w in bits 64w+63:64w
  output logic         tag_read,
  output logic [5:0]   tag_address,

  // VALID BITS AFTER THIS EDGE
  output logic [5:0]   valid_read_set,    // the set s whose valid bits are read below
  input  logic [7:0]   set_valid_same,    // of s, s + 1 and s + 2
  input  logic [7:0]   set_valid_plus_one,
  input  logic [7:0]   set_valid_plus_two,
  output logic [7:0]   way_valid,         // valid bits of the set being compared

  // LOOKUP STAGE
  output logic         pending_valid,
  output logic         lookup_valid,
  output logic [38:1]  lookup_pc,
  output logic [15:0]  lookup_asid,
  output logic [1:0]   lookup_priv,
  output logic         hit,
  output logic [2:0]   hit_way,
  output logic [3:0]   hit_count,
  output logic [38:5]  stream_block,      // block of the oldest lookup not yet known to hit
  output logic [38:1]  redirect_target    // valid with redirect
);

  // TAG ENTRY FIELDS
  localparam int UPPER = 0;
  localparam int PARCEL = 28;
  localparam int ASID = 32;
  localparam int PRIV = 48;
  localparam int COUNT = 50;
  localparam int NEXT_PARCEL = 54;
  localparam int INCREMENT = 58;
  localparam int LAST = 60;

  logic [63:0] entry [8];
  logic [7:0]  hit_ways;
  logic [7:0]  continue_ways;
  logic        step;
  logic        stall;
  logic        stall_capture;
  logic [7:0]  match;
  logic [5:0]  set;
  logic [6:0]  set_plus_one;
  logic [6:0]  set_plus_two;
  logic [27:0] upper;
  logic [27:0] upper_plus_one;
  logic [5:0]  candidate_set [8];
  logic        candidate_carry [8];
  logic [38:1] candidate_pc [8];
  logic [7:0]  candidate_valid [8];
  logic [38:1] next_pc;
  logic [7:0]  next_valid;
  logic [38:1] pending_pc;
  logic        pending_issue;
  logic        loop_issue;
  logic        continue_stream;
  logic [5:0]  valid_select;

  // ENTRIES AND COMPARE
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      entry[w] = tag_data[64 * w +: 64];
      match[w] = way_valid[w]
               & (entry[w][UPPER +: 28] == lookup_pc[38:11])
               & (entry[w][PARCEL +: 4] == lookup_pc[4:1])
               & (entry[w][ASID +: 16] == lookup_asid)
               & (entry[w][PRIV +: 2] == lookup_priv);
    end
  end

  assign hit_ways = match & {8{lookup_valid & !force_miss}};
  assign hit = |hit_ways;

  // HIT WAY ENCODE
  assign hit_way[0] = hit_ways[1] | hit_ways[3] | hit_ways[5] | hit_ways[7];
  assign hit_way[1] = hit_ways[2] | hit_ways[3] | hit_ways[6] | hit_ways[7];
  assign hit_way[2] = hit_ways[4] | hit_ways[5] | hit_ways[6] | hit_ways[7];

  // CANDIDATES FROM THE REGISTERED SET
  // The next set is set, set + 1 or set + 2, formed here in parallel with the macro read, so that the loop from the
  // macro output back to its address pins holds no adder. The valid bits of those three sets arrive from flops in
  // the same way and are picked by the same increment.
  assign set = lookup_pc[10:5];
  assign set_plus_one = {1'b0, set} + 7'd1;
  assign set_plus_two = {1'b0, set} + 7'd2;
  assign upper = lookup_pc[38:11];
  assign upper_plus_one = upper + 28'd1;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      candidate_set[w] = entry[w][INCREMENT + 1] ? set_plus_two[5:0] : (entry[w][INCREMENT] ? set_plus_one[5:0] : set);
      candidate_carry[w] = entry[w][INCREMENT + 1] ? set_plus_two[6] : (entry[w][INCREMENT] & set_plus_one[6]);
      candidate_pc[w] = {candidate_carry[w] ? upper_plus_one : upper, candidate_set[w], entry[w][NEXT_PARCEL +: 4]};
      candidate_valid[w] = entry[w][INCREMENT + 1] ? set_valid_plus_two
                         : (entry[w][INCREMENT] ? set_valid_plus_one : set_valid_same);
    end
  end

  // ISSUE
  // Every select below except the hit comes from flops, so each register that follows the hit sees one AND-OR of
  // the way vector with candidates that are ready before the compare ends, and at most one select after it. In
  // the cycle after a redirect the held lookup is the target and issues whatever the old stream holds, which is
  // discarded at the next edge.
  assign pending_issue = pending_valid & (issue_allowed | redirect);
  assign loop_issue = lookup_valid & issue_allowed & !redirect;
  assign tag_read = pending_issue | loop_issue;

  // A way continues the stream when it hits and its line does not end the stream. The hit is one-hot, so the OR
  // of these is the hit without the end flag.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      continue_ways[w] = hit_ways[w] & !entry[w][LAST] & !redirect;
    end
  end

  assign continue_stream = |continue_ways;
  assign step = continue_stream & issue_allowed & !pending_issue;
  assign stall = continue_stream & !issue_allowed;

  // A lookup that compares while the hit queue is full leaves its next PC in the held lookup. pending_pc is read
  // only while a lookup is held, and none is held while one compares, so it takes the hit way's candidate whenever
  // a lookup compares without room, and the hit only decides pending_valid.
  assign stall_capture = lookup_valid & !issue_allowed & !redirect & !pending_valid;

  // HIT SELECT
  always_comb begin
    next_pc = '0;
    next_valid = '0;
    hit_count = '0;
    for (int w = 0; w < 8; w++) begin
      next_pc = next_pc | (candidate_pc[w] & {38{hit_ways[w]}});
      next_valid = next_valid | (candidate_valid[w] & {8{hit_ways[w]}});
      hit_count = hit_count | (entry[w][COUNT +: 4] & {4{hit_ways[w]}});
    end
  end

  // TAG ADDRESS
  // One AND-OR merges the eight way candidates with the held lookup and the fill, and the BIST leg is the collar's
  // multiplexer behind this. The fill's set stands on the pins whenever no lookup reads, and the fill engine's
  // enables decide whether it is used.
  always_comb begin
    tag_address = (pending_pc[10:5] & {6{pending_issue}}) | (fill_set & {6{!tag_read}});
    for (int w = 0; w < 8; w++) begin
      tag_address = tag_address | (candidate_set[w] & {6{hit_ways[w] & loop_issue}});
    end
  end

  // LOOKUP STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      pending_valid <= redirect_valid | (pending_valid ? !pending_issue : stall);
      lookup_valid <= pending_issue | (issue_allowed & continue_stream);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_pc <= '0;
    end else if (redirect_valid) begin
      pending_pc <= redirect_pc;
    end else if (stall_capture) begin
      pending_pc <= next_pc;
    end
  end

  assign redirect_target = pending_pc;

  // A miss leaves lookup_pc at the missed PC, where the build path starts decoding.
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_pc <= '0;
    end else begin
      lookup_pc <= step ? next_pc : (pending_issue ? pending_pc : lookup_pc);
    end
  end

  // VALID SELECT COPY
  // The valid bits are read by a copy of lookup_pc[10:5], because lookup_pc also feeds the compare and the
  // candidates. Synthesis merges flops with the same input and reset value, so the copy resets to all ones. The
  // reset value does not matter, because every valid bit is clear after reset. A held lookup that issues reads
  // its own set instead, and no way steps then.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_select <= '1;
    end else begin
      valid_select <= step ? next_pc[10:5] : (pending_issue ? pending_pc[10:5] : valid_select);
    end
  end

  assign valid_read_set = pending_issue ? pending_pc[10:5] : valid_select;

  // WAY VALID
  // The valid bits of the next compare are registered with the next set, taken from the reads of the candidate
  // sets after this edge's pending write. They matter only while a lookup compares, so they clear otherwise.
  always_ff @(posedge clk) begin
    if (reset | valid_clear) begin
      way_valid <= '0;
    end else begin
      way_valid <= step ? next_valid : (set_valid_same & {8{pending_issue}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_asid <= '0;
      lookup_priv <= '0;
    end else if (redirect_valid) begin
      lookup_asid <= redirect_asid;
      lookup_priv <= redirect_priv;
    end
  end

  assign stream_block = pending_valid ? pending_pc[38:5] : lookup_pc[38:5];

  // HELD LOOKUP CHECK
  // pending_pc may take a stale candidate only because no lookup is held while another compares.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pending_valid & lookup_valid & !redirect));
    end
  end

  // ONE-HOT HIT
  // The fill engine never writes a second line with the same start, so two hits are a design fault (design review
  // DR-3).
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((hit_ways & (hit_ways - 8'd1)) == 8'd0);
    end
  end

endmodule
