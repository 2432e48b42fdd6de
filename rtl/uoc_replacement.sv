// Tree pseudo-LRU replacement of the line cache, seven bits a set, with invalid ways taken first.
module uoc_replacement (
  input  logic       clk,
  input  logic       reset,

  // ACCESSES
  input  logic       hit_update,
  input  logic [5:0] hit_set,
  input  logic [2:0] hit_way,

  // VICTIM OF THE FILL SET
  input  logic [5:0] line_set,          // set of the offered line
  input  logic       line_loaded,       // the fill engine takes it at this edge, and fill_set follows
  input  logic [5:0] fill_set,
  input  logic [7:0] fill_set_valid,
  input  logic       victim_taken,      // the fill reads its set and takes the victim
  output logic [2:0] victim_way
);

  // Bit 0 picks the half, bits 1 and 2 the pair in the lower and upper half, bits 3 to 6 the way in each pair. A set
  // bit points at the higher-numbered side as the victim.
  logic [6:0] tree [64];
  logic [6:0] fill_tree;
  logic [6:0] line_tree;
  logic [6:0] fill_tree_next;
  logic [6:0] line_tree_next;
  logic [2:0] tree_victim;
  logic [7:0] free_ways;
  logic       low_free;
  logic       high_free;
  logic       free_half;
  logic [3:0] half_free_ways;
  logic [1:0] free_slot;
  logic       toggle;
  logic       hit_update_delayed;
  logic [5:0] hit_set_delayed;
  logic [2:0] hit_way_delayed;

  function automatic logic [6:0] touched(input logic [6:0] bits, input logic [2:0] way);
    logic [6:0] result;
    result = bits;
    result[0] = !way[2];
    if (way[2]) begin
      result[2] = !way[1];
      if (way[1]) begin
        result[6] = !way[0];
      end else begin
        result[5] = !way[0];
      end
    end else begin
      result[1] = !way[1];
      if (way[1]) begin
        result[4] = !way[0];
      end else begin
        result[3] = !way[0];
      end
    end
    return result;
  endfunction

  // TREE UPDATE
  // A hit updates its set one cycle late, so the hit vector of the tag loop does not fan out to all 448 bits. A
  // fill marks its victim when it reads the set, and where both meet in one set the fill's update is kept.
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_update_delayed <= 1'b0;
      hit_set_delayed <= '0;
      hit_way_delayed <= '0;
    end else begin
      hit_update_delayed <= hit_update;
      hit_set_delayed <= hit_set;
      hit_way_delayed <= hit_way;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (reset) begin
        tree[s] <= '0;
      end else if (victim_taken & (fill_set == 6'(s))) begin
        tree[s] <= touched(tree[s], victim_way);
      end else if (hit_update_delayed & (hit_set_delayed == 6'(s))) begin
        tree[s] <= touched(tree[s], hit_way_delayed);
      end
    end
  end

  // FILL SET TREE
  // The bits of the fill's set are held in their own register, so that the 64-way select by the fill set does not
  // sit in front of the victim and the tree update. The register takes the next value of its set, after this
  // edge's updates, and the offered line's set is read the same way when the engine takes the line.
  assign line_tree = tree[line_set];

  always_comb begin
    fill_tree_next = fill_tree;
    if (victim_taken) begin
      fill_tree_next = touched(fill_tree, victim_way);
    end else if (hit_update_delayed & (hit_set_delayed == fill_set)) begin
      fill_tree_next = touched(fill_tree, hit_way_delayed);
    end
  end

  always_comb begin
    line_tree_next = line_tree;
    if (victim_taken & (fill_set == line_set)) begin
      line_tree_next = touched(line_tree, victim_way);
    end else if (hit_update_delayed & (hit_set_delayed == line_set)) begin
      line_tree_next = touched(line_tree, hit_way_delayed);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_tree <= '0;
    end else if (line_loaded) begin
      fill_tree <= line_tree_next;
    end else begin
      fill_tree <= fill_tree_next;
    end
  end

  // TREE VICTIM
  assign tree_victim[2] = fill_tree[0];
  assign tree_victim[1] = fill_tree[0] ? fill_tree[2] : fill_tree[1];
  assign tree_victim[0] = fill_tree[0] ? (fill_tree[2] ? fill_tree[6] : fill_tree[5]) : (fill_tree[1] ? fill_tree[4] : fill_tree[3]);

  // INVALID WAYS FIRST
  // Where both tag macros have an invalid way, the victim alternates between them.
  assign free_ways = ~fill_set_valid;
  assign low_free = |free_ways[3:0];
  assign high_free = |free_ways[7:4];
  assign free_half = (low_free & high_free) ? toggle : high_free;
  assign half_free_ways = free_half ? free_ways[7:4] : free_ways[3:0];

  always_comb begin
    free_slot = 2'd3;
    for (int i = 2; i >= 0; i--) begin
      if (half_free_ways[i]) begin
        free_slot = 2'(i);
      end
    end
  end

  assign victim_way = (low_free | high_free) ? {free_half, free_slot} : tree_victim;

  always_ff @(posedge clk) begin
    if (reset) begin
      toggle <= 1'b0;
    end else if (victim_taken & low_free & high_free) begin
      toggle <= !toggle;
    end
  end

  // FILL SET TREE CHECK
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (fill_tree == tree[fill_set]);
    end
  end

endmodule
