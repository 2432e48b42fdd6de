// Line cache: tag and op-slot macros, valid bits, hit queue, data read stage and the fill port.
module uoc_line_cache (
  input  logic         clk,
  input  logic         reset,

  // REDIRECT
  input  logic         redirect_valid,    // north port
  input  logic         redirect,          // registered redirect
  input  logic         flush,             // registered flush
  input  logic [38:1]  redirect_pc,
  input  logic [15:0]  redirect_asid,
  input  logic [1:0]   redirect_priv,

  // CACHE STATE
  input  logic         cache_enable,      // synchronized CONTROL.cache_enable
  input  logic         bist_hold,
  output logic         cache_idle,

  // LINES FROM THE BUILD PATH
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

  // LOOKUP RESULT
  output logic         lookup_valid,
  output logic         lookup_hit,
  output logic [38:1]  lookup_pc,
  output logic [15:0]  lookup_asid,
  output logic [1:0]   lookup_priv,
  output logic [38:5]  stream_block,
  output logic [38:1]  redirect_target,
  output logic         hit_path_idle,

  // LINE READ
  output logic         read_valid,
  output logic [511:0] read_ops,
  output logic [3:0]   read_count,
  input  logic         read_accept,       // the line register accepts the line, from flops
  input  logic         read_drop,         // late, the accepted line was not taken and is read again

  // BIST
  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_checker,
  input  logic         bist_invert,
  input  logic         bist_compare,
  input  logic         bist_clear,
  output logic [17:0]  bist_fail         // slot macros 0 to 15, then tag macros 0 and 1
);

  logic         hold;
  logic [63:0][7:0] valid_bits;        // packed, so that synthesis adds no copies of the index registers
  logic         valid_pending;
  logic [5:0]   valid_pending_set;
  logic [2:0]   valid_pending_way;
  logic [15:0][31:0] valid_groups;     // sets 4g to 4g + 3
  logic [15:0][31:0] valid_groups_next; // sets 4g + 4 to 4g + 7
  logic [7:0][7:0] valid_window;       // sets from 4 * valid_read_set[5:2] up
  logic [5:0]   valid_read_set;
  logic [5:0]   candidate_set [3];
  logic [7:0]   candidate_read [3];
  logic [7:0]   candidate_valid [3];
  logic [7:0]   way_valid;
  logic [5:0]   line_set;
  logic         line_taken;
  logic         line_loaded;
  logic [7:0]   line_set_valid;
  logic [7:0]   fill_valid_register;
  logic [7:0]   fill_set_valid;

  logic         pending_valid;
  logic         tag_read;
  logic [5:0]   tag_address;
  logic [511:0] tag_data;
  logic [1:0]   tag_enable;
  logic [1:0]   tag_write;
  logic [2:0]   hit_way;
  logic [3:0]   hit_count;
  logic         issue_allowed;

  logic [12:0]  hit_queue [3];
  logic [1:0]   hit_write_pointer;
  logic [1:0]   hit_read_pointer;
  logic [1:0]   hit_queue_count;
  logic         hit_push;
  logic         hit_pop;
  logic [12:0]  hit_head;

  logic [5:0]   read_set;
  logic [2:0]   read_way;
  logic         data_valid;
  logic         dropped;
  logic [5:0]   previous_set;
  logic [2:0]   previous_way;
  logic [3:0]   previous_count;
  logic         back_valid;
  logic [5:0]   back_set;
  logic [2:0]   back_way;
  logic [3:0]   back_count;
  logic         back_read;
  logic [7:0]   previous_address;
  logic [7:0]   back_address;
  logic [7:0]   queue_address;
  logic         advance;
  logic         replay;
  logic         data_read;
  logic         hits_queued;
  logic [7:0]   replay_address;
  logic [7:0]   advance_address;
  logic [1:0]   replay_banks;
  logic [1:0]   advance_banks;
  logic [1:0]   read_banks;

  logic         fill_read;
  logic         fill_write;
  logic         data_write;
  logic         fill_idle;
  logic [5:0]   fill_set;
  logic [2:0]   write_way;
  logic [255:0] write_tag_word;
  logic [5:0]   data_set;
  logic [2:0]   data_way;
  logic [511:0] write_ops;
  logic [2:0]   victim_way;
  logic         victim_taken;
  logic         hits_pending;

  logic [7:0]   slot_address;
  logic [15:0]  slot_enable;
  logic [15:0]  slot_write;
  logic [63:0]  slot_read_data [16];

  // CACHE HOLD
  // BIST and a cleared cache_enable act alike: lookups miss, lines are dropped and the valid bits stay clear.
  assign hold = bist_hold | !cache_enable;

  // VALID BITS
  // The bit of a fill is written one edge after the fill, which keeps the fill's late decision away from the
  // 512 enables. No lookup compares in between, because the fill needed a free tag port, and the fill engine
  // sees the pending bit at once. A flush or hold at either edge cancels it.
  always_ff @(posedge clk) begin
    if (reset | flush | hold) begin
      valid_pending <= 1'b0;
      valid_pending_set <= '0;
      valid_pending_way <= '0;
    end else begin
      valid_pending <= fill_write;
      valid_pending_set <= fill_set;
      valid_pending_way <= write_way;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 8; w++) begin
        if (reset | flush | hold) begin
          valid_bits[s][w] <= 1'b0;
        end else if (valid_pending & (valid_pending_set == 6'(s)) & (valid_pending_way == 3'(w))) begin
          valid_bits[s][w] <= 1'b1;
        end
      end
    end
  end

  // LOOKUP VALID CANDIDATES
  // The tag lookup registers the valid bits of its next compare with the next set, so these reads sit in the
  // cycle before the compare, from flops. Sets s, s + 1 and s + 2 come from one window of eight sets, which takes
  // two 16-way selects instead of three 64-way ones. Each read includes this edge's pending write.
  assign valid_groups = valid_bits;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      valid_groups_next[g] = valid_groups[(g + 1) % 16];
    end
  end

  assign valid_window = {valid_groups_next[valid_read_set[5:2]], valid_groups[valid_read_set[5:2]]};
  assign candidate_set[0] = valid_read_set;
  assign candidate_set[1] = valid_read_set + 6'd1;
  assign candidate_set[2] = valid_read_set + 6'd2;
  assign candidate_read[0] = valid_window[{1'b0, valid_read_set[1:0]}];
  assign candidate_read[1] = valid_window[{1'b0, valid_read_set[1:0]} + 3'd1];
  assign candidate_read[2] = valid_window[{1'b0, valid_read_set[1:0]} + 3'd2];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      candidate_valid[c] = candidate_read[c];
      if (valid_pending & (valid_pending_set == candidate_set[c])) begin
        candidate_valid[c][valid_pending_way] = 1'b1;
      end
    end
  end

  // FILL SET VALID BITS
  // The valid bits of the fill's set are read a cycle ahead into a register, because the set index fans out to the
  // 64-way select and its result would sit in front of the fill's write decision and the replacement update. The
  // offered line's set is read from its own register, and whether the engine takes the line picks between its
  // bits and the current set's at the end. A line offered but not taken leaves the engine idle, where the bits are
  // not used, and the register follows the current set again one cycle later.
  assign line_set = line_start_pc[10:5];
  assign line_taken = line_valid & line_ready;

  always_comb begin
    line_set_valid = valid_bits[line_set];
    if (valid_pending & (valid_pending_set == line_set)) begin
      line_set_valid[valid_pending_way] = 1'b1;
    end
  end

  always_comb begin
    fill_set_valid = fill_valid_register;
    if (valid_pending & (valid_pending_set == fill_set)) begin
      fill_set_valid[valid_pending_way] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | flush | hold) begin
      fill_valid_register <= '0;
    end else if (line_taken) begin
      fill_valid_register <= line_set_valid;
    end else begin
      fill_valid_register <= fill_set_valid;
    end
  end

  // TAG LOOKUP
  assign issue_allowed = ({1'b0, hit_queue_count} + {2'b00, lookup_valid}) <= 3'd2;

  uoc_tag_lookup u_tag_lookup (
    .clk                (clk),
    .reset              (reset),
    .redirect_valid     (redirect_valid),
    .redirect           (redirect),
    .redirect_pc        (redirect_pc),
    .redirect_asid      (redirect_asid),
    .redirect_priv      (redirect_priv),
    .issue_allowed      (issue_allowed),
    .force_miss         (hold),
    .valid_clear        (flush | hold),
    .fill_set           (fill_set),
    .tag_data           (tag_data),
    .tag_read           (tag_read),
    .tag_address        (tag_address),
    .valid_read_set     (valid_read_set),
    .set_valid_same     (candidate_valid[0]),
    .set_valid_plus_one (candidate_valid[1]),
    .set_valid_plus_two (candidate_valid[2]),
    .way_valid          (way_valid),
    .pending_valid      (pending_valid),
    .lookup_valid       (lookup_valid),
    .lookup_pc          (lookup_pc),
    .lookup_asid        (lookup_asid),
    .lookup_priv        (lookup_priv),
    .hit                (lookup_hit),
    .hit_way            (hit_way),
    .hit_count          (hit_count),
    .stream_block       (stream_block),
    .redirect_target    (redirect_target)
  );

  // WAY VALID CHECK
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!lookup_valid | (way_valid == valid_bits[lookup_pc[10:5]]));
    end
  end

  // HIT QUEUE
  // Three entries of set, way and op count. A lookup issues only when its result is sure to find room, so that the
  // decision comes from flops while the data read below follows the line register at full rate.
  assign hit_push = lookup_hit;
  assign hit_head = hit_queue[hit_read_pointer];
  assign hits_queued = hit_queue_count != 2'd0;
  assign hit_pop = advance & !back_valid & hits_queued;

  always_ff @(posedge clk) begin
    if (reset | redirect) begin
      hit_write_pointer <= 2'd0;
      hit_read_pointer <= 2'd0;
      hit_queue_count <= 2'd0;
    end else begin
      if (hit_push) begin
        hit_write_pointer <= (hit_write_pointer == 2'd2) ? 2'd0 : hit_write_pointer + 2'd1;
      end
      if (hit_pop) begin
        hit_read_pointer <= (hit_read_pointer == 2'd2) ? 2'd0 : hit_read_pointer + 2'd1;
      end
      hit_queue_count <= hit_queue_count + {1'b0, hit_push} - {1'b0, hit_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (reset) begin
        hit_queue[i] <= '0;
      end else if (hit_push & (hit_write_pointer == 2'(i))) begin
        hit_queue[i] <= {hit_count, hit_way, lookup_pc[10:5]};
      end
    end
  end

  // DATA READ
  // The macros do not hold their read data, so a line that the line register does not accept is read again at
  // once. A line that it accepted and then dropped at the edge, because rename stalled, is read again one cycle
  // later from the previous register. The macros then show the line read after it, which is hidden and kept for
  // a second read in the back register, so lines still leave in lookup order.
  assign read_valid = data_valid & !dropped;
  assign advance = !dropped & (!read_valid | read_accept);
  assign replay = read_valid & !read_accept;
  assign back_read = advance & back_valid;
  assign data_read = dropped | replay | back_read | hit_pop;

  always_ff @(posedge clk) begin
    if (reset | redirect) begin
      data_valid <= 1'b0;
      dropped <= 1'b0;
    end else begin
      data_valid <= data_read;
      dropped <= read_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_set <= '0;
      read_way <= '0;
      read_count <= '0;
    end else if (dropped) begin
      read_set <= previous_set;
      read_way <= previous_way;
      read_count <= previous_count;
    end else if (back_read) begin
      read_set <= back_set;
      read_way <= back_way;
      read_count <= back_count;
    end else if (hit_pop) begin
      read_set <= hit_head[5:0];
      read_way <= hit_head[8:6];
      read_count <= hit_head[12:9];
    end
  end

  // PREVIOUS AND BACK REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      previous_set <= '0;
      previous_way <= '0;
      previous_count <= '0;
    end else if (read_accept) begin
      previous_set <= read_set;
      previous_way <= read_way;
      previous_count <= read_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | redirect) begin
      back_valid <= 1'b0;
    end else if (dropped) begin
      back_valid <= data_valid;
    end else if (back_read) begin
      back_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      back_set <= '0;
      back_way <= '0;
      back_count <= '0;
    end else if (dropped) begin
      back_set <= read_set;
      back_way <= read_way;
      back_count <= read_count;
    end
  end

  // DROP CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!read_drop | read_accept);
      assert (!dropped | !back_valid);
      assert (!dropped | !read_drop);
      assert (!data_write | !hits_pending);
      assert (!hit_push | hit_pop | (hit_queue_count != 2'd3));
    end
  end

  assign hits_pending = lookup_valid | (hit_queue_count != 2'd0) | data_valid | dropped | back_valid;
  assign hit_path_idle = !pending_valid & !hits_pending;
  assign cache_idle = !hits_pending & fill_idle & !valid_pending;

  // FILL
  uoc_fill_engine u_fill_engine (
    .clk                (clk),
    .reset              (reset),
    .flush              (flush),
    .hold               (hold),
    .line_valid         (line_valid),
    .line_ready         (line_ready),
    .line_start_pc      (line_start_pc),
    .line_asid          (line_asid),
    .line_priv          (line_priv),
    .line_count         (line_count),
    .line_ops           (line_ops),
    .line_next_parcel   (line_next_parcel),
    .line_set_increment (line_set_increment),
    .line_jump          (line_jump),
    .line_loaded        (line_loaded),
    .port_busy          (tag_read),
    .hits_pending       (hits_pending),
    .fill_read          (fill_read),
    .fill_write         (fill_write),
    .data_write         (data_write),
    .idle               (fill_idle),
    .tag_data           (tag_data),
    .set_valid          (fill_set_valid),
    .victim_way         (victim_way),
    .victim_taken       (victim_taken),
    .fill_set           (fill_set),
    .write_way          (write_way),
    .write_tag_word     (write_tag_word),
    .data_set           (data_set),
    .data_way           (data_way),
    .write_ops          (write_ops)
  );

  uoc_replacement u_replacement (
    .clk            (clk),
    .reset          (reset),
    .hit_update     (lookup_hit),
    .hit_set        (lookup_pc[10:5]),
    .hit_way        (hit_way),
    .line_set       (line_set),
    .line_loaded    (line_loaded),
    .fill_set       (fill_set),
    .fill_set_valid (fill_set_valid),
    .victim_taken   (victim_taken),
    .victim_way     (victim_way)
  );

  // TAG MACROS
  assign tag_enable[0] = tag_read | fill_read | (fill_write & !write_way[2]);
  assign tag_enable[1] = tag_read | fill_read | (fill_write & write_way[2]);
  assign tag_write[0] = fill_write & !write_way[2];
  assign tag_write[1] = fill_write & write_way[2];

  uoc_tag_ram u_tag_ram_0 (
    .clk          (clk),
    .reset        (reset),
    .enable       (tag_enable[0]),
    .write        (tag_write[0]),
    .address      (tag_address),
    .write_data   (write_tag_word),
    .read_data    (tag_data[255:0]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[16])
  );

  uoc_tag_ram u_tag_ram_1 (
    .clk          (clk),
    .reset        (reset),
    .enable       (tag_enable[1]),
    .write        (tag_write[1]),
    .address      (tag_address),
    .write_data   (write_tag_word),
    .read_data    (tag_data[511:256]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[17])
  );

  // FILL SET CHECK
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (fill_idle | (fill_valid_register == valid_bits[fill_set]));
    end
  end

  // OP-SLOT MACROS
  // Macro 8b + s holds slot s of ways 4b to 4b + 3 at address {set, way[1:0]}. A fill writes only while no hit
  // waits, and no data read issues then, so the address needs no select from the late write decision.
  // The line register's accept decides late whether the last line is read again, so it is the only select after
  // the flops. Either outcome's address and bank enables are formed from flops beside it.
  assign replay_address = {read_set, read_way[1:0]};
  assign previous_address = {previous_set, previous_way[1:0]};
  assign back_address = {back_set, back_way[1:0]};
  assign queue_address = ({hit_head[5:0], hit_head[7:6]} & {8{hits_queued}})
                       | ({data_set, data_way[1:0]} & {8{!hits_pending}});
  assign advance_address = dropped ? previous_address : (back_valid ? back_address : queue_address);
  assign slot_address = replay ? replay_address : advance_address;
  assign replay_banks = {read_way[2], !read_way[2]};
  assign advance_banks = dropped ? {previous_way[2], !previous_way[2]}
                       : (back_valid ? {back_way[2], !back_way[2]} : ({hit_head[8], !hit_head[8]} & {2{hits_queued}}));
  assign read_banks = replay ? replay_banks : advance_banks;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot_write[i] = data_write & (data_way[2] == (i >= 8));
      slot_enable[i] = slot_write[i] | read_banks[i / 8];
    end
  end

  uoc_slot_ram u_slot_ram_00 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[0]),
    .write        (slot_write[0]),
    .address      (slot_address),
    .write_data   (write_ops[63:0]),
    .read_data    (slot_read_data[0]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  uoc_slot_ram u_slot_ram_01 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[1]),
    .write        (slot_write[1]),
    .address      (slot_address),
    .write_data   (write_ops[127:64]),
    .read_data    (slot_read_data[1]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  uoc_slot_ram u_slot_ram_02 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[2]),
    .write        (slot_write[2]),
    .address      (slot_address),
    .write_data   (write_ops[191:128]),
    .read_data    (slot_read_data[2]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  uoc_slot_ram u_slot_ram_03 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[3]),
    .write        (slot_write[3]),
    .address      (slot_address),
    .write_data   (write_ops[255:192]),
    .read_data    (slot_read_data[3]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  uoc_slot_ram u_slot_ram_04 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[4]),
    .write        (slot_write[4]),
    .address      (slot_address),
    .write_data   (write_ops[319:256]),
    .read_data    (slot_read_data[4]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

  uoc_slot_ram u_slot_ram_05 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[5]),
    .write        (slot_write[5]),
    .address      (slot_address),
    .write_data   (write_ops[383:320]),
    .read_data    (slot_read_data[5]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  uoc_slot_ram u_slot_ram_06 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[6]),
    .write        (slot_write[6]),
    .address      (slot_address),
    .write_data   (write_ops[447:384]),
    .read_data    (slot_read_data[6]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[6])
  );

  uoc_slot_ram u_slot_ram_07 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[7]),
    .write        (slot_write[7]),
    .address      (slot_address),
    .write_data   (write_ops[511:448]),
    .read_data    (slot_read_data[7]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7])
  );

  uoc_slot_ram u_slot_ram_08 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[8]),
    .write        (slot_write[8]),
    .address      (slot_address),
    .write_data   (write_ops[63:0]),
    .read_data    (slot_read_data[8]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[8])
  );

  uoc_slot_ram u_slot_ram_09 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[9]),
    .write        (slot_write[9]),
    .address      (slot_address),
    .write_data   (write_ops[127:64]),
    .read_data    (slot_read_data[9]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[9])
  );

  uoc_slot_ram u_slot_ram_10 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[10]),
    .write        (slot_write[10]),
    .address      (slot_address),
    .write_data   (write_ops[191:128]),
    .read_data    (slot_read_data[10]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[10])
  );

  uoc_slot_ram u_slot_ram_11 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[11]),
    .write        (slot_write[11]),
    .address      (slot_address),
    .write_data   (write_ops[255:192]),
    .read_data    (slot_read_data[11]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[11])
  );

  uoc_slot_ram u_slot_ram_12 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[12]),
    .write        (slot_write[12]),
    .address      (slot_address),
    .write_data   (write_ops[319:256]),
    .read_data    (slot_read_data[12]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[12])
  );

  uoc_slot_ram u_slot_ram_13 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[13]),
    .write        (slot_write[13]),
    .address      (slot_address),
    .write_data   (write_ops[383:320]),
    .read_data    (slot_read_data[13]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[13])
  );

  uoc_slot_ram u_slot_ram_14 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[14]),
    .write        (slot_write[14]),
    .address      (slot_address),
    .write_data   (write_ops[447:384]),
    .read_data    (slot_read_data[14]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[14])
  );

  uoc_slot_ram u_slot_ram_15 (
    .clk          (clk),
    .reset        (reset),
    .enable       (slot_enable[15]),
    .write        (slot_write[15]),
    .address      (slot_address),
    .write_data   (write_ops[511:448]),
    .read_data    (slot_read_data[15]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[15])
  );

  // BANK MUXES
  for (genvar s = 0; s < 8; s++) begin : g_bank_mux
    uoc_bank_mux u_bank_mux (
      .select      (read_way[2]),
      .bank_0_data (slot_read_data[s]),
      .bank_1_data (slot_read_data[8 + s]),
      .data        (read_ops[64 * s +: 64])
    );
  end

endmodule
