// ============================================================================
// strand_tag_hazard.sv : issue checks of one candidate request
// ============================================================================
module strand_tag_hazard
  import strand_pkg::*;
(
  input  logic [3:0]           opcode,
  input  logic [SET_BITS-1:0]  set,
  input  logic                 merge_match,
  input  logic                 merge_waiting,
  input  logic                 merge_room,
  input  logic                 miss_room,
  input  logic                 busy_valid [2],
  input  logic [SET_BITS-1:0]  busy_set   [2],
  input  logic [3:0]           room,
  output logic                 ready,
  output logic                 joining,
  output logic [1:0]           need
);

  logic read;
  logic full;
  logic partial;
  logic resource;
  logic set_busy;

  assign read    = opcode == OP_READ;
  assign full    = opcode == OP_WRITE_FULL;
  assign partial = opcode == OP_WRITE_PART;

  // Write or fill of the set ahead
  assign set_busy = (busy_valid[0] && busy_set[0] == set) || (busy_valid[1] && busy_set[1] == set);

  // A write to a line whose merge entry waits for its fill joins the entry
  assign joining = (full || partial) && merge_match && merge_waiting;
  assign need = joining ? 2'd0 : 2'd1;

  always_comb begin
    if (joining) begin
      resource = 1'b1;
    end else if (read) begin
      resource = !merge_match && miss_room;
    end else if (full) begin
      resource = !merge_match;
    end else if (partial) begin
      resource = !merge_match && merge_room;
    end else begin
      resource = 1'b0;
    end
  end

  assign ready = resource && !set_busy && room >= 4'(need);

endmodule
