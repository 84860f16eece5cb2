// Configuration registers and ring request decode

module qm_config #(
  parameter int CLASSES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // requests from the crossing
  input  logic        core_req_valid,
  input  logic        core_req_write,
  input  logic [15:0] core_req_addr,
  input  logic [31:0] core_req_data,
  input  logic        core_cancel,
  output logic        core_rsp_valid,
  output logic [1:0]  core_rsp_status,
  output logic [63:0] core_rsp_data,

  // queue settings in the queue state
  output logic        cfg_queue_we,
  output logic [5:0]  cfg_queue_index,
  output logic [30:0] cfg_queue_wdata,
  output logic [5:0]  cfg_queue_rindex,
  input  logic [30:0] cfg_queue_settings,
  input  logic [13:0] cfg_queue_length,

  // counter reads
  output logic        count_read_valid,
  output logic        count_read_word,
  output logic [5:0]  count_read_queue,
  output logic        count_read_cancel,
  input  logic        count_read_done,
  input  logic [63:0] count_read_data,

  // global settings
  output logic [7:0]  cfg_pool_size,
  output logic [31:0] cfg_window,
  output logic [14:0] link_inject,
  input  logic        link_inject_done,
  output logic [15:0] free_inject,
  input  logic        free_inject_done,

  // status and error events
  input  logic        init_done,
  input  logic [13:0] free_count,
  input  logic [19:0] unfilled_reserves,
  input  logic        link_err_single,
  input  logic        link_err_double,
  input  logic [1:0]  link_err_bank,
  input  logic [10:0] link_err_row,
  input  logic        free_err_single,
  input  logic        free_err_double,
  input  logic [1:0]  free_err_bank,
  input  logic [7:0]  free_err_row,
  input  logic        rel_error,
  input  logic        unreported_drop
);

  localparam int QUEUES = 8 * CLASSES;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_DATA = 2'd1;
  localparam logic [1:0] STATUS_ADDR_ERROR = 2'd2;

  localparam logic [15:0] ADDR_POOL_SIZE = 16'h0200;
  localparam logic [15:0] ADDR_WINDOW = 16'h0201;
  localparam logic [15:0] ADDR_LINK_INJECT = 16'h0202;
  localparam logic [15:0] ADDR_FREE_INJECT = 16'h0203;
  localparam logic [15:0] ADDR_LINK_CORRECTED = 16'h0210;
  localparam logic [15:0] ADDR_LINK_DOUBLE = 16'h0211;
  localparam logic [15:0] ADDR_FREE_CORRECTED = 16'h0212;
  localparam logic [15:0] ADDR_FREE_DOUBLE = 16'h0213;
  localparam logic [15:0] ADDR_LAST_DOUBLE = 16'h0214;
  localparam logic [15:0] ADDR_RELEASE_ERRORS = 16'h0215;
  localparam logic [15:0] ADDR_UNREPORTED = 16'h0216;
  localparam logic [15:0] ADDR_FREE_COUNT = 16'h0217;
  localparam logic [15:0] ADDR_STATUS = 16'h0218;
  localparam logic [15:0] ADDR_UNFILLED = 16'h0219;

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_data;

  logic        queue_exists;
  logic        hit_settings;
  logic        hit_length;
  logic        hit_counter;
  logic        global_writable;
  logic        global_readable;
  logic [63:0] global_data;
  logic [2:0]  alpha_code;

  logic        wait_queue;
  logic        wait_queue_length;
  logic        wait_counter;

  logic [31:0] link_corrected;
  logic [31:0] link_double;
  logic [31:0] free_corrected;
  logic [31:0] free_double;
  logic [31:0] release_errors;
  logic [31:0] unreported_drops;
  logic [31:0] last_double;

  // register the request next to the registers it writes
  // The crossing's request registers sit far away, so a cycle of the slow ring is spent here.
  always_ff @(posedge clk) begin
    if (!rst_n || core_cancel) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= core_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (core_req_valid) begin
      req_write <= core_req_write;
      req_addr <= core_req_addr;
      req_data <= core_req_data;
    end
  end

  // decode the request
  assign queue_exists = 32'(req_addr[5:0]) < QUEUES;
  assign hit_settings = req_addr[15:6] == 10'h000 && queue_exists;
  assign hit_length = req_addr[15:6] == 10'h002 && queue_exists;
  assign hit_counter = req_addr[15:7] == 9'h002 && queue_exists;

  assign global_writable = req_addr[15:2] == 14'h0080;

  always_comb begin
    global_readable = 1'b1;
    global_data = '0;
    case (req_addr)
      ADDR_POOL_SIZE:      global_data[7:0] = cfg_pool_size;
      ADDR_WINDOW:         global_data[31:0] = cfg_window;
      ADDR_LINK_INJECT:    global_data[14:0] = link_inject;
      ADDR_FREE_INJECT:    global_data[15:0] = free_inject;
      ADDR_LINK_CORRECTED: global_data[31:0] = link_corrected;
      ADDR_LINK_DOUBLE:    global_data[31:0] = link_double;
      ADDR_FREE_CORRECTED: global_data[31:0] = free_corrected;
      ADDR_FREE_DOUBLE:    global_data[31:0] = free_double;
      ADDR_LAST_DOUBLE:    global_data[31:0] = last_double;
      ADDR_RELEASE_ERRORS: global_data[31:0] = release_errors;
      ADDR_UNREPORTED:     global_data[31:0] = unreported_drops;
      ADDR_FREE_COUNT:     global_data[13:0] = free_count;
      ADDR_STATUS:         global_data[0] = init_done;
      ADDR_UNFILLED:       global_data[19:0] = unfilled_reserves;
      default:             global_readable = 1'b0;
    endcase
  end

  // store alpha code 7 as 6
  assign alpha_code = (req_data[30:28] == 3'd7) ? 3'd6 : req_data[30:28];

  // answer requests
  always_ff @(posedge clk) begin
    if (!rst_n || core_cancel) begin
      core_rsp_valid <= 1'b0;
      wait_queue <= 1'b0;
      wait_counter <= 1'b0;
      count_read_valid <= 1'b0;
      cfg_queue_we <= 1'b0;
    end else begin
      core_rsp_valid <= 1'b0;
      count_read_valid <= 1'b0;
      cfg_queue_we <= 1'b0;

      if (req_valid) begin
        if (req_write) begin
          core_rsp_valid <= 1'b1;
          if (hit_settings) begin
            cfg_queue_we <= 1'b1;
            core_rsp_status <= STATUS_DONE;
          end else if (global_writable) begin
            core_rsp_status <= STATUS_DONE;
          end else begin
            core_rsp_status <= STATUS_ADDR_ERROR;
          end
        end else if (hit_settings || hit_length) begin
          wait_queue <= 1'b1;
        end else if (hit_counter) begin
          count_read_valid <= 1'b1;
          wait_counter <= 1'b1;
        end else begin
          core_rsp_valid <= 1'b1;
          core_rsp_data <= global_data;
          core_rsp_status <= global_readable ? STATUS_DATA : STATUS_ADDR_ERROR;
        end
      end

      if (wait_queue) begin
        wait_queue <= 1'b0;
        core_rsp_valid <= 1'b1;
        core_rsp_status <= STATUS_DATA;
        core_rsp_data <= wait_queue_length ? {50'd0, cfg_queue_length} : {33'd0, cfg_queue_settings};
      end

      if (wait_counter && count_read_done) begin
        wait_counter <= 1'b0;
        core_rsp_valid <= 1'b1;
        core_rsp_status <= STATUS_DATA;
        core_rsp_data <= count_read_data;
      end
    end
  end

  assign count_read_cancel = core_cancel;

  // register the queue index for the settings mux, which sits across the block
  always_ff @(posedge clk) begin
    if (req_valid) begin
      cfg_queue_rindex <= req_addr[5:0];
      cfg_queue_index <= req_addr[5:0];
      cfg_queue_wdata <= {alpha_code, req_data[27:0]};
      wait_queue_length <= hit_length;
      count_read_word <= req_addr[6];
      count_read_queue <= req_addr[5:0];
    end
  end

  // global settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pool_size <= 8'd16;
      cfg_window <= 32'd4096;
      link_inject <= '0;
      free_inject <= '0;
    end else begin
      // clear the enables once an injection is applied
      if (link_inject_done) begin
        link_inject[6] <= 1'b0;
        link_inject[14] <= 1'b0;
      end
      if (free_inject_done) begin
        free_inject[7] <= 1'b0;
        free_inject[15] <= 1'b0;
      end

      if (req_valid && req_write && !core_cancel) begin
        case (req_addr)
          ADDR_POOL_SIZE:   cfg_pool_size <= req_data[7:0];
          ADDR_WINDOW:      cfg_window <= req_data;
          ADDR_LINK_INJECT: link_inject <= {req_data[14:8], 1'b0, req_data[6:0]};
          ADDR_FREE_INJECT: free_inject <= req_data[15:0];
          default:          ;
        endcase
      end
    end
  end

  // error counters, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_corrected <= '0;
      link_double <= '0;
      free_corrected <= '0;
      free_double <= '0;
      release_errors <= '0;
      unreported_drops <= '0;
    end else begin
      if (link_err_single && link_corrected != '1) begin
        link_corrected <= link_corrected + 32'd1;
      end
      if (link_err_double && link_double != '1) begin
        link_double <= link_double + 32'd1;
      end
      if (free_err_single && free_corrected != '1) begin
        free_corrected <= free_corrected + 32'd1;
      end
      if (free_err_double && free_double != '1) begin
        free_double <= free_double + 32'd1;
      end
      if (rel_error && release_errors != '1) begin
        release_errors <= release_errors + 32'd1;
      end
      if (unreported_drop && unreported_drops != '1) begin
        unreported_drops <= unreported_drops + 32'd1;
      end
    end
  end

  // log the last double-bit error, the link memory first when both come at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_double <= '0;
    end else if (link_err_double) begin
      last_double <= {1'b1, 1'b0, 17'd0, link_err_bank, link_err_row};
    end else if (free_err_double) begin
      last_double <= {1'b1, 1'b1, 17'd0, free_err_bank, 3'd0, free_err_row};
    end
  end

endmodule
