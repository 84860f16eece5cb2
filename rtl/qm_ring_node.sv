// Configuration ring node

module qm_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_header,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_header,
  output logic [31:0] ring_out_data,

  // requests to the crossing
  output logic        node_req_valid,
  output logic        node_req_write,
  output logic [15:0] node_req_addr,
  output logic [31:0] node_req_data,
  input  logic        node_rsp_valid,
  input  logic [1:0]  node_rsp_status,
  input  logic [63:0] node_rsp_data
);

  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_READ = 4'd2;
  localparam logic [3:0] KIND_WRITE_DONE = 4'd8;
  localparam logic [3:0] KIND_READ_DATA = 4'd9;
  localparam logic [3:0] KIND_BUSY = 4'd10;
  localparam logic [3:0] KIND_NOT_READY = 4'd11;
  localparam logic [3:0] KIND_ADDR_ERROR = 4'd12;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_DATA = 2'd1;
  localparam logic [1:0] STATUS_ADDR_ERROR = 2'd2;

  // framing of the incoming stream
  logic [1:0]  frame_left;
  logic        frame_taken;
  logic        in_header;
  logic        in_data;
  logic [3:0]  in_kind;
  logic [4:0]  in_hops;
  logic        in_request;
  logic        take_header;
  logic        take_data;
  logic        take;
  logic        in_idle;
  logic [31:0] in_forward;
  logic [1:0]  in_length;

  // delay line
  logic        a_valid;
  logic        a_header;
  logic [31:0] a_data;
  logic        b_valid;
  logic        b_header;
  logic [31:0] b_data;
  logic        c_valid;
  logic        c_header;
  logic [31:0] c_data;

  // request capture
  logic        capture_write;
  logic [2:0]  capture_tag;
  logic [15:0] capture_addr;
  logic [31:0] capture_data;
  logic        capture_done;

  // responses
  logic        owed;
  logic [2:0]  owed_tag;
  logic [15:0] owed_addr;
  logic        answer_pending;
  logic [3:0]  answer_kind;
  logic [63:0] answer_data;
  logic        busy_pending;
  logic [2:0]  busy_tag;
  logic [15:0] busy_addr;
  logic [1:0]  emit_left;
  logic [31:0] emit_next;
  logic [31:0] emit_last;
  logic        answer_fits;
  logic        answer_start;
  logic        busy_start;
  logic        busy_accept;
  logic [3:0]  status_kind;

  // classify the incoming word
  assign in_header = ring_in_valid && ring_in_header;
  assign in_data = ring_in_valid && !ring_in_header && frame_left != 2'd0;
  assign in_kind = ring_in_data[31:28];
  assign in_hops = ring_in_data[27:23];
  assign in_request = in_kind == KIND_WRITE || in_kind == KIND_READ;

  assign take_header = in_header && in_request && in_hops == 5'd0;
  assign take_data = in_data && frame_taken;
  assign take = take_header || take_data;
  assign in_idle = !ring_in_valid || take;

  always_comb begin
    case (in_kind)
      KIND_WRITE:     in_length = 2'd1;
      KIND_READ_DATA: in_length = 2'd2;
      default:        in_length = 2'd0;
    endcase
  end

  // lower the hop count of requests for other slices
  always_comb begin
    in_forward = ring_in_data;
    if (in_header && in_request) begin
      in_forward[27:23] = in_hops - 5'd1;
    end
  end

  // A header or an idle slot ends the open frame, so a write that lost its
  // data word is dropped. Data words outside a frame only pass through.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_in_valid) begin
      frame_left <= '0;
      frame_taken <= 1'b0;
    end else if (in_header) begin
      frame_left <= in_length;
      frame_taken <= take_header;
    end else if (in_data) begin
      frame_left <= frame_left - 2'd1;
    end
  end

  // delay line, the taken slots leave idle
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      a_valid <= 1'b0;
      a_header <= 1'b0;
      a_data <= '0;
      b_valid <= 1'b0;
      b_header <= 1'b0;
      b_data <= '0;
    end else begin
      a_valid <= ring_in_valid && !take;
      a_header <= in_header && !take;
      a_data <= in_forward;
      b_valid <= a_valid;
      b_header <= a_header;
      b_data <= a_data;
    end
  end

  // capture a request addressed to this slice
  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      capture_write <= in_kind == KIND_WRITE;
      capture_tag <= ring_in_data[22:20];
      capture_addr <= ring_in_data[15:0];
    end
    if (take_data) begin
      capture_data <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      capture_done <= 1'b0;
    end else begin
      capture_done <= (take_header && in_kind == KIND_READ) || take_data;
    end
  end

  // A busy answer can wait behind the one that leaves in this cycle.
  assign busy_accept = capture_done && owed && (!busy_pending || busy_start);

  // pass the request on, or answer busy while a response is owed
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      node_req_valid <= 1'b0;
      owed <= 1'b0;
      busy_pending <= 1'b0;
    end else begin
      node_req_valid <= 1'b0;

      if (capture_done && !owed) begin
        node_req_valid <= 1'b1;
        owed <= 1'b1;
      end

      if (busy_accept) begin
        busy_pending <= 1'b1;
      end else if (busy_start) begin
        busy_pending <= 1'b0;
      end

      // release the owed response with its last word
      if (answer_start && answer_kind != KIND_READ_DATA) begin
        owed <= 1'b0;
      end else if (emit_left == 2'd1) begin
        owed <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (capture_done && !owed) begin
      node_req_write <= capture_write;
      node_req_addr <= capture_addr;
      node_req_data <= capture_data;
      owed_tag <= capture_tag;
      owed_addr <= capture_addr;
    end
    if (busy_accept) begin
      busy_tag <= capture_tag;
      busy_addr <= capture_addr;
    end
  end

  // keep the response until it fits into the stream
  always_comb begin
    case (node_rsp_status)
      STATUS_DONE:       status_kind = KIND_WRITE_DONE;
      STATUS_DATA:       status_kind = KIND_READ_DATA;
      STATUS_ADDR_ERROR: status_kind = KIND_ADDR_ERROR;
      default:           status_kind = KIND_NOT_READY;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      answer_pending <= 1'b0;
    end else if (node_rsp_valid) begin
      answer_pending <= 1'b1;
    end else if (answer_start) begin
      answer_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (node_rsp_valid) begin
      answer_kind <= status_kind;
      answer_data <= node_rsp_data;
    end
  end

  // A response starts when the slots in stage B, stage A and at the input
  // are idle, as many as it has words. The delay line shows all three.
  assign answer_fits = (answer_kind == KIND_READ_DATA) ? !b_valid && !a_valid && in_idle : !b_valid;
  assign answer_start = answer_pending && emit_left == 2'd0 && answer_fits;
  assign busy_start = busy_pending && emit_left == 2'd0 && !answer_start && !b_valid;

  // insert responses on the way out
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      emit_left <= '0;
      c_valid <= 1'b0;
      c_header <= 1'b0;
      c_data <= '0;
    end else if (emit_left != 2'd0) begin
      emit_left <= emit_left - 2'd1;
      c_valid <= 1'b1;
      c_header <= 1'b0;
      c_data <= emit_next;
    end else if (answer_start) begin
      emit_left <= (answer_kind == KIND_READ_DATA) ? 2'd2 : 2'd0;
      c_valid <= 1'b1;
      c_header <= 1'b1;
      c_data <= {answer_kind, 5'd0, owed_tag, 4'd0, owed_addr};
    end else if (busy_start) begin
      c_valid <= 1'b1;
      c_header <= 1'b1;
      c_data <= {KIND_BUSY, 5'd0, busy_tag, 4'd0, busy_addr};
    end else begin
      c_valid <= b_valid;
      c_header <= b_header;
      c_data <= b_data;
    end
  end

  // Register the port once more, so that every forwarded word leaves on the
  // third edge after the one that took it in.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_header <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= c_valid;
      ring_out_header <= c_header;
      ring_out_data <= c_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer_start) begin
      emit_next <= answer_data[63:32];
      emit_last <= answer_data[31:0];
    end else if (emit_left != 2'd0) begin
      emit_next <= emit_last;
    end
  end

endmodule
