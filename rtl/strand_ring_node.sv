// ============================================================================
// strand_ring_node.sv : register ring stop and core handshake
// ============================================================================
module strand_ring_node
  import strand_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        core_in_reset,
  output logic        access_request,
  output logic        access_write,
  output logic [5:0]  access_register,
  output logic [15:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [15:0] access_read_data,
  input  logic        access_no_register
);

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_DATA,
    NODE_START,
    NODE_WAIT,
    NODE_HEADER,
    NODE_TAIL
  } node_state_t;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic core_reset_sync;
  logic acknowledge_sync;

  strand_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_in_reset),
    .sync_out (core_reset_sync)
  );

  // Reset to 1 so that after a ring reset no request starts until the
  // acknowledge of a handshake that the reset cut is seen low.
  strand_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (access_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // ==========================================================================
  // Input stage and packet framing
  // ==========================================================================

  logic        flit_valid;
  logic [15:0] flit;
  logic        expect_data;
  logic        forward_packet;
  logic        take_packet;
  logic        is_header;
  logic        is_data;
  logic        for_node;
  logic        forward_header;
  logic        forward_data;
  logic        take_data;
  node_state_t state;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    flit <= ring_in_data;
  end

  assign is_header = flit_valid && !expect_data;
  assign is_data   = flit_valid && expect_data;

  assign for_node       = is_header && !flit[RING_RESP_BIT] && (flit[15:RING_HOP_LSB] == '0);
  assign forward_header = is_header && !for_node;
  assign forward_data   = is_data && forward_packet;
  assign take_data      = is_data && take_packet;

  // A request for this node that arrives while one is in progress is
  // removed without a response.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expect_data    <= 1'b0;
      forward_packet <= 1'b0;
      take_packet    <= 1'b0;
    end else begin
      expect_data    <= is_header;
      forward_packet <= forward_header;
      take_packet    <= for_node && (state == NODE_IDLE);
    end
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  logic        is_scratch;
  logic [15:0] scratch;
  logic [15:0] scratch_next;
  logic [1:0]  response_status;
  logic [15:0] response_data;
  logic        send_header;
  logic        send_tail;
  logic        slot_free;

  assign is_scratch   = (access_register == REG_SCRATCH);
  assign scratch_next = access_write ? flit : scratch;

  // A response needs two free output cycles: no forwarded flit now and
  // none arriving, since that one would leave in the cycle after.
  assign slot_free   = !forward_header && !forward_data && !ring_in_valid;
  assign send_header = (state == NODE_HEADER) && slot_free;
  assign send_tail   = (state == NODE_TAIL);

  // Request fields
  always_ff @(posedge ring_clk) begin
    if (for_node && (state == NODE_IDLE)) begin
      access_write    <= flit[RING_WRITE_BIT];
      access_register <= flit[RING_REG_LSB +: 6];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_data) begin
      access_write_data <= flit;
    end
  end

  // Scratch register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= '0;
    end else if (take_data && is_scratch) begin
      scratch <= scratch_next;
    end
  end

  // Access sequence. After a ring reset the first request starts at least
  // seven ring cycles after the cut one fell, and by then the core has
  // raised the acknowledge of a cut request that it caught. This holds
  // only while clk is faster than ring_clk.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state          <= NODE_IDLE;
      access_request <= 1'b0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (for_node) begin
            state <= NODE_DATA;
          end
        end
        NODE_DATA: begin
          if (!take_data) begin
            state <= NODE_IDLE;
          end else if (is_scratch || core_reset_sync) begin
            state <= NODE_HEADER;
          end else begin
            state <= NODE_START;
          end
        end
        NODE_START: begin
          if (core_reset_sync) begin
            state <= NODE_HEADER;
          end else if (!acknowledge_sync) begin
            state          <= NODE_WAIT;
            access_request <= 1'b1;
          end
        end
        NODE_WAIT: begin
          if (acknowledge_sync || core_reset_sync) begin
            state          <= NODE_HEADER;
            access_request <= 1'b0;
          end
        end
        NODE_HEADER: begin
          if (send_header) begin
            state <= NODE_TAIL;
          end
        end
        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  // Response. An acknowledge seen together with the core reset still
  // completes, because the core captured its read data before the reset.
  always_ff @(posedge ring_clk) begin
    case (state)
      NODE_DATA: begin
        if (is_scratch) begin
          response_status <= RING_OK;
          response_data   <= scratch_next;
        end else begin
          response_status <= RING_IN_RESET;
          response_data   <= '0;
        end
      end
      NODE_START: begin
        response_status <= RING_IN_RESET;
        response_data   <= '0;
      end
      NODE_WAIT: begin
        if (acknowledge_sync) begin
          response_status <= access_no_register ? RING_NO_REG : RING_OK;
          response_data   <= access_read_data;
        end else begin
          response_status <= RING_IN_RESET;
          response_data   <= '0;
        end
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  logic [15:0] forward_flit;

  // Requests lose one hop, responses pass unchanged
  always_comb begin
    forward_flit = flit;
    if (forward_header && !flit[RING_RESP_BIT]) begin
      forward_flit[15:RING_HOP_LSB] = flit[15:RING_HOP_LSB] - 1'b1;
    end
  end

  // The valid falls with the reset itself, as its flop clears only at the
  // next edge
  logic out_valid_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= forward_header || forward_data || send_header || send_tail;
    end
  end

  assign ring_out_valid = out_valid_q && ring_rst_n;

  always_ff @(posedge ring_clk) begin
    if (send_header) begin
      ring_out_data <= {6'd0, access_write, 1'b1, access_register, response_status};
    end else if (send_tail) begin
      ring_out_data <= response_data;
    end else begin
      ring_out_data <= forward_flit;
    end
  end

endmodule
