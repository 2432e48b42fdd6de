// Configuration ring node with the block's register map, in the ring_clk domain.
module uoc_ring_node (
  input  logic        ring_clk,
  input  logic        reset,

  // RING
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  // CONTROL
  output logic        cache_enable,
  output logic        bist_start,

  // BIST RESULTS FROM THE CORE DOMAIN
  input  logic        bist_done,
  input  logic        bist_aborted,    // stable while bist_done is high
  input  logic [17:0] bist_fail        // stable while bist_done is high
);

  localparam logic [1:0] TYPE_WRITE = 2'b01;
  localparam logic [1:0] TYPE_READ = 2'b10;
  localparam logic [1:0] TYPE_RESPONSE = 2'b11;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_FAIL_SLOT_LOW = 8'h03;
  localparam logic [7:0] ADDRESS_FAIL_SLOT_HIGH = 8'h04;
  localparam logic [7:0] ADDRESS_FAIL_TAG = 8'h05;

  localparam logic [7:0] NODE_ID = 8'h55;

  localparam logic [1:0] POSITION_DISCARD = 2'd3;
  localparam logic [1:0] DONE_CONFIRMED = 2'd3;

  logic        previous_valid;
  logic [1:0]  next_position;
  logic [1:0]  position;
  logic [1:0]  packet_type;
  logic [2:0]  hop_count;
  logic        request;
  logic        target_write;
  logic        target_read;
  logic [7:0]  register_address;
  logic [7:0]  register_value;
  logic [7:0]  byte_out;
  logic        done_synchronized;
  logic [1:0]  done_age;
  logic        status_done;
  logic        aborted_copy;
  logic [17:0] fail_copy;

  // BYTE POSITION
  // This flop loads ring_in_valid in reset as well, so the node can tell a packet that starts at the first
  // edge after reset from the tail of one that was already under way.
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      previous_valid <= ring_in_valid;
    end else begin
      previous_valid <= ring_in_valid;
    end
  end

  assign position = previous_valid ? next_position : 2'd0;

  // The rest of a packet cut by the reset, and any byte past the third, is discarded.
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      next_position <= POSITION_DISCARD;
    end else if (ring_in_valid && position != POSITION_DISCARD) begin
      next_position <= position + 2'd1;
    end
  end

  // HEADER DECODE
  assign packet_type = ring_in[7:6];
  assign hop_count = ring_in[5:3];
  assign request = packet_type == TYPE_WRITE || packet_type == TYPE_READ;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      target_write <= 1'b0;
      target_read <= 1'b0;
    end else if (ring_in_valid && position == 2'd0) begin
      target_write <= packet_type == TYPE_WRITE && hop_count == 3'd0;
      target_read <= packet_type == TYPE_READ && hop_count == 3'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      register_address <= 8'h00;
    end else if (ring_in_valid && position == 2'd1) begin
      register_address <= ring_in;
    end
  end

  // REGISTER READ
  always_comb begin
    case (register_address)
      ADDRESS_ID: register_value = NODE_ID;
      ADDRESS_CONTROL: register_value = {6'b000000, bist_start, cache_enable};
      ADDRESS_STATUS: register_value = {5'b00000, |fail_copy, aborted_copy, status_done};
      ADDRESS_FAIL_SLOT_LOW: register_value = fail_copy[7:0];
      ADDRESS_FAIL_SLOT_HIGH: register_value = fail_copy[15:8];
      ADDRESS_FAIL_TAG: register_value = {6'b000000, fail_copy[17:16]};
      default: register_value = 8'h00;
    endcase
  end

  // OUTGOING BYTE
  always_comb begin
    byte_out = ring_in;
    if (position == 2'd0 && request && hop_count == 3'd0) begin
      byte_out = {TYPE_RESPONSE, ring_in[5:0]};
    end else if (position == 2'd0 && request) begin
      byte_out = {packet_type, hop_count - 3'd1, ring_in[2:0]};
    end else if (position == 2'd2 && target_read) begin
      byte_out = register_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      ring_out <= 8'h00;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out <= byte_out;
      ring_out_valid <= ring_in_valid && position != POSITION_DISCARD;
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      cache_enable <= 1'b1;
      bist_start <= 1'b0;
    end else if (ring_in_valid && position == 2'd2 && target_write && register_address == ADDRESS_CONTROL) begin
      cache_enable <= ring_in[0];
      bist_start <= ring_in[1];
    end
  end

  // RESULT COPY
  // Reads are served from a copy taken at the first edge that sees the synchronized done high, because a
  // core reset clears the controller's results while the synchronized done can still read 1. The copy
  // also needs CONTROL.bist_start, so after a ring reset the results keep their reset values until the
  // next request, whatever the March that the reset left running does.
  uoc_synchronizer #(
    .WIDTH (1)
  ) u_done_synchronizer (
    .clk      (ring_clk),
    .reset    (reset),
    .data_in  (bist_done),
    .data_out (done_synchronized)
  );

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      done_age <= 2'd0;
    end else if (!done_synchronized) begin
      done_age <= 2'd0;
    end else if (done_age != DONE_CONFIRMED) begin
      done_age <= done_age + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      aborted_copy <= 1'b0;
      fail_copy <= 18'h00000;
    end else if (done_synchronized && done_age == 2'd0 && bist_start) begin
      aborted_copy <= bist_aborted;
      fail_copy <= bist_fail;
    end
  end

  // STATUS shows done only after the synchronized done has stayed high for three edges past the copy.
  // A core reset that cleared the results just before the copy has by then pulled the synchronized done
  // low, so a copy of cleared results is never shown as a finished run.
  assign status_done = done_synchronized && done_age == DONE_CONFIRMED;

endmodule
