// March C- controller that tests the eighteen line cache macros in parallel.
module uoc_bist_controller (
  input  logic        clk,
  input  logic        reset,

  // RING HANDSHAKE
  input  logic        bist_start,      // ring_clk domain
  output logic        bist_done,
  output logic        bist_aborted,
  output logic [17:0] bist_fail,

  // LINE CACHE
  output logic        bist_hold,
  input  logic        cache_idle,

  // COLLARS
  output logic        bist_select,
  output logic        bist_enable,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic        bist_checker,
  output logic        bist_invert,
  output logic        bist_compare,
  output logic        bist_clear,
  input  logic [17:0] collar_fail      // slot macros 0 to 15, then tag macros 0 and 1
);

  typedef enum logic [2:0] {
    STATE_WAKE,
    STATE_IDLE,
    STATE_HOLD,
    STATE_RUN,
    STATE_DRAIN,
    STATE_DONE
  } state_type;

  localparam logic [3:0] WAKE_LAST = 4'd15;     // 16 cycles in WAKE
  localparam logic [3:0] DRAIN_LAST = 4'd2;     // 3 cycles in DRAIN
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_type   state;
  state_type   next_state;
  logic        request;
  logic [3:0]  wait_count;
  logic        background;    // 0 solid, 1 checkerboard
  logic [2:0]  element;
  logic        second;        // second operation of a read-write element
  logic [7:0]  index;
  logic        element_pair;
  logic        element_down;
  logic        operation_write;
  logic        operation_invert;
  logic        last_operation;

  // REQUEST SYNCHRONIZER
  uoc_synchronizer #(
    .WIDTH (1)
  ) u_start_synchronizer (
    .clk      (clk),
    .reset    (reset),
    .data_in  (bist_start),
    .data_out (request)
  );

  // MARCH ELEMENT DECODE
  // Elements 0 to 5 are w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and r0.
  assign element_pair = element != 3'd0 && element != LAST_ELEMENT;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign operation_write = element == 3'd0 || second;
  assign last_operation = background && element == LAST_ELEMENT && index == 8'hff;

  always_comb begin
    case (element)
      3'd1, 3'd3: operation_invert = second;
      3'd2, 3'd4: operation_invert = !second;
      default: operation_invert = 1'b0;
    endcase
  end

  // STATE
  always_comb begin
    next_state = state;
    case (state)
      STATE_WAKE: begin
        if (wait_count == WAKE_LAST && request) begin
          next_state = STATE_DONE;
        end else if (wait_count == WAKE_LAST) begin
          next_state = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (request) begin
          next_state = STATE_HOLD;
        end
      end
      STATE_HOLD: begin
        if (cache_idle) begin
          next_state = STATE_RUN;
        end
      end
      STATE_RUN: begin
        if (last_operation) begin
          next_state = STATE_DRAIN;
        end
      end
      // A March whose request fell while it ran ends without raising bist_done, so done is only ever
      // high under a request and stays high until the request falls.
      STATE_DRAIN: begin
        if (wait_count == DRAIN_LAST && request) begin
          next_state = STATE_DONE;
        end else if (wait_count == DRAIN_LAST) begin
          next_state = STATE_IDLE;
        end
      end
      STATE_DONE: begin
        if (!request) begin
          next_state = STATE_IDLE;
        end
      end
      default: begin
        next_state = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_WAKE;
    end else begin
      state <= next_state;
    end
  end

  // WAIT COUNTER
  // After reset bist_done stays low for 16 cycles, over three ring_clk periods, so the ring node sees it
  // fall and takes a fresh copy when the aborted answer rises. The request synchronizer holds a sample
  // taken out of reset long before that.
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= 4'd0;
    end else if (next_state != state) begin
      wait_count <= 4'd0;
    end else if (state == STATE_WAKE || state == STATE_DRAIN) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  // MARCH COUNTERS
  always_ff @(posedge clk) begin
    if (reset || state != STATE_RUN) begin
      background <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      index <= 8'h00;
    end else if (element_pair && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      index <= index + 8'h01;
      if (index == 8'hff && element == LAST_ELEMENT) begin
        element <= 3'd0;
        background <= 1'b1;
      end else if (index == 8'hff) begin
        element <= element + 3'd1;
      end
    end
  end

  // COLLAR OUTPUTS
  // Every collar signal leaves from a flop, because it fans out to eighteen collars across the core.
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_select <= 1'b0;
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= 8'h00;
      bist_checker <= 1'b0;
      bist_invert <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_select <= next_state == STATE_RUN || next_state == STATE_DRAIN;
      bist_enable <= state == STATE_RUN;
      bist_write <= operation_write;
      bist_address <= element_down ? ~index : index;
      bist_checker <= background;
      bist_invert <= operation_invert;
      bist_compare <= bist_select & bist_enable & !bist_write;
      bist_clear <= next_state == STATE_HOLD;
    end
  end

  // HANDSHAKE AND RESULTS
  // The results load at the edge that raises bist_done and then hold until the next run ends. The ring
  // node samples them only after its two-flop synchronizer has passed bist_done, so they are stable by then.
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_hold <= 1'b0;
      bist_done <= 1'b0;
      bist_aborted <= 1'b0;
      bist_fail <= 18'h00000;
    end else begin
      bist_hold <= next_state == STATE_HOLD || next_state == STATE_RUN || next_state == STATE_DRAIN;
      bist_done <= next_state == STATE_DONE;
      if (state == STATE_WAKE && next_state == STATE_DONE) begin
        bist_aborted <= 1'b1;
        bist_fail <= 18'h00000;
      end else if (state == STATE_DRAIN && next_state == STATE_DONE) begin
        bist_aborted <= 1'b0;
        bist_fail <= collar_fail;
      end
    end
  end

endmodule
