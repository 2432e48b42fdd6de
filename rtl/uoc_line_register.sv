// Line register: holds one cache line or decoded group until the queue and the output stage take its ops.
module uoc_line_register #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         redirect_valid,    // north port, for group_ready only
  input  logic         redirect,          // registered redirect
  input  logic         decode_start,
  input  logic [38:1]  decode_pc,

  // LINE FROM THE CACHE
  input  logic         read_valid,
  input  logic [511:0] read_ops,
  input  logic [3:0]   read_count,
  output logic         read_accept,       // from flops, on the assumption that the bundle leaves
  output logic         read_drop,         // late, the accepted line is not taken at this edge

  // GROUP FROM THE BUILD PATH
  input  logic         group_valid,
  input  logic [2:0]   group_count,
  input  logic [383:0] group_ops,
  input  logic [38:1]  group_pc,
  output logic         group_ready,
  input  logic         hit_path_idle,

  // CONSUMERS
  input  logic [3:0]   consume_on_load,   // ops taken by the output stage and the queue if the bundle loads
  input  logic [3:0]   consume_on_hold,   // ops taken by the queue if it does not
  input  logic [4:0]   queue_count,
  input  logic [4:0]   queue_count_on_load,
  input  logic [4:0]   queue_count_on_hold,
  input  logic         queue_break,       // the queue holds an op that starts a new stream
  input  logic         queue_break_on_load,
  input  logic         queue_break_on_hold,
  input  logic         load,              // the output register loads at this edge, late
  input  logic         load_certain,      // the output register loads at this edge, from flops

  // CONTENTS
  output logic [511:0] ops,
  output logic [3:0]   count,
  output logic [2:0]   head,
  output logic         first_break,       // op 0 does not follow the op before it
  output logic [38:1]  pc                 // PC of op 0 when first_break is set
);

  logic        take_on_hold;
  logic        take;
  logic [5:0]  held_ops;
  logic        empties_on_load;
  logic        empties_on_hold;
  logic        blocked;
  logic        any_break;
  logic        group_break;
  logic        group_take;
  logic [3:0]  count_on_load;
  logic [3:0]  count_on_hold;
  logic [2:0]  head_on_load;
  logic [2:0]  head_on_hold;
  logic        break_on_load;
  logic        break_on_hold;
  logic        ready_on_load;
  logic        ready_on_hold;
  logic [4:0]  group_length;
  logic        expected_valid;
  logic [38:1] expected_pc;

  // Op length in parcels from bits 47:43 (second_compressed, fusion, compressed).
  function automatic logic [2:0] op_length(input logic [4:0] fields);
    logic [2:0] first;
    logic [2:0] second;
    first = fields[0] ? 3'd1 : 3'd2;
    second = (fields[3:1] == 3'd0) ? 3'd0 : (fields[4] ? 3'd1 : 3'd2);
    return first + second;
  endfunction

  // ACCEPT
  // The register empties when what the queue and the register hold, less the bundle taken, fits in the queue.
  // Without a stream break the bundle is min(6, held ops), which makes the test exact. With a break the bundle
  // takes at least one op, and the test is only safe, which costs nothing because breaks come from groups and
  // never from cache lines. The sum of held ops has its own register, which keeps the adder out of that path.
  // read_accept steers the address pins of the op-slot macros, so it cannot wait for uop_ready. It assumes that
  // the bundle leaves. When rename stalls and the line does not fit with the bundle held, the register keeps its
  // contents, and read_drop makes the cache read the line again.
  always_ff @(posedge clk) begin
    if (reset | redirect) begin
      held_ops <= '0;
    end else if (load) begin
      held_ops <= {2'b00, count_on_load} + {1'b0, queue_count_on_load};
    end else begin
      held_ops <= {2'b00, count_on_hold} + {1'b0, queue_count_on_hold};
    end
  end

  assign any_break = queue_break | (first_break & (head == 3'd0) & (count != 4'd0));
  assign empties_on_load = held_ops <= 6'(QUEUE_DEPTH) + (any_break ? 6'd1 : 6'd6);
  assign empties_on_hold = held_ops <= 6'(QUEUE_DEPTH);
  assign blocked = first_break & (head == 3'd0) & (count != 4'd0) & queue_break;
  assign read_accept = read_valid & !blocked & empties_on_load;
  assign take_on_hold = read_accept & empties_on_hold;
  assign take = load ? read_accept : take_on_hold;
  assign read_drop = read_accept & !take;
  assign group_take = group_valid & group_ready;

  // NEXT STATE FOR BOTH OUTCOMES
  assign count_on_load = read_accept ? read_count : (group_take ? {1'b0, group_count} : count - consume_on_load);
  assign count_on_hold = take_on_hold ? read_count : (group_take ? {1'b0, group_count} : count - consume_on_hold);
  assign head_on_load = (read_accept | group_take) ? 3'd0 : head + consume_on_load[2:0];
  assign head_on_hold = (take_on_hold | group_take) ? 3'd0 : head + consume_on_hold[2:0];

  always_ff @(posedge clk) begin
    if (reset | redirect) begin
      count <= '0;
      head <= '0;
    end else if (load) begin
      count <= count_on_load;
      head <= head_on_load;
    end else begin
      count <= count_on_hold;
      head <= head_on_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ops <= '0;
    end else if (take) begin
      ops <= read_ops;
    end else if (group_take) begin
      ops <= {128'd0, group_ops};
    end
  end

  // GROUP READY
  // Offered only when everything left in the register fits in the queue and is not held back by a stream break, so
  // the register is sure to be free at the next edge whatever rename does. Groups also wait for the hit path to
  // drain, which keeps cache lines ahead of them.
  assign break_on_load = group_take ? group_break
                       : (!read_accept & first_break & (head == 3'd0) & (consume_on_load == 4'd0));
  assign break_on_hold = group_take ? group_break
                       : (!take_on_hold & first_break & (head == 3'd0) & (consume_on_hold == 4'd0));
  assign ready_on_load = hit_path_idle
                       & (({1'b0, count_on_load} + queue_count_on_load) <= 5'(QUEUE_DEPTH))
                       & !(break_on_load & queue_break_on_load);
  assign ready_on_hold = hit_path_idle
                       & (({1'b0, count_on_hold} + queue_count_on_hold) <= 5'(QUEUE_DEPTH))
                       & !(break_on_hold & queue_break_on_hold);

  always_ff @(posedge clk) begin
    if (reset | redirect_valid | redirect) begin
      group_ready <= 1'b0;
    end else if (load) begin
      group_ready <= ready_on_load;
    end else begin
      group_ready <= ready_on_hold;
    end
  end

  // STREAM BREAKS
  // A group whose PC is not where the previous op ended starts a new stream without a redirect, and the output
  // stage must not bundle it with the ops before it.
  always_comb begin
    group_length = '0;
    for (int k = 0; k < 6; k++) begin
      if (3'(k) < group_count) begin
        group_length = group_length + {2'b00, op_length(group_ops[64 * k + 43 +: 5])};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | redirect) begin
      expected_valid <= 1'b0;
      expected_pc <= '0;
    end else if (decode_start) begin
      expected_valid <= 1'b1;
      expected_pc <= decode_pc;
    end else if (group_take) begin
      expected_valid <= 1'b1;
      expected_pc <= group_pc + {33'd0, group_length};
    end
  end

  assign group_break = !expected_valid | (group_pc != expected_pc);

  always_ff @(posedge clk) begin
    if (reset | redirect) begin
      first_break <= 1'b0;
      pc <= '0;
    end else if (take) begin
      first_break <= 1'b0;
    end else if (group_take) begin
      first_break <= group_break;
      pc <= group_pc;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (held_ops == {2'b00, count} + {1'b0, queue_count});
      assert (!(read_accept & group_take));
      assert (!read_accept | (count == consume_on_load));
      assert (!take_on_hold | (count == consume_on_hold));
      assert (!read_accept | load | !load_certain);
      assert (any_break | !read_valid | blocked | (read_accept == (count == consume_on_load)));
    end
  end

endmodule
