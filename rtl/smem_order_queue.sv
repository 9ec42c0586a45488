// Acceptance order of requests and fills, one bit per queued item (1 for a
// fill), oldest in entry 0. A fill and a request accepted on one edge are
// recorded fill first.
module smem_order_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic push_fill,
  input  logic push_request,
  input  logic pop,
  output logic head_is_fill,
  output logic empty
);

  logic [3:0] is_fill;
  logic [3:0] shifted;
  logic [3:0] is_fill_next;
  logic [2:0] count;
  logic [2:0] remaining;
  logic [2:0] count_next;

  // Entries above the count are kept at zero, so a request needs no write.
  assign shifted = pop ? {1'b0, is_fill[3:1]} : is_fill;
  assign remaining = count - {2'b00, pop};
  assign count_next = remaining + {2'b00, push_fill} + {2'b00, push_request};

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    assign is_fill_next[entry] = shifted[entry] || (push_fill && (remaining == 3'(entry)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_fill <= 4'd0;
      count <= 3'd0;
    end else begin
      is_fill <= is_fill_next;
      count <= count_next;
    end
  end

  assign head_is_fill = is_fill[0];
  assign empty = count == 3'd0;

  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) pop |-> !empty);
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) count <= 3'd4);

endmodule
