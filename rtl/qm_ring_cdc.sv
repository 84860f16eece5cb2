// Ring request crossing between ring_clk and clk

module qm_ring_cdc (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        node_req_valid,
  input  logic        node_req_write,
  input  logic [15:0] node_req_addr,
  input  logic [31:0] node_req_data,
  output logic        node_rsp_valid,
  output logic [1:0]  node_rsp_status,
  output logic [63:0] node_rsp_data,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,
  output logic        core_req_valid,
  output logic        core_req_write,
  output logic [15:0] core_req_addr,
  output logic [31:0] core_req_data,
  output logic        core_cancel,
  input  logic        core_rsp_valid,
  input  logic [1:0]  core_rsp_status,
  input  logic [63:0] core_rsp_data
);

  localparam logic [1:0] STATUS_NOT_READY = 2'd3;

  // ring cycles after a ring reset before the first request crosses
  localparam int RING_SETTLE = 8;

  // clk cycles that the core keeps the ring in reset after the synchronizer
  localparam int CORE_SETTLE = 4;

  // ring side registers
  logic        ring_busy;
  logic        ring_launched;
  logic        request_toggle;
  logic [2:0]  request_tag;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_data;
  logic        ack_seen;
  logic [3:0]  ring_settle;
  logic        ack_sync;
  logic        core_ready_sync;
  logic        ack_event;
  logic        ack_match;
  logic [2:0]  next_tag;

  // core side registers
  logic        core_ready;
  logic        request_sync;
  logic        ring_alive_sync;
  logic [2:0]  core_settle;
  logic        ring_active;
  logic        request_seen;
  logic        request_event;
  logic        core_pending;
  logic [2:0]  core_tag;
  logic        ack_toggle;
  logic [2:0]  ack_tag;
  logic [1:0]  ack_status;
  logic [63:0] ack_data;

  // synchronizers
  qm_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ring_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  qm_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  qm_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  qm_sync #(.WIDTH(1)) u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_alive_sync)
  );

  // Tags run from 1 to 7. The core side resets its tag to 0, so an
  // acknowledge toggled by a core reset never matches a request.
  assign next_tag = (request_tag == 3'd7) ? 3'd1 : request_tag + 3'd1;

  assign ack_event = ack_sync != ack_seen;
  assign ack_match = ring_busy && ring_launched && ack_tag == request_tag;

  // ring side: hold one request and wait for its completion
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_busy <= 1'b0;
      ring_launched <= 1'b0;
      request_toggle <= 1'b0;
      request_tag <= 3'd1;
      ring_settle <= 4'(RING_SETTLE);
      node_rsp_valid <= 1'b0;
    end else begin
      node_rsp_valid <= 1'b0;
      if (ring_settle != '0) begin
        ring_settle <= ring_settle - 4'd1;
      end

      if (node_req_valid) begin
        ring_busy <= 1'b1;
        ring_launched <= 1'b0;
      end else if (ring_busy && !core_ready_sync) begin
        // answer for a core that is in reset or initializing
        ring_busy <= 1'b0;
        node_rsp_valid <= 1'b1;
        node_rsp_status <= STATUS_NOT_READY;
      end else if (ring_busy && !ring_launched && ring_settle == '0) begin
        ring_launched <= 1'b1;
        request_toggle <= !request_toggle;
        request_tag <= next_tag;
      end else if (ack_event && ack_match) begin
        ring_busy <= 1'b0;
        node_rsp_valid <= 1'b1;
        node_rsp_status <= ack_status;
        node_rsp_data <= ack_data;
      end
    end
  end

  // Follow the acknowledge during a ring reset and the settling time, so a
  // completion of a request from before the reset is absorbed.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || ring_settle != '0 || ack_event) begin
      ack_seen <= ack_sync;
    end
  end

  // hold the request stable while its toggle crosses
  always_ff @(posedge ring_clk) begin
    if (node_req_valid) begin
      hold_write <= node_req_write;
      hold_addr <= node_req_addr;
      hold_data <= node_req_data;
    end
  end

  // core side: ready state for the ring side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done;
    end
  end

  // Keep the ring in reset for a few more cycles, so the toggle cleared by a
  // ring reset has crossed before requests are taken again.
  always_ff @(posedge clk) begin
    if (!rst_n || !ring_alive_sync) begin
      core_settle <= 3'(CORE_SETTLE);
    end else if (core_settle != '0) begin
      core_settle <= core_settle - 3'd1;
    end
  end

  assign ring_active = ring_alive_sync && core_settle == '0;
  assign core_cancel = !ring_active;

  // Follow the request toggle at all times. A toggle seen in reset or while
  // the ring is inactive is absorbed, and the ring side answers it.
  assign request_event = request_sync != request_seen;

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  // core side: pass a request on and collect its completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req_valid <= 1'b0;
      core_pending <= 1'b0;
      core_tag <= 3'd0;
      ack_toggle <= 1'b0;
      ack_tag <= 3'd0;
    end else begin
      core_req_valid <= 1'b0;

      if (!ring_active) begin
        core_pending <= 1'b0;
      end else if (request_event) begin
        core_tag <= request_tag;
        if (core_ready) begin
          core_req_valid <= 1'b1;
          core_pending <= 1'b1;
        end else begin
          ack_toggle <= !ack_toggle;
          ack_tag <= request_tag;
          ack_status <= STATUS_NOT_READY;
        end
      end else if (core_pending && core_rsp_valid) begin
        core_pending <= 1'b0;
        ack_toggle <= !ack_toggle;
        ack_tag <= core_tag;
        ack_status <= core_rsp_status;
        ack_data <= core_rsp_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_event) begin
      core_req_write <= hold_write;
      core_req_addr <= hold_addr;
      core_req_data <= hold_data;
    end
  end

endmodule
