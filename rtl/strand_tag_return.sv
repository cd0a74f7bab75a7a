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
  logic                    stage_push [3];
  logic [OUT_HDR_BITS-1:0] stage_hdr  [3];
  logic [ID_BITS-1:0]      stage_id   [3];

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
    stage_hdr[0] <= dispatch_hdr;
    stage_id[0]  <= dispatch_id;
    for (int s = 1; s < 3; s++) begin
      stage_hdr[s] <= stage_hdr[s - 1];
      stage_id[s]  <= stage_id[s - 1];
    end
  end

  // Push at return. At most one bank returns a line in a cycle, so the read
  // buses are merged by their valids and no bank select crosses the die.
  logic                 return_err;
  logic                 bank_returns;
  logic [DATA_BITS-1:0] bank_data;

  assign return_err   = |(rd_valid & rd_err);
  assign bank_returns = |rd_valid;
  assign push_valid   = stage_push[2];

  always_comb begin
    bank_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_data = bank_data | (rd_data[b] & {DATA_BITS{rd_valid[b]}});
    end
  end

  always_comb begin
    push_hdr              = stage_hdr[2];
    push_hdr[OUT_ERR_BIT] = stage_hdr[2][OUT_ERR_BIT] || return_err;
    if (bank_returns) begin
      push_data = bank_data;
    end else begin
      push_data = {{(DATA_BITS - ID_BITS){1'b0}}, stage_id[2]};
    end
  end

  // Data events
  assign data_fixed = |(rd_check & rd_fixed);
  assign data_lost  = |(rd_check & rd_err);
  assign poisoned   = |rd_poison;

  // Checks
  logic carries_line;

  assign carries_line = (stage_hdr[2][2:0] == MSG_DATA) || (stage_hdr[2][2:0] == MSG_WRITEBACK);

  assert property (@(posedge clk) disable iff (!rst_n) bank_returns |-> stage_push[2] && carries_line);
  assert property (@(posedge clk) disable iff (!rst_n) stage_push[2] && carries_line |-> bank_returns);
  assert property (@(posedge clk) disable iff (!rst_n) rd_valid != '0 |-> $onehot(rd_valid));

endmodule
