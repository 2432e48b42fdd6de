package uoc_program_pkg;
  import uoc_model_pkg::*;

  // RANDOM FIELDS
  function automatic bit [4:0] any_register();
    return 5'($urandom_range(0, 31));
  endfunction

  function automatic bit [11:0] any_immediate();
    return 12'($urandom());
  endfunction

  function automatic bit [2:0] pick3(bit [2:0] a, bit [2:0] b, bit [2:0] c, bit [2:0] d, bit [2:0] e, bit [2:0] f);
    case ($urandom_range(0, 5))
      0: return a;
      1: return b;
      2: return c;
      3: return d;
      4: return e;
      default: return f;
    endcase
  endfunction

  // LEGAL 32-BIT INSTRUCTIONS
  // Never a jump and never the first of a fusion pair, so a run of them gives exactly one op each.
  function automatic bit [31:0] plain32();
    bit [4:0] rd;
    bit [4:0] rs1;
    bit [4:0] rs2;
    bit [2:0] funct3;
    bit [4:0] funct5;
    rd = any_register();
    rs1 = any_register();
    rs2 = any_register();
    case ($urandom_range(0, 13))
      0, 1: return encode_i(any_immediate(), rs1, pick3(0, 2, 3, 4, 6, 7), rd, OPCODE_OP_IMM);
      2: return encode_i({6'b010000, 6'($urandom())}, rs1, 3'd5, rd, OPCODE_OP_IMM);
      3: begin
        funct3 = 3'($urandom());
        return encode_r(funct3 == 0 || funct3 == 5 ? 7'($urandom_range(0, 1) * 32) : 7'h00, rs2, rs1, funct3, rd,
                        OPCODE_OP);
      end
      4: return encode_r(7'h01, rs2, rs1, 3'($urandom()), rd, OPCODE_OP);
      5: return encode_r(7'h00, rs2, rs1, pick3(0, 1, 5, 0, 1, 5), rd, OPCODE_OP_32);
      6: return encode_i(any_immediate(), rs1, 3'($urandom_range(0, 6)), rd, OPCODE_LOAD);
      7: return encode_s(any_immediate(), rs2, rs1, 3'($urandom_range(0, 3)), OPCODE_STORE);
      8: return encode_i(any_immediate(), rs1, 3'($urandom_range(2, 3)), rd, OPCODE_LOAD_FP);
      9: return encode_s(any_immediate(), rs2, rs1, 3'($urandom_range(2, 3)), OPCODE_STORE_FP);
      10: begin
        case ($urandom_range(0, 7))
          0: funct5 = 5'b00000;
          1: funct5 = 5'b00011;
          2: funct5 = 5'b01011;
          3: funct5 = 5'b10100;
          4: funct5 = 5'b11000;
          5: funct5 = 5'b11010;
          6: funct5 = 5'b11100;
          default: funct5 = 5'b11110;
        endcase
        return encode_r({funct5, 1'b0, 1'($urandom())}, rs2, rs1, 3'($urandom()), rd, OPCODE_OP_FP);
      end
      11: return {rs2, 2'($urandom_range(0, 1)), rs2, rs1, 3'($urandom()), rd, OPCODE_MADD | 7'($urandom_range(0, 3) << 2)};
      12: return encode_b({any_immediate(), 1'b0}, rs2, rs1, pick3(0, 1, 4, 5, 6, 7));
      default: return encode_i(any_immediate(), rs1, pick3(1, 2, 3, 5, 6, 7), rd, OPCODE_SYSTEM);
    endcase
  endfunction

  // AMO FUNCTIONS
  function automatic bit [4:0] amo_function();
    case ($urandom_range(0, 9))
      0: return 5'b00000;
      1: return 5'b00001;
      2: return 5'b00011;
      3: return 5'b00100;
      4: return 5'b01000;
      5: return 5'b01100;
      6: return 5'b10000;
      7: return 5'b10100;
      8: return 5'b11000;
      default: return 5'b11100;
    endcase
  endfunction

  function automatic bit legal_amo_function(bit [4:0] funct5);
    case (funct5)
      5'b00000, 5'b00001, 5'b00011, 5'b00100, 5'b01000, 5'b01100, 5'b10000, 5'b10100, 5'b11000, 5'b11100: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Every legal class, jumps and fusion firsts included
  function automatic bit [31:0] legal32();
    bit [4:0] rd;
    rd = any_register();
    case ($urandom_range(0, 19))
      0: return encode_u(20'($urandom()), rd, OPCODE_LUI);
      1: return encode_u(20'($urandom()), rd, OPCODE_AUIPC);
      2: return encode_i({6'd0, 6'($urandom())}, any_register(), 3'd1, rd, OPCODE_OP_IMM);
      3: begin
        case ($urandom_range(0, 3))
          0: return encode_i({7'h00, 5'($urandom())}, any_register(), 3'd1, rd, OPCODE_OP_IMM_32);
          1: return encode_i({7'($urandom_range(0, 1) * 32), 5'($urandom())}, any_register(), 3'd5, rd,
                             OPCODE_OP_IMM_32);
          default: return encode_i(any_immediate(), any_register(), 3'd0, rd, OPCODE_OP_IMM_32);
        endcase
      end
      4: return encode_r(7'h01, any_register(), any_register(), pick3(0, 4, 5, 6, 7, 0), rd, OPCODE_OP_32);
      5: begin
        if ($urandom_range(0, 3) == 0) begin
          return encode_r({5'b00010, 2'($urandom())}, 5'd0, any_register(), 3'($urandom_range(2, 3)), rd, OPCODE_AMO);
        end
        return encode_r({amo_function(), 2'($urandom())}, any_register(), any_register(), 3'($urandom_range(2, 3)),
                        rd, OPCODE_AMO);
      end
      6: return 32'h0ff0_000f | ($urandom_range(0, 1) << 12);
      7: begin
        case ($urandom_range(0, 5))
          0: return 32'h0000_0073;
          1: return 32'h0010_0073;
          2: return 32'h1020_0073;
          3: return 32'h3020_0073;
          4: return 32'h1050_0073;
          default: return encode_r(7'b0001001, any_register(), any_register(), 3'd0, 5'd0, OPCODE_SYSTEM);
        endcase
      end
      default: return plain32();
    endcase
  endfunction

  function automatic bit [31:0] jump32(int offset);
    if ($urandom_range(0, 1) == 0) begin
      return encode_j(21'(offset), any_register());
    end
    return encode_i(any_immediate(), any_register(), 3'd0, any_register(), OPCODE_JALR);
  endfunction

  // AMO and SYSTEM encodings next to legal ones
  function automatic bit [31:0] near_illegal32();
    bit [4:0] funct5;
    case ($urandom_range(0, 5))
      0: begin
        do begin
          funct5 = 5'($urandom());
        end while (legal_amo_function(funct5) || funct5 == 5'b00010);
        return encode_r({funct5, 2'($urandom())}, any_register(), any_register(), 3'($urandom_range(2, 3)),
                        any_register(), OPCODE_AMO);
      end
      1: return encode_r({5'b00010, 2'($urandom())}, 5'($urandom_range(1, 31)), any_register(),
                         3'($urandom_range(2, 3)), any_register(), OPCODE_AMO);
      2: return encode_r({amo_function(), 2'($urandom())}, any_register(), any_register(), pick3(0, 1, 4, 5, 6, 7),
                         any_register(), OPCODE_AMO);
      3: return encode_r(7'b0001001, any_register(), any_register(), 3'd0, 5'($urandom_range(1, 31)), OPCODE_SYSTEM);
      default: return system_word(5 + $urandom_range(0, 8));
    endcase
  endfunction

  function automatic bit [31:0] illegal32();
    bit [31:0] word;
    if ($urandom_range(0, 3) == 0) begin
      return near_illegal32();
    end
    case ($urandom_range(0, 7))
      0: word = {25'($urandom()), 7'h0b};
      1: word = {25'($urandom()), 5'b11111, 2'b11};
      2: word = encode_i(any_immediate(), any_register(), 3'd7, any_register(), OPCODE_LOAD);
      3: word = encode_r($urandom_range(0, 1) == 0 ? 7'h20 : 7'h02, any_register(), any_register(), 3'd1, any_register(),
                         $urandom_range(0, 1) == 0 ? OPCODE_OP : OPCODE_OP_32);
      4: word = encode_i(any_immediate(), any_register(), 3'd4, any_register(), OPCODE_SYSTEM);
      5: word = encode_r(7'b0000010, any_register(), any_register(), 3'($urandom()), any_register(), OPCODE_OP_FP);
      6: word = encode_i(any_immediate(), any_register(), 3'd1, any_register(), OPCODE_JALR);
      default: word = encode_b({any_immediate(), 1'b0}, any_register(), any_register(), 3'd2);
    endcase
    return word;
  endfunction

  // SYSTEM WORDS
  // Words 0 to 4 are the legal ones with funct3 0 apart from sfence.vma, the rest differ from them in one field.
  function automatic bit [31:0] system_word(int index);
    case (index)
      0: return 32'h0000_0073;
      1: return 32'h0010_0073;
      2: return 32'h1020_0073;
      3: return 32'h3020_0073;
      4: return 32'h1050_0073;
      5: return 32'h0020_0073;
      6: return 32'h0000_0073 | (32'($urandom_range(1, 31)) << 7);
      7: return 32'h1020_0073 | (32'($urandom_range(1, 31)) << 15);
      8: return 32'h3030_0073;
      9: return 32'h1040_0073;
      10: return 32'h1000_0073;
      11: return 32'h7b20_0073;
      12: return 32'h1050_0073 | (32'($urandom_range(1, 31)) << 7);
      default: return encode_r(7'b0001011, any_register(), any_register(), 3'd0, 5'd0, OPCODE_SYSTEM);
    endcase
  endfunction

  // CORNER ENCODINGS
  // Every SYSTEM word with funct3 0 and its neighbours, every AMO funct5 in both widths, lr with and without rs2 0,
  // and legal AMO functions under an illegal funct3.
  localparam int CORNER_SYSTEM = 14;
  localparam int CORNER_COUNT = CORNER_SYSTEM + 1 + 64 + 4 + 6;

  function automatic bit [31:0] corner32(int index);
    int amo;
    if (index < CORNER_SYSTEM) begin
      return system_word(index);
    end
    if (index == CORNER_SYSTEM) begin
      return encode_r(7'b0001001, any_register(), any_register(), 3'd0, 5'd0, OPCODE_SYSTEM);
    end
    amo = index - CORNER_SYSTEM - 1;
    if (amo < 64) begin
      return encode_r({5'(amo / 2), 2'($urandom())}, 5'($urandom_range(1, 31)), any_register(), 3'd2 + 3'(amo % 2),
                      any_register(), OPCODE_AMO);
    end
    amo -= 64;
    if (amo < 4) begin
      return encode_r({5'b00010, 2'($urandom())}, amo < 2 ? 5'd0 : 5'($urandom_range(1, 31)), any_register(),
                      3'd2 + 3'(amo % 2), any_register(), OPCODE_AMO);
    end
    return encode_r({amo_function(), 2'($urandom())}, any_register(), any_register(), pick3(0, 1, 4, 5, 6, 7),
                    any_register(), OPCODE_AMO);
  endfunction

  // Two blocks for each corner word, eight copies in the first and seven between two c.nop parcels in the
  // second, so that every word reaches every decode lane whatever the split of a window into groups.
  function automatic void write_corners(address_t start);
    address_t pc;
    bit [31:0] word;
    pc = start;
    for (int i = 0; i < CORNER_COUNT; i++) begin
      word = corner32(i);
      for (int k = 0; k < 8; k++) begin
        write32(pc + 39'(4 * k), word);
      end
      write16(pc + 39'd32, FILLER_PARCEL);
      for (int k = 0; k < 7; k++) begin
        write32(pc + 39'(34 + 4 * k), word);
      end
      write16(pc + 39'd62, FILLER_PARCEL);
      pc += 39'd64;
    end
  endfunction

  // COMPRESSED PARCELS
  // A random parcel is c.ebreak once in 65,536 draws, so mixed code places it on purpose.
  localparam bit [15:0] C_EBREAK = 16'h9002;

  function automatic bit [15:0] illegal16();
    case ($urandom_range(0, 6))
      0: return 16'h0000;
      1: return {3'b100, 11'($urandom()), 2'b00};
      2: return {3'b001, 1'($urandom()), 5'd0, 5'($urandom()), 2'b01};
      3: return {3'b011, 1'b0, 5'($urandom_range(0, 31) == 2 ? 3 : 5), 5'd0, 2'b01};
      4: return {3'b010, 1'($urandom()), 5'd0, 5'($urandom()), 2'b10};
      5: return 16'h8002;
      default: return {6'b100111, 3'($urandom()), 2'b10 | 2'($urandom_range(0, 1)), 3'($urandom()), 2'b01};
    endcase
  endfunction

  function automatic bit [15:0] compressed(bit allow_jump, bit allow_illegal);
    bit [15:0] parcel;
    bit [32:0] expanded;
    forever begin
      parcel = 16'($urandom());
      if (parcel[1:0] == 2'b11) begin
        continue;
      end
      expanded = expand(parcel);
      if (expanded[32] && !allow_illegal) begin
        continue;
      end
      if (!expanded[32] && !allow_jump && (expanded[6:0] == OPCODE_JAL || expanded[6:0] == OPCODE_JALR)) begin
        continue;
      end
      return parcel;
    end
  endfunction

  // PROGRAM REGIONS
  // Eight one-op instructions a block, so every line of the region is one block
  function automatic void write_straight(address_t start, int blocks);
    for (int i = 0; i < blocks * 8; i++) begin
      write32(start + 39'(4 * i), plain32());
    end
  endfunction

  // One fusion pair of the given kind, returning its length in bytes
  function automatic int write_pair(address_t pc, bit [2:0] kind, bit first_short, bit second_short);
    bit [4:0] rd;
    int       first_length;
    rd = 5'($urandom_range(8, 15));
    first_length = 4;
    case (kind)
      FUSION_LUI_ADDI: begin
        if (first_short) begin
          write16(pc, {3'b011, 1'b0, rd, 5'($urandom_range(1, 31)), 2'b01});
          first_length = 2;
        end else begin
          write32(pc, encode_u(20'($urandom()), rd, OPCODE_LUI));
        end
      end
      FUSION_AUIPC_ADDI, FUSION_AUIPC_JALR: begin
        write32(pc, encode_u(20'($urandom()), rd, OPCODE_AUIPC));
      end
      default: begin
        if (first_short) begin
          write16(pc, {3'b000, 1'b0, rd, 5'($urandom_range(1, 31)), 2'b10});
          first_length = 2;
        end else begin
          write32(pc, encode_i({6'd0, 6'($urandom())}, any_register(), 3'd1, rd, OPCODE_OP_IMM));
        end
      end
    endcase
    case (kind)
      FUSION_LUI_ADDI, FUSION_AUIPC_ADDI: begin
        if (second_short) begin
          write16(pc + 39'(first_length), {3'b000, 1'($urandom()), rd, 5'($urandom()), 2'b01});
          return first_length + 2;
        end
        write32(pc + 39'(first_length), encode_i(any_immediate(), rd, 3'd0, rd, OPCODE_OP_IMM));
      end
      FUSION_AUIPC_JALR: begin
        if (second_short) begin
          write16(pc + 39'(first_length), {4'b1001, rd, 5'd0, 2'b10});
          return first_length + 2;
        end
        write32(pc + 39'(first_length), encode_i(any_immediate(), rd, 3'd0, rd, OPCODE_JALR));
      end
      default: begin
        if (second_short) begin
          write16(pc + 39'(first_length), {3'b100, 1'($urandom()), 2'b00, rd[2:0], 5'($urandom()), 2'b01});
          return first_length + 2;
        end
        write32(pc + 39'(first_length), encode_i({6'd0, 6'($urandom())}, rd, 3'd5, rd, OPCODE_OP_IMM));
      end
    endcase
    return first_length + 4;
  endfunction

  // Mixed code over [start, start + bytes). Percentages are of instructions.
  function automatic void write_mixed(address_t start, int bytes, int compressed_percent, int illegal_percent,
                                      int jump_percent, int pair_percent);
    address_t pc;
    int       roll;
    pc = start;
    while (pc + 39'd8 <= start + 39'(bytes)) begin
      roll = $urandom_range(0, 99);
      if (roll < pair_percent) begin
        pc += 39'(write_pair(pc, 3'($urandom_range(1, 4)), 1'($urandom()), 1'($urandom())));
      end else if (roll < pair_percent + jump_percent) begin
        write32(pc, jump32($urandom_range(0, 63) * 2 - 64));
        pc += 39'd4;
      end else if (roll < pair_percent + jump_percent + illegal_percent) begin
        if ($urandom_range(0, 1) == 0) begin
          write32(pc, illegal32());
          pc += 39'd4;
        end else begin
          write16(pc, illegal16());
          pc += 39'd2;
        end
      end else if ($urandom_range(0, 99) < compressed_percent) begin
        write16(pc, $urandom_range(0, 49) == 0 ? C_EBREAK : compressed(1'b0, 1'b0));
        pc += 39'd2;
      end else begin
        write32(pc, legal32());
        pc += 39'd4;
      end
    end
    while (pc < start + 39'(bytes)) begin
      write16(pc, compressed(1'b0, 1'b0));
      pc += 39'd2;
    end
  endfunction

endpackage
