// Tomura-QM dequeue port

module qm_dequeue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // dequeue request port
  input  logic        deq_valid,
  input  logic [5:0]  deq_queue,
  output logic        deq_ready,

  // cell port
  output logic        cell_valid,
  output logic        cell_none,
  output logic [12:0] cell_ptr,
  output logic [8:0]  cell_bytes,
  output logic        cell_first,
  output logic        cell_last,
  output logic        cell_ce,
  output logic [5:0]  cell_queue,

  // request to the queue state
  output logic        deq_req_valid,
  output logic [5:0]  deq_req_queue,
  input  logic        deq_resp_none,
  input  logic [24:0] deq_resp_cell,

  // link status
  input  logic        link_queue_full,
  input  logic        link_err_now,
  input  logic        link_fix_valid,
  input  logic        link_fix_double,
  input  logic        link_fix_chained,
  input  logic [24:0] link_fix_word
);

  // Five stages behind the request register bring the response to the
  // port register six edges after the request.
  localparam int STAGES = 5;

  // A response is held as {none, queue, cell}.
  typedef logic [31:0] response_t;

  // register the ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_ready <= 1'b0;
    end else begin
      deq_ready <= core_ready & ~link_queue_full & ~link_err_now;
    end
  end

  // A repair cycle uses the head select, so the request register keeps its
  // request. The ready is low in that cycle, so nothing new arrives.
  logic deq_op;

  assign deq_op = deq_req_valid & ~link_fix_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_req_valid <= 1'b0;
      deq_req_queue <= 6'd0;
    end else if (!link_fix_valid) begin
      deq_req_valid <= deq_valid & deq_ready;
      deq_req_queue <= deq_queue;
    end
  end

  // delay the response
  logic [STAGES-1:0] stage_valid;
  response_t [STAGES-1:0] stage_response;
  response_t first_response;
  response_t fixed_response;
  logic fix_here;

  assign first_response = deq_resp_none ? {1'b1, deq_req_queue, 25'd0}
                                        : {1'b0, deq_req_queue, deq_resp_cell};

  // A request that took its head from a word found bad gets the corrected
  // cell, or no cell when the word could not be corrected.
  assign fix_here = link_fix_valid & link_fix_chained & stage_valid[0] & ~stage_response[0][31];

  always_comb begin
    fixed_response = stage_response[0];
    if (fix_here) begin
      if (link_fix_double) begin
        fixed_response = {1'b1, stage_response[0][30:25], 25'd0};
      end else begin
        fixed_response = {1'b0, stage_response[0][30:25], link_fix_word};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], deq_op};
    end
  end

  always_ff @(posedge clk) begin
    stage_response[0] <= first_response;
    stage_response[1] <= fixed_response;
    for (int i = 2; i < STAGES; i++) begin
      stage_response[i] <= stage_response[i - 1];
    end
  end

  // load the port register
  response_t last_response;

  assign last_response = stage_response[STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      cell_none <= 1'b0;
      cell_queue <= 6'd0;
      cell_ptr <= 13'd0;
      cell_bytes <= 9'd0;
      cell_first <= 1'b0;
      cell_last <= 1'b0;
      cell_ce <= 1'b0;
    end else begin
      cell_valid <= stage_valid[STAGES-1];
      if (stage_valid[STAGES-1]) begin
        cell_none <= last_response[31];
        cell_queue <= last_response[30:25];
        cell_ce <= last_response[24];
        cell_last <= last_response[23];
        cell_first <= last_response[22];
        cell_bytes <= last_response[21:13];
        cell_ptr <= last_response[12:0];
      end
    end
  end

endmodule
