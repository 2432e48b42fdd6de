// Ring monitor bound into the bench, listing each packet sent to the block and each packet it returns.
module uoc_ring_monitor (
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic [7:0]  ring_in,
  input logic        ring_in_valid,
  input logic [7:0]  ring_out,
  input logic        ring_out_valid,
  input int unsigned cycle
);

  int unsigned edges = 0;
  int unsigned request_edge;
  int unsigned request_cycle;
  int unsigned response_edge;
  int unsigned response_cycle;
  bit [7:0]    request_bytes[$];
  bit [7:0]    response_bytes[$];

  function automatic string hex_bytes(bit [7:0] bytes[$]);
    string text;
    text = "";
    foreach (bytes[i]) begin
      text = {text, $sformatf(" %02h", bytes[i])};
    end
    return text;
  endfunction

  // Each line gives the ring_clk edge and the bench's core cycle at which the first byte was sampled.
  always @(posedge ring_clk) begin
    edges++;

    // SENT TO THE BLOCK
    if (ring_in_valid === 1'b1) begin
      if (request_bytes.size() == 0) begin
        request_edge = edges;
        request_cycle = cycle;
      end
      request_bytes.push_back(ring_in);
    end else if (request_bytes.size() != 0) begin
      $display("RING REQUEST %0d %0d%s", request_edge, request_cycle, hex_bytes(request_bytes));
      request_bytes.delete();
    end

    // RETURNED BY THE BLOCK
    // Bytes at edges with the ring reset low are left out, as the bench's own monitor leaves them out, since the
    // node's flops hold their start values until the first of those edges.
    if (ring_rst_n !== 1'b1) begin
      response_bytes.delete();
    end else if (ring_out_valid === 1'b1) begin
      if (response_bytes.size() == 0) begin
        response_edge = edges;
        response_cycle = cycle;
      end
      response_bytes.push_back(ring_out);
    end else if (response_bytes.size() != 0) begin
      $display("RING RESPONSE %0d %0d%s", response_edge, response_cycle, hex_bytes(response_bytes));
      response_bytes.delete();
    end
  end

endmodule

bind uoc_tb uoc_ring_monitor u_ring_monitor (
  .ring_clk       (ring_clk),
  .ring_rst_n     (ring_rst_n),
  .ring_in        (ring_in),
  .ring_in_valid  (ring_in_valid),
  .ring_out       (ring_out),
  .ring_out_valid (ring_out_valid),
  .cycle          (cycle)
);
