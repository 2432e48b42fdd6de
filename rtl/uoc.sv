// Micro-op cache and decode front end of one RISC-V core.
module uoc #(
  parameter int QUEUE_DEPTH = 8         // 8 to 16
) (
  input  logic         clk,
  input  logic         rst_n,

  // WEST
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [255:0] fetch_data,
  input  logic [38:5]  fetch_va,
  input  logic [3:0]   fetch_start,
  input  logic [3:0]   fetch_end,
  input  logic [15:0]  fetch_asid,
  input  logic [1:0]   fetch_priv,
  input  logic         fetch_fault,

  // NORTH
  input  logic         redirect_valid,
  input  logic [38:1]  redirect_pc,
  input  logic [15:0]  redirect_asid,
  input  logic [1:0]   redirect_priv,
  input  logic         redirect_flush,

  // EAST
  output logic [5:0]   uop_valid,
  input  logic         uop_ready,
  output logic [383:0] uop_data,
  output logic [38:1]  uop_pc,

  // SOUTH
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         reset;
  logic         ring_reset;
  logic         fetch_ready_registered;
  logic         ring_out_valid_registered;

  logic         ring_cache_enable;
  logic         cache_enable;
  logic         bist_start;
  logic         bist_done;
  logic         bist_aborted;
  logic [17:0]  bist_fail;
  logic         bist_hold;
  logic         cache_idle;
  logic         bist_select;
  logic         bist_enable;
  logic         bist_write;
  logic [7:0]   bist_address;
  logic         bist_checker;
  logic         bist_invert;
  logic         bist_compare;
  logic         bist_clear;
  logic [17:0]  collar_fail;

  logic         redirect_hit_path;
  logic         redirect_queue;
  logic         flush;
  logic [38:1]  redirect_target;
  logic         restart;
  logic         decode_start;
  logic         stream_active;

  logic         group_valid;
  logic [2:0]   group_count;
  logic [383:0] group_ops;
  logic [38:1]  group_pc;
  logic         group_ready;

  logic         line_valid;
  logic         line_ready;
  logic [38:1]  line_start_pc;
  logic [15:0]  line_asid;
  logic [1:0]   line_priv;
  logic [3:0]   line_count;
  logic [511:0] line_ops;
  logic [3:0]   line_next_parcel;
  logic [1:0]   line_set_increment;
  logic         line_jump;

  logic         lookup_valid;
  logic         lookup_hit;
  logic [38:1]  lookup_pc;
  logic [15:0]  lookup_asid;
  logic [1:0]   lookup_priv;
  logic [38:5]  stream_block;
  logic         hit_path_idle;
  logic         read_valid;
  logic [511:0] read_ops;
  logic [3:0]   read_count;
  logic         read_accept;
  logic         read_drop;

  logic [511:0] register_ops;
  logic [3:0]   register_count;
  logic [2:0]   register_head;
  logic         register_break;
  logic [38:1]  register_pc;

  logic [383:0] queue_ops;
  logic [5:0]   queue_breaks;
  logic [38:1]  queue_pc;
  logic [4:0]   queue_count;
  logic [4:0]   queue_count_on_load;
  logic [4:0]   queue_count_on_hold;
  logic         queue_break;
  logic         queue_break_on_load;
  logic         queue_break_on_hold;
  logic [3:0]   written_on_load;
  logic [3:0]   written_on_hold;
  logic [3:0]   consume_on_load;
  logic [2:0]   take_from_queue;
  logic [3:0]   take_from_line;
  logic         bundle_load;
  logic         bundle_load_certain;
  logic [5:0]   output_valid;

  // RESETS
  uoc_reset_synchronizer u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset      (reset)
  );

  uoc_reset_synchronizer u_ring_reset (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .test_mode  (test_mode),
    .reset      (ring_reset)
  );

  // RING AND BIST
  uoc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .reset          (ring_reset),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid_registered),
    .cache_enable   (ring_cache_enable),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_aborted   (bist_aborted),
    .bist_fail      (bist_fail)
  );

  uoc_synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_cache_enable_synchronizer (
    .clk      (clk),
    .reset    (reset),
    .data_in  (ring_cache_enable),
    .data_out (cache_enable)
  );

  uoc_bist_controller u_bist_controller (
    .clk          (clk),
    .reset        (reset),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_aborted (bist_aborted),
    .bist_fail    (bist_fail),
    .bist_hold    (bist_hold),
    .cache_idle   (cache_idle),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_checker (bist_checker),
    .bist_invert  (bist_invert),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .collar_fail  (collar_fail)
  );

  // REDIRECT CONTROL
  uoc_redirect_control u_redirect_control (
    .clk               (clk),
    .reset             (reset),
    .redirect_valid    (redirect_valid),
    .redirect_flush    (redirect_flush),
    .redirect_hit_path (redirect_hit_path),
    .redirect_queue    (redirect_queue),
    .flush             (flush),
    .lookup_valid      (lookup_valid),
    .lookup_hit        (lookup_hit),
    .restart           (restart),
    .decode_start      (decode_start),
    .stream_active     (stream_active)
  );

  // BUILD PATH
  uoc_build_path u_build_path (
    .clk                (clk),
    .reset              (reset),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready_registered),
    .fetch_data         (fetch_data),
    .fetch_va           (fetch_va),
    .fetch_start        (fetch_start),
    .fetch_end          (fetch_end),
    .fetch_asid         (fetch_asid),
    .fetch_priv         (fetch_priv),
    .fetch_fault        (fetch_fault),
    .restart            (restart),
    .decode_start       (decode_start),
    .decode_pc          (lookup_pc),
    .decode_asid        (lookup_asid),
    .decode_priv        (lookup_priv),
    .stream_active      (stream_active),
    .stream_block       (stream_block),
    .group_valid        (group_valid),
    .group_count        (group_count),
    .group_ops          (group_ops),
    .group_pc           (group_pc),
    .group_ready        (group_ready),
    .line_valid         (line_valid),
    .line_ready         (line_ready),
    .line_start_pc      (line_start_pc),
    .line_asid          (line_asid),
    .line_priv          (line_priv),
    .line_count         (line_count),
    .line_ops           (line_ops),
    .line_next_parcel   (line_next_parcel),
    .line_set_increment (line_set_increment),
    .line_jump          (line_jump)
  );

  // LINE CACHE
  uoc_line_cache u_line_cache (
    .clk                (clk),
    .reset              (reset),
    .redirect_valid     (redirect_valid),
    .redirect           (redirect_hit_path),
    .flush              (flush),
    .redirect_pc        (redirect_pc),
    .redirect_asid      (redirect_asid),
    .redirect_priv      (redirect_priv),
    .cache_enable       (cache_enable),
    .bist_hold          (bist_hold),
    .cache_idle         (cache_idle),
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
    .lookup_valid       (lookup_valid),
    .lookup_hit         (lookup_hit),
    .lookup_pc          (lookup_pc),
    .lookup_asid        (lookup_asid),
    .lookup_priv        (lookup_priv),
    .stream_block       (stream_block),
    .redirect_target    (redirect_target),
    .hit_path_idle      (hit_path_idle),
    .read_valid         (read_valid),
    .read_ops           (read_ops),
    .read_count         (read_count),
    .read_accept        (read_accept),
    .read_drop          (read_drop),
    .bist_select        (bist_select),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_checker       (bist_checker),
    .bist_invert        (bist_invert),
    .bist_compare       (bist_compare),
    .bist_clear         (bist_clear),
    .bist_fail          (collar_fail)
  );

  // LINE REGISTER, QUEUE AND OUTPUT
  assign consume_on_load = take_from_line + written_on_load;

  uoc_line_register #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_line_register (
    .clk                 (clk),
    .reset               (reset),
    .redirect_valid      (redirect_valid),
    .redirect            (redirect_queue),
    .decode_start        (decode_start),
    .decode_pc           (lookup_pc),
    .read_valid          (read_valid),
    .read_ops            (read_ops),
    .read_count          (read_count),
    .read_accept         (read_accept),
    .read_drop           (read_drop),
    .group_valid         (group_valid),
    .group_count         (group_count),
    .group_ops           (group_ops),
    .group_pc            (group_pc),
    .group_ready         (group_ready),
    .hit_path_idle       (hit_path_idle),
    .consume_on_load     (consume_on_load),
    .consume_on_hold     (written_on_hold),
    .queue_count         (queue_count),
    .queue_count_on_load (queue_count_on_load),
    .queue_count_on_hold (queue_count_on_hold),
    .queue_break         (queue_break),
    .queue_break_on_load (queue_break_on_load),
    .queue_break_on_hold (queue_break_on_hold),
    .load                (bundle_load),
    .load_certain        (bundle_load_certain),
    .ops                 (register_ops),
    .count               (register_count),
    .head                (register_head),
    .first_break         (register_break),
    .pc                  (register_pc)
  );

  uoc_uop_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_uop_queue (
    .clk             (clk),
    .reset           (reset),
    .redirect        (redirect_queue),
    .line_ops        (register_ops),
    .line_count      (register_count),
    .line_head       (register_head),
    .line_break      (register_break),
    .line_pc         (register_pc),
    .take_from_queue (take_from_queue),
    .take_from_line  (take_from_line),
    .load            (bundle_load),
    .head_ops        (queue_ops),
    .head_breaks     (queue_breaks),
    .head_pc         (queue_pc),
    .break_present   (queue_break),
    .count           (queue_count),
    .written_on_load (written_on_load),
    .written_on_hold (written_on_hold),
    .count_on_load   (queue_count_on_load),
    .count_on_hold   (queue_count_on_hold),
    .break_on_load   (queue_break_on_load),
    .break_on_hold   (queue_break_on_hold)
  );

  uoc_output_stage u_output_stage (
    .clk             (clk),
    .reset           (reset),
    .redirect_valid  (redirect_valid),
    .redirect        (redirect_queue),
    .redirect_target (redirect_target),
    .queue_ops       (queue_ops),
    .queue_breaks    (queue_breaks),
    .queue_pc        (queue_pc),
    .queue_count     (queue_count),
    .line_ops        (register_ops),
    .line_count      (register_count),
    .line_head       (register_head),
    .line_break      (register_break),
    .line_pc         (register_pc),
    .take_from_queue (take_from_queue),
    .take_from_line  (take_from_line),
    .load            (bundle_load),
    .load_certain    (bundle_load_certain),
    .uop_ready       (uop_ready),
    .uop_valid       (output_valid),
    .uop_data        (uop_data),
    .uop_pc          (uop_pc)
  );

  // OUTPUTS IN RESET
  // Each reset synchronizer asserts at once, so these keep uop_valid and fetch_ready low from the moment
  // rst_n falls, and ring_out_valid low from the moment ring_rst_n falls, rather than at the first edge.
  assign uop_valid = output_valid & {6{!reset}};
  assign fetch_ready = fetch_ready_registered & !reset;
  assign ring_out_valid = ring_out_valid_registered & !ring_reset;

  // SCAN
  assign scan_out = 8'd0;

endmodule
