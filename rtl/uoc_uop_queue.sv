// Micro-op queue: a circular buffer that takes the ops of the line register the output stage leaves behind.
module uoc_uop_queue #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         redirect,          // registered redirect

  // LINE REGISTER
  input  logic [511:0] line_ops,
  input  logic [3:0]   line_count,
  input  logic [2:0]   line_head,
  input  logic         line_break,
  input  logic [38:1]  line_pc,

  // OUTPUT STAGE
  input  logic [2:0]   take_from_queue,   // when the bundle loads
  input  logic [3:0]   take_from_line,
  input  logic         load,

  // HEAD AND STATE
  output logic [383:0] head_ops,          // entries head to head + 5
  output logic [5:0]   head_breaks,
  output logic [38:1]  head_pc,           // PC of the head op when it starts a new stream
  output logic         break_present,
  output logic [4:0]   count,

  // NEXT STATE FOR BOTH OUTCOMES
  output logic [3:0]   written_on_load,   // ops taken from the line register into the queue
  output logic [3:0]   written_on_hold,
  output logic [4:0]   count_on_load,
  output logic [4:0]   count_on_hold,
  output logic         break_on_load,
  output logic         break_on_hold
);

  logic [63:0] entry_op [DEPTH];
  logic [38:1] break_pc;
  logic [3:0]  break_offset;
  logic [3:0]  break_offset_on_load;
  logic [3:0]  break_offset_on_hold;
  logic        blocked;
  logic        line_starts_break;
  logic        break_written_on_load;
  logic        break_written_on_hold;
  logic        break_taken;
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [3:0]  remaining;
  logic [4:0]  space_on_load;
  logic [4:0]  space_on_hold;
  logic [4:0]  end_on_load;
  logic [4:0]  offset [DEPTH];
  logic [2:0]  lane [DEPTH];
  logic        write_on_load [DEPTH];
  logic        write_on_hold [DEPTH];
  logic        write_entry [DEPTH];
  logic [4:0]  head_sum;
  logic [4:0]  tail_sum_on_load;
  logic [4:0]  tail_sum_on_hold;
  logic [3:0]  head_next_on_load;
  logic [3:0]  tail_next_on_load;
  logic [3:0]  tail_next_on_hold;
  logic [4:0]  read_sum [6];
  logic [3:0]  read_index [6];

  function automatic logic [3:0] wrap(input logic [4:0] sum);
    return (sum >= 5'(DEPTH)) ? 4'(sum - 5'(DEPTH)) : sum[3:0];
  endfunction

  // WRITE COUNT
  // The queue takes what the output stage leaves of the line, as far as it has room, and the line register keeps
  // the rest.
  assign remaining = line_count - take_from_line;
  assign space_on_load = 5'(DEPTH) - (count - {2'b00, take_from_queue});
  assign space_on_hold = 5'(DEPTH) - count;
  assign written_on_load = blocked ? 4'd0 : (({1'b0, remaining} <= space_on_load) ? remaining : space_on_load[3:0]);
  assign written_on_hold = blocked ? 4'd0 : (({1'b0, line_count} <= space_on_hold) ? line_count : space_on_hold[3:0]);
  assign count_on_load = count - {2'b00, take_from_queue} + {1'b0, written_on_load};
  assign count_on_hold = count + {1'b0, written_on_hold};

  // WRITE
  // Entry tail + j takes line op head + j in both outcomes, so the data needs no select on the late load. When the
  // bundle takes ops from the line register the queue is empty afterwards, and the new head skips those ops.
  assign end_on_load = {1'b0, take_from_line} + {1'b0, written_on_load};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      offset[i] = (5'(i) >= {1'b0, tail}) ? 5'(i) - {1'b0, tail} : 5'(i + DEPTH) - {1'b0, tail};
      lane[i] = line_head + offset[i][2:0];
      write_on_load[i] = offset[i] < end_on_load;
      write_on_hold[i] = offset[i] < {1'b0, written_on_hold};
      write_entry[i] = load ? write_on_load[i] : write_on_hold[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reset) begin
        entry_op[i] <= '0;
      end else if (write_entry[i]) begin
        entry_op[i] <= line_ops[64 * lane[i] +: 64];
      end
    end
  end

  // STREAM BREAK
  // The queue holds the PC and the distance from the head of one op that starts a new stream, instead of a PC
  // and a flag in every entry. A second such op waits in the line register until the first has left. A bundle
  // ends before such an op unless it is the head, so the ops taken never pass it.
  assign line_starts_break = line_break & (line_head == 3'd0);
  assign blocked = line_starts_break & break_present;
  assign break_written_on_load = line_starts_break & (take_from_line == 4'd0) & (written_on_load != 4'd0);
  assign break_written_on_hold = line_starts_break & (written_on_hold != 4'd0);
  assign break_taken = (take_from_queue != 3'd0) & head_breaks[0];
  assign break_on_load = (break_present & !break_taken) | break_written_on_load;
  assign break_on_hold = break_present | break_written_on_hold;
  assign break_offset_on_load = break_present ? break_offset - {1'b0, take_from_queue}
                                              : 4'(count - {2'b00, take_from_queue});
  assign break_offset_on_hold = break_present ? break_offset : count[3:0];

  always_ff @(posedge clk) begin
    if (reset | redirect) begin
      break_present <= 1'b0;
      break_offset <= '0;
    end else if (load) begin
      break_present <= break_on_load;
      break_offset <= break_offset_on_load;
    end else begin
      break_present <= break_on_hold;
      break_offset <= break_offset_on_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      break_pc <= '0;
    end else if (load ? break_written_on_load : break_written_on_hold) begin
      break_pc <= line_pc;
    end
  end

  assign head_pc = break_pc;

  // POINTERS
  assign head_sum = {1'b0, head} + {2'b00, take_from_queue} + {1'b0, take_from_line};
  assign tail_sum_on_load = {1'b0, tail} + end_on_load;
  assign tail_sum_on_hold = {1'b0, tail} + {1'b0, written_on_hold};
  assign head_next_on_load = wrap(head_sum);
  assign tail_next_on_load = wrap(tail_sum_on_load);
  assign tail_next_on_hold = wrap(tail_sum_on_hold);

  always_ff @(posedge clk) begin
    if (reset | redirect) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else if (load) begin
      head <= head_next_on_load;
      tail <= tail_next_on_load;
      count <= count_on_load;
    end else begin
      tail <= tail_next_on_hold;
      count <= count_on_hold;
    end
  end

  // READ
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      read_sum[k] = {1'b0, head} + 5'(k);
      read_index[k] = wrap(read_sum[k]);
      head_ops[64 * k +: 64] = entry_op[read_index[k]];
      head_breaks[k] = break_present & (break_offset == 4'(k));
    end
  end

  // CHECKS
  // Ops taken from the line register leave the queue empty, so the new head is where those ops would have gone.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((take_from_line == 4'd0) | ({2'b00, take_from_queue} == count));
    end
  end

endmodule
