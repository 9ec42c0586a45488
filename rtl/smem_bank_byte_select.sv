// One byte lane of a bank's write crossbar: the highest candidate slot wins.
module smem_bank_byte_select
  import smem_pkg::*;
(
  input  logic [SLOTS-1:0]   candidate,
  input  logic [SLOTS*8-1:0] slot_bytes,
  output logic               valid,
  output logic [7:0]         selected
);

  // Binary tree in heap order: node i has the lower slots under child 2i+1
  // and the higher slots under child 2i+2, and slot s is leaf SLOTS-1+s.
  // Each stage passes on its upper child when that child has a candidate.
  localparam int NODES = 2 * SLOTS - 1;

  logic [NODES-1:0]      node_valid;
  logic [NODES-1:0][7:0] node_byte;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      node_valid[SLOTS-1+s] = candidate[s];
      node_byte[SLOTS-1+s] = slot_bytes[8*s +: 8];
    end

    for (int i = SLOTS - 2; i >= 0; i--) begin
      node_valid[i] = node_valid[2*i+2] | node_valid[2*i+1];
      node_byte[i] = node_valid[2*i+2] ? node_byte[2*i+2] : node_byte[2*i+1];
    end
  end

  assign valid = node_valid[0];
  assign selected = node_byte[0];

endmodule
