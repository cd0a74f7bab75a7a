// ============================================================================
// strand_tag_return.sv : bank-side stages and the egress push
// ============================================================================
module strand_tag_return
  import strand_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Message of the operation in dispatch
  input  logic                    dispatch_push,
  input  logic [OUT_HDR_BITS-1:0] dispatch_hdr,
  input  logic [ID_BITS-1:0]      dispatch_id,

  // Bank read buses
  input  logic [BANKS-1:0]        rd_valid,
  input  logic [DATA_BITS-1:0]    rd_data [BANKS],
  input  logic [BANKS-1:0]        rd_check,
  input  logic [BANKS-1:0]        rd_fixed,
  input  logic [BANKS-1:0]        rd_err,
  input  logic [BANKS-1:0]        rd_poison,

  // Egress, a cycle ahead of its push
  output logic                    return_push,
  output logic [OUT_HDR_BITS-1:0] return_hdr,
  output logic [ID_BITS-1:0]      return_id,
  output logic                    bank_returns,
  output logic                    bank_err,
  output logic [DATA_BITS-1:0]    bank_data,

  // Events
  output logic                    data_fixed,
  output logic                    data_lost,
  output logic                    poisoned
);

  // Access (a) and read (r) stages. The return stage (t) is the egress's
  // own input register, in the east column.
  logic                    stage_push [2];
  logic [OUT_HDR_BITS-1:0] stage_hdr  [2];
  logic [ID_BITS-1:0]      stage_id   [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_push[0] <= 1'b0;
      stage_push[1] <= 1'b0;
    end else begin
      stage_push[0] <= dispatch_push;
      stage_push[1] <= stage_push[0];
    end
  end

  always_ff @(posedge clk) begin
    stage_hdr[0] <= dispatch_hdr;
    stage_id[0]  <= dispatch_id;
    stage_hdr[1] <= stage_hdr[0];
    stage_id[1]  <= stage_id[0];
  end

  assign return_push = stage_push[1];
  assign return_hdr  = stage_hdr[1];
  assign return_id   = stage_id[1];

  // Read buses. At most one bank returns a line in a cycle, so the buses are
  // merged by their valids and no bank select crosses the die. The banks
  // that face each other across the spine (0 over 2 in the west, 1 over 3 in
  // the east) are merged first, beside their pins, and then the west pair
  // with the east pair, so that one wire a bit runs east of the vertical
  // channel.
  assign bank_err     = |(rd_valid & rd_err);
  assign bank_returns = |rd_valid;

  (* keep *) logic [DATA_BITS-1:0] west_data;
  (* keep *) logic [DATA_BITS-1:0] east_data;

  assign west_data = (rd_data[0] & {DATA_BITS{rd_valid[0]}}) | (rd_data[2] & {DATA_BITS{rd_valid[2]}});
  assign east_data = (rd_data[1] & {DATA_BITS{rd_valid[1]}}) | (rd_data[3] & {DATA_BITS{rd_valid[3]}});
  assign bank_data = west_data | east_data;

  // Data events
  assign data_fixed = |(rd_check & rd_fixed);
  assign data_lost  = |(rd_check & rd_err);
  assign poisoned   = |rd_poison;

  // Assertions wait for a first reset, because a random start state
  // breaks them before the synchronized reset arrives.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) rd_valid != '0 |-> $onehot(rd_valid));

endmodule
