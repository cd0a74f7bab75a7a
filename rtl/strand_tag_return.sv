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
  input  logic                    dispatch_from_bank,
  input  logic [1:0]              dispatch_bank,

  // Bank read buses
  input  logic [BANKS-1:0]        rd_valid,
  input  logic [DATA_BITS-1:0]    rd_data [BANKS],
  input  logic [BANKS-1:0]        rd_check,
  input  logic [BANKS-1:0]        rd_fixed,
  input  logic [BANKS-1:0]        rd_err,
  input  logic [BANKS-1:0]        rd_poison,

  // Egress
  output logic                    push_valid,
  output logic [OUT_HDR_BITS-1:0] push_hdr,
  output logic [DATA_BITS-1:0]    push_data,

  // Events
  output logic                    data_fixed,
  output logic                    data_lost,
  output logic                    poisoned
);

  // Access (a), read (r) and return (t) stages
  logic                    stage_push      [3];
  logic [OUT_HDR_BITS-1:0] stage_hdr       [3];
  logic [ID_BITS-1:0]      stage_id        [3];
  logic                    stage_from_bank [3];
  logic [1:0]              stage_bank      [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        stage_push[s] <= 1'b0;
      end
    end else begin
      stage_push[0] <= dispatch_push;
      stage_push[1] <= stage_push[0];
      stage_push[2] <= stage_push[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_hdr[0]       <= dispatch_hdr;
    stage_id[0]        <= dispatch_id;
    stage_from_bank[0] <= dispatch_from_bank;
    stage_bank[0]      <= dispatch_bank;
    for (int s = 1; s < 3; s++) begin
      stage_hdr[s]       <= stage_hdr[s - 1];
      stage_id[s]        <= stage_id[s - 1];
      stage_from_bank[s] <= stage_from_bank[s - 1];
      stage_bank[s]      <= stage_bank[s - 1];
    end
  end

  // Push at return
  logic return_err;

  assign return_err = stage_from_bank[2] && rd_err[stage_bank[2]];
  assign push_valid = stage_push[2];

  always_comb begin
    push_hdr              = stage_hdr[2];
    push_hdr[OUT_ERR_BIT] = stage_hdr[2][OUT_ERR_BIT] || return_err;
    if (stage_from_bank[2]) begin
      push_data = rd_data[stage_bank[2]];
    end else begin
      push_data = {{(DATA_BITS - ID_BITS){1'b0}}, stage_id[2]};
    end
  end

  // Data events
  assign data_fixed = |(rd_check & rd_fixed);
  assign data_lost  = |(rd_check & rd_err);
  assign poisoned   = |rd_poison;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n)
    stage_push[2] && stage_from_bank[2] |-> rd_valid[stage_bank[2]]);
  assert property (@(posedge clk) disable iff (!rst_n) rd_valid != '0 |-> $onehot(rd_valid));

endmodule
