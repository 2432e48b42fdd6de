// Fill engine: takes the buffered line, reads its set, drops a duplicate and writes the victim way.
module uoc_fill_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         flush,
  input  logic         hold,

  // LINE FROM THE BUILD PATH
  input  logic         line_valid,
  output logic         line_ready,
  input  logic [38:1]  line_start_pc,
  input  logic [15:0]  line_asid,
  input  logic [1:0]   line_priv,
  input  logic [3:0]   line_count,
  input  logic [511:0] line_ops,
  input  logic [3:0]   line_next_parcel,
  input  logic [1:0]   line_set_increment,
  input  logic         line_jump,
  output logic         line_loaded,       // the engine takes the offered line at this edge

  // PORT ARBITRATION
  input  logic         port_busy,         // a lookup reads the tag macros at the next edge
  input  logic         hits_pending,      // a hit waits in the lookup, the read stage or the line register's accept
  output logic         fill_read,
  output logic         fill_write,        // tag write, and the way is valid from the next edge
  output logic         data_write,        // op-slot write of the line whose tag was written at the last edge
  output logic         idle,

  // SET READ
  input  logic [511:0] tag_data,
  input  logic [7:0]   set_valid,
  input  logic [2:0]   victim_way,
  output logic         victim_taken,

  // WRITE
  output logic [5:0]   fill_set,
  output logic [2:0]   write_way,
  output logic [255:0] write_tag_word,
  output logic [5:0]   data_set,
  output logic [2:0]   data_way,
  output logic [511:0] write_ops
);

  logic         reading;
  logic         comparing;
  logic         writing;
  logic         sequence_idle;
  logic [1:0]   flush_history;
  logic         take_line;
  logic [38:1]  start_pc;
  logic [15:0]  asid;
  logic [1:0]   priv;
  logic [3:0]   count;
  logic [3:0]   next_parcel;
  logic [1:0]   set_increment;
  logic         jump;
  logic [511:0] ops;
  logic         data_owed;
  logic [63:0]  new_entry;
  logic [63:0]  entry [8];
  logic [7:0]   match;
  logic         duplicate;
  logic [2:0]   victim;
  logic [255:0] victim_word;
  logic [255:0] merged_word;
  logic [191:0] kept_entries;
  logic [191:0] held_entries;
  logic [255:0] held_word;
  logic         write_allowed;
  logic         write_direct;
  logic         released;

  // LINE INTAKE
  // Lines offered at a flush edge and in the two cycles after it were built before the flush, so they are dropped.
  // line_ready stays high in those cycles, because the flush leaves the engine idle, so the buffered line is emptied
  // before the window closes. Otherwise the engine takes a line when idle or at the edge where its own line is written.
  assign released = (comparing | writing) & write_allowed;
  assign line_ready = sequence_idle | released;
  assign take_line = line_valid & line_ready & !hold & !flush & (flush_history == 2'b00);
  assign line_loaded = take_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_history <= 2'b00;
    end else begin
      flush_history <= {flush_history[0], flush};
    end
  end

  // FLUSH WINDOW CHECK
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!flush_history[0] | line_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pc <= '0;
      asid <= '0;
      priv <= '0;
      count <= '0;
      ops <= '0;
      next_parcel <= '0;
      set_increment <= '0;
      jump <= 1'b0;
    end else if (take_line) begin
      start_pc <= line_start_pc;
      asid <= line_asid;
      priv <= line_priv;
      count <= line_count;
      ops <= line_ops;
      next_parcel <= line_next_parcel;
      set_increment <= line_set_increment;
      jump <= line_jump;
    end
  end

  assign fill_set = start_pc[10:5];
  assign new_entry = {3'b000, jump, set_increment, next_parcel, count, priv, asid, start_pc[4:1], start_pc[38:11]};

  // ARBITRATION
  // Lookups go first. The write also waits for every accepted hit to read its line, because the victim may be
  // the way that hit.
  assign write_allowed = !port_busy & !hits_pending & !hold;
  assign fill_read = reading & !port_busy & !hold;
  assign sequence_idle = !reading & !comparing & !writing;
  assign idle = sequence_idle & !data_owed;

  // DUPLICATE CHECK
  // No compare against the buffered line is needed. It reads the set only after this line has written, so its own
  // compare against the ways drops it if it is a copy.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      entry[w] = tag_data[64 * w +: 64];
      match[w] = set_valid[w]
               & (entry[w][27:0] == start_pc[38:11])
               & (entry[w][31:28] == start_pc[4:1])
               & (entry[w][47:32] == asid)
               & (entry[w][49:48] == priv);
    end
  end

  assign duplicate = |match;

  // VICTIM
  // The victim is taken when the read is granted, so that the merge below is steered from a flop. Only this engine
  // sets valid bits, so they cannot change before the compare.
  assign victim_taken = fill_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      victim <= '0;
    end else if (fill_read) begin
      victim <= victim_way;
    end
  end

  // TAG WORD MERGE
  assign victim_word = victim[2] ? tag_data[511:256] : tag_data[255:0];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      merged_word[64 * slot +: 64] = (victim[1:0] == 2'(slot)) ? new_entry : victim_word[64 * slot +: 64];
    end
  end

  // WRITE
  // A fill writes in its compare cycle when the port is free, straight from the macro read through the merge, so
  // that a line takes two tag cycles. Otherwise the merged word waits in a register until the port is free.
  // A duplicate writes nothing.
  assign write_direct = comparing & !duplicate & write_allowed;
  assign fill_write = write_direct | (writing & write_allowed);
  assign write_way = victim;
  assign write_tag_word = comparing ? merged_word : held_word;

  // HELD WORD
  // A fill that waits for the port keeps only the three entries beside its own, in order, since its own entry
  // still stands in the line registers.
  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      kept_entries[64 * entry +: 64] = (2'(entry) < victim[1:0]) ? victim_word[64 * entry +: 64]
                                                                   : victim_word[64 * (entry + 1) +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_entries <= '0;
    end else if (comparing) begin
      held_entries <= kept_entries;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (victim[1:0] == 2'(slot)) begin
        held_word[64 * slot +: 64] = new_entry;
      end else if (2'(slot) < victim[1:0]) begin
        held_word[64 * slot +: 64] = held_entries[64 * slot +: 64];
      end else begin
        held_word[64 * slot +: 64] = held_entries[64 * (slot - 1) +: 64];
      end
    end
  end

  // OP-SLOT WRITE
  // The op-slot macros sit far from the compare, so their write goes one edge after the tag write and follows
  // only flops. No lookup reads the line in between, since the tag write held the port and no hit was waiting. A
  // hold at that edge cancels the write together with the valid bit.
  always_ff @(posedge clk) begin
    if (reset) begin
      data_owed <= 1'b0;
    end else begin
      data_owed <= fill_write;
    end
  end

  // STAGING REGISTER
  // The next line may be taken at the edge of the tag write, so the write uses a copy of the line's ops, set and
  // way from one edge earlier. The copy loads at every edge without an enable, which keeps it off the release
  // decision that already enables the 1,100 flops of the line registers, and it needs no reset of its own.
  always_ff @(posedge clk) begin
    write_ops <= ops;
    data_set <= fill_set;
    data_way <= victim;
  end

  assign data_write = data_owed & !hold;

  // SEQUENCE
  // One flag per step instead of an encoded state, so that each keeps its name through synthesis. The next line
  // reads its set only after this one has written, so a merge never starts from a stale word.
  always_ff @(posedge clk) begin
    if (reset | flush | hold) begin
      reading <= 1'b0;
      comparing <= 1'b0;
      writing <= 1'b0;
    end else begin
      reading <= (reading & !fill_read) | take_line;
      comparing <= fill_read;
      writing <= (comparing & !released & !duplicate) | (writing & !released);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ({1'b0, reading} + {1'b0, comparing} + {1'b0, writing} <= 2'd1);
    end
  end

endmodule
