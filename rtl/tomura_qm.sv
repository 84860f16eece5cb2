// Tomura-QM admission and queue manager
module tomura_qm #(
  parameter int CLASSES = 8
) (
  // clocks, resets and test
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [8:0]              scan_in,
  output logic [8:0]              scan_out,

  // enqueue descriptor
  input  logic                    enq_valid,
  output logic                    enq_ready,
  input  logic [5:0]              enq_queue,
  input  logic                    enq_first,
  input  logic                    enq_last,
  input  logic [8:0]              enq_cell_bytes,
  input  logic [13:0]             enq_pkt_bytes,
  input  logic                    enq_ecn,
  input  logic [31:0]             enq_flow,

  // pointer response
  output logic                    ptr_valid,
  output logic [12:0]             ptr_cell,
  output logic                    ptr_discard,

  // dequeue request
  input  logic                    deq_valid,
  output logic                    deq_ready,
  input  logic [5:0]              deq_queue,

  // cell response
  output logic                    cell_valid,
  output logic                    cell_none,
  output logic [12:0]             cell_ptr,
  output logic [8:0]              cell_bytes,
  output logic                    cell_first,
  output logic                    cell_last,
  output logic                    cell_ce,
  output logic [5:0]              cell_queue,

  // release lanes
  output logic                    rel_ready,
  input  logic                    rel_egress_valid,
  input  logic [12:0]             rel_egress_ptr,
  input  logic                    rel_mirror_valid,
  input  logic [12:0]             rel_mirror_ptr,

  // drop report
  output logic                    drop_valid,
  output logic [12:0]             drop_ptr,
  output logic [5:0]              drop_queue,
  output logic [13:0]             drop_bytes,
  output logic                    drop_reason,

  // queue status
  output logic [8*CLASSES-1:0]    qstat_nonempty,

  // configuration ring
  input  logic                    ring_in_valid,
  input  logic                    ring_in_header,
  input  logic [31:0]             ring_in_data,
  output logic                    ring_out_valid,
  output logic                    ring_out_header,
  output logic [31:0]             ring_out_data
);

  localparam int QUEUES = 8 * CLASSES;

  logic core_rst_n;
  logic ring_domain_rst_n;
  logic core_ready;
  logic free_init_done;
  logic cache_init_done;
  logic count_init_done;

  // Synchronize resets
  qm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  qm_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_domain_rst_n)
  );

  assign core_ready = free_init_done & cache_init_done & count_init_done;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Admission reads and appends
  logic [5:0]  adm_queue;
  logic [13:0] adm_length;
  logic [13:0] adm_reserve;
  logic [13:0] adm_ecn_threshold;
  logic [2:0]  adm_alpha;
  logic [19:0] unfilled_reserves;
  logic        app_valid;
  logic [5:0]  app_queue;
  logic [12:0] app_ptr;
  logic [8:0]  app_bytes;
  logic        app_first;
  logic        app_last;
  logic        app_ce;
  logic [13:0] app_new_length;

  // Counter events
  logic        cnt_valid;
  logic        cnt_word;
  logic [5:0]  cnt_queue;
  logic [13:0] cnt_bytes;
  logic        cnt_marked;
  logic [13:0] cnt_peak;
  logic        cnt_hold;

  // Allocation
  logic [13:0] free_count;
  logic        alloc_ready;
  logic [12:0] alloc_ptr;
  logic        alloc_take;
  logic        alloc_spare;
  logic        mirror_release;

  // Configuration
  logic [7:0]  cfg_pool_size;
  logic [31:0] cfg_window;
  logic        cfg_queue_we;
  logic [5:0]  cfg_queue_index;
  logic [30:0] cfg_queue_wdata;
  logic [5:0]  cfg_queue_rindex;
  logic [30:0] cfg_queue_settings;
  logic [13:0] cfg_queue_length;
  logic [14:0] link_inject;
  logic        link_inject_done;
  logic [15:0] free_inject;
  logic        free_inject_done;

  // Error reports
  logic        link_err_single;
  logic        link_err_double;
  logic [1:0]  link_err_bank;
  logic [10:0] link_err_row;
  logic        free_err_single;
  logic        free_err_double;
  logic [1:0]  free_err_bank;
  logic [7:0]  free_err_row;
  logic        rel_error;
  logic        unreported_drop;

  // Dequeue and link
  logic        deq_req_valid;
  logic [5:0]  deq_req_queue;
  logic        deq_resp_none;
  logic [24:0] deq_resp_cell;
  logic        link_rd_valid;
  logic        link_rd_loop;
  logic [12:0] link_rd_ptr;
  logic [24:0] link_next;
  logic        link_wr_valid;
  logic [12:0] link_wr_ptr;
  logic [24:0] link_wr_data;
  logic        link_err_now;
  logic        link_fix_valid;
  logic        link_fix_double;
  logic        link_fix_chained;
  logic [24:0] link_fix_word;
  logic [3:0]  link_queue_busy;
  logic        link_queue_full;

  // Ring crossing
  logic        node_req_valid;
  logic        node_req_write;
  logic [15:0] node_req_addr;
  logic [31:0] node_req_data;
  logic        node_rsp_valid;
  logic [1:0]  node_rsp_status;
  logic [63:0] node_rsp_data;
  logic        core_req_valid;
  logic        core_req_write;
  logic [15:0] core_req_addr;
  logic [31:0] core_req_data;
  logic        core_cancel;
  logic        core_rsp_valid;
  logic [1:0]  core_rsp_status;
  logic [63:0] core_rsp_data;
  logic        count_read_valid;
  logic        count_read_word;
  logic [5:0]  count_read_queue;
  logic        count_read_cancel;
  logic        count_read_done;
  logic [63:0] count_read_data;

  // Port outputs before reset gating
  logic        enq_ready_q;
  logic        ptr_valid_q;
  logic        drop_valid_q;
  logic        deq_ready_q;
  logic        cell_valid_q;
  logic        rel_ready_q;
  logic        ring_out_valid_q;
  logic [63:0] qstat_all;

  qm_enqueue u_enqueue (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_ready        (core_ready),
    .enq_valid         (enq_valid),
    .enq_queue         (enq_queue),
    .enq_first         (enq_first),
    .enq_last          (enq_last),
    .enq_cell_bytes    (enq_cell_bytes),
    .enq_pkt_bytes     (enq_pkt_bytes),
    .enq_ecn           (enq_ecn),
    .enq_flow          (enq_flow),
    .enq_ready         (enq_ready_q),
    .ptr_valid         (ptr_valid_q),
    .ptr_cell          (ptr_cell),
    .ptr_discard       (ptr_discard),
    .drop_valid        (drop_valid_q),
    .drop_ptr          (drop_ptr),
    .drop_queue        (drop_queue),
    .drop_bytes        (drop_bytes),
    .drop_reason       (drop_reason),
    .adm_queue         (adm_queue),
    .adm_length        (adm_length),
    .adm_reserve       (adm_reserve),
    .adm_ecn_threshold (adm_ecn_threshold),
    .adm_alpha         (adm_alpha),
    .unfilled_reserves (unfilled_reserves),
    .app_valid         (app_valid),
    .app_queue         (app_queue),
    .app_ptr           (app_ptr),
    .app_bytes         (app_bytes),
    .app_first         (app_first),
    .app_last          (app_last),
    .app_ce            (app_ce),
    .app_new_length    (app_new_length),
    .cnt_valid         (cnt_valid),
    .cnt_word          (cnt_word),
    .cnt_queue         (cnt_queue),
    .cnt_bytes         (cnt_bytes),
    .cnt_marked        (cnt_marked),
    .cnt_peak          (cnt_peak),
    .cnt_hold          (cnt_hold),
    .free_count        (free_count),
    .alloc_ready       (alloc_ready),
    .alloc_ptr         (alloc_ptr),
    .alloc_take        (alloc_take),
    .alloc_spare       (alloc_spare),
    .mirror_release    (mirror_release),
    .cfg_pool_size     (cfg_pool_size),
    .cfg_window        (cfg_window),
    .cache_init_done   (cache_init_done),
    .unreported_drop   (unreported_drop)
  );

  qm_free_list u_free_list (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_ready       (core_ready),
    .rel_ready        (rel_ready_q),
    .rel_egress_valid (rel_egress_valid),
    .rel_egress_ptr   (rel_egress_ptr),
    .rel_mirror_valid (rel_mirror_valid),
    .rel_mirror_ptr   (rel_mirror_ptr),
    .mirror_release   (mirror_release),
    .link_queue_busy  (link_queue_busy),
    .alloc_take       (alloc_take),
    .alloc_ready      (alloc_ready),
    .alloc_ptr        (alloc_ptr),
    .alloc_spare      (alloc_spare),
    .free_count       (free_count),
    .free_init_done   (free_init_done),
    .free_err_single  (free_err_single),
    .free_err_double  (free_err_double),
    .free_err_bank    (free_err_bank),
    .free_err_row     (free_err_row),
    .rel_error        (rel_error),
    .free_inject      (free_inject),
    .free_inject_done (free_inject_done)
  );

  qm_queue_state #(
    .QUEUES (QUEUES)
  ) u_queue_state (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .adm_queue          (adm_queue),
    .adm_length         (adm_length),
    .adm_reserve        (adm_reserve),
    .adm_ecn_threshold  (adm_ecn_threshold),
    .adm_alpha          (adm_alpha),
    .unfilled_reserves  (unfilled_reserves),
    .app_valid          (app_valid),
    .app_queue          (app_queue),
    .app_ptr            (app_ptr),
    .app_bytes          (app_bytes),
    .app_first          (app_first),
    .app_last           (app_last),
    .app_ce             (app_ce),
    .app_new_length     (app_new_length),
    .cfg_queue_we       (cfg_queue_we),
    .cfg_queue_index    (cfg_queue_index),
    .cfg_queue_wdata    (cfg_queue_wdata),
    .cfg_queue_rindex   (cfg_queue_rindex),
    .cfg_queue_settings (cfg_queue_settings),
    .cfg_queue_length   (cfg_queue_length),
    .qstat_nonempty     (qstat_all),
    .deq_req_valid      (deq_req_valid),
    .deq_req_queue      (deq_req_queue),
    .deq_resp_none      (deq_resp_none),
    .deq_resp_cell      (deq_resp_cell),
    .link_rd_valid      (link_rd_valid),
    .link_rd_loop       (link_rd_loop),
    .link_rd_ptr        (link_rd_ptr),
    .link_next          (link_next),
    .link_wr_valid      (link_wr_valid),
    .link_wr_ptr        (link_wr_ptr),
    .link_wr_data       (link_wr_data),
    .link_fix_valid     (link_fix_valid),
    .link_fix_double    (link_fix_double),
    .link_fix_chained   (link_fix_chained),
    .link_fix_word      (link_fix_word)
  );

  qm_link u_link (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .link_rd_valid    (link_rd_valid),
    .link_rd_loop     (link_rd_loop),
    .link_rd_ptr      (link_rd_ptr),
    .link_next        (link_next),
    .link_wr_valid    (link_wr_valid),
    .link_wr_ptr      (link_wr_ptr),
    .link_wr_data     (link_wr_data),
    .link_err_now     (link_err_now),
    .link_fix_valid   (link_fix_valid),
    .link_fix_double  (link_fix_double),
    .link_fix_chained (link_fix_chained),
    .link_fix_word    (link_fix_word),
    .link_queue_busy  (link_queue_busy),
    .link_queue_full  (link_queue_full),
    .link_inject      (link_inject),
    .link_inject_done (link_inject_done),
    .link_err_single  (link_err_single),
    .link_err_double  (link_err_double),
    .link_err_bank    (link_err_bank),
    .link_err_row     (link_err_row)
  );

  qm_dequeue u_dequeue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_ready       (core_ready),
    .deq_valid        (deq_valid),
    .deq_queue        (deq_queue),
    .deq_ready        (deq_ready_q),
    .cell_valid       (cell_valid_q),
    .cell_none        (cell_none),
    .cell_ptr         (cell_ptr),
    .cell_bytes       (cell_bytes),
    .cell_first       (cell_first),
    .cell_last        (cell_last),
    .cell_ce          (cell_ce),
    .cell_queue       (cell_queue),
    .deq_req_valid    (deq_req_valid),
    .deq_req_queue    (deq_req_queue),
    .deq_resp_none    (deq_resp_none),
    .deq_resp_cell    (deq_resp_cell),
    .link_queue_full  (link_queue_full),
    .link_err_now     (link_err_now),
    .link_fix_valid   (link_fix_valid),
    .link_fix_double  (link_fix_double),
    .link_fix_chained (link_fix_chained),
    .link_fix_word    (link_fix_word)
  );

  qm_counters u_counters (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cnt_valid         (cnt_valid),
    .cnt_word          (cnt_word),
    .cnt_queue         (cnt_queue),
    .cnt_bytes         (cnt_bytes),
    .cnt_marked        (cnt_marked),
    .cnt_peak          (cnt_peak),
    .cnt_hold          (cnt_hold),
    .count_read_valid  (count_read_valid),
    .count_read_word   (count_read_word),
    .count_read_queue  (count_read_queue),
    .count_read_cancel (count_read_cancel),
    .count_read_done   (count_read_done),
    .count_read_data   (count_read_data),
    .count_init_done   (count_init_done)
  );

  qm_config #(
    .CLASSES (CLASSES)
  ) u_config (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .core_req_valid     (core_req_valid),
    .core_req_write     (core_req_write),
    .core_req_addr      (core_req_addr),
    .core_req_data      (core_req_data),
    .core_cancel        (core_cancel),
    .core_rsp_valid     (core_rsp_valid),
    .core_rsp_status    (core_rsp_status),
    .core_rsp_data      (core_rsp_data),
    .cfg_queue_we       (cfg_queue_we),
    .cfg_queue_index    (cfg_queue_index),
    .cfg_queue_wdata    (cfg_queue_wdata),
    .cfg_queue_rindex   (cfg_queue_rindex),
    .cfg_queue_settings (cfg_queue_settings),
    .cfg_queue_length   (cfg_queue_length),
    .count_read_valid   (count_read_valid),
    .count_read_word    (count_read_word),
    .count_read_queue   (count_read_queue),
    .count_read_cancel  (count_read_cancel),
    .count_read_done    (count_read_done),
    .count_read_data    (count_read_data),
    .cfg_pool_size      (cfg_pool_size),
    .cfg_window         (cfg_window),
    .link_inject        (link_inject),
    .link_inject_done   (link_inject_done),
    .free_inject        (free_inject),
    .free_inject_done   (free_inject_done),
    .init_done          (core_ready),
    .free_count         (free_count),
    .unfilled_reserves  (unfilled_reserves),
    .link_err_single    (link_err_single),
    .link_err_double    (link_err_double),
    .link_err_bank      (link_err_bank),
    .link_err_row       (link_err_row),
    .free_err_single    (free_err_single),
    .free_err_double    (free_err_double),
    .free_err_bank      (free_err_bank),
    .free_err_row       (free_err_row),
    .rel_error          (rel_error),
    .unreported_drop    (unreported_drop)
  );

  qm_ring_cdc u_ring_cdc (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_domain_rst_n),
    .node_req_valid  (node_req_valid),
    .node_req_write  (node_req_write),
    .node_req_addr   (node_req_addr),
    .node_req_data   (node_req_data),
    .node_rsp_valid  (node_rsp_valid),
    .node_rsp_status (node_rsp_status),
    .node_rsp_data   (node_rsp_data),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .init_done       (core_ready),
    .core_req_valid  (core_req_valid),
    .core_req_write  (core_req_write),
    .core_req_addr   (core_req_addr),
    .core_req_data   (core_req_data),
    .core_cancel     (core_cancel),
    .core_rsp_valid  (core_rsp_valid),
    .core_rsp_status (core_rsp_status),
    .core_rsp_data   (core_rsp_data)
  );

  qm_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_domain_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_header  (ring_in_header),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid_q),
    .ring_out_header (ring_out_header),
    .ring_out_data   (ring_out_data),
    .node_req_valid  (node_req_valid),
    .node_req_write  (node_req_write),
    .node_req_addr   (node_req_addr),
    .node_req_data   (node_req_data),
    .node_rsp_valid  (node_rsp_valid),
    .node_rsp_status (node_rsp_status),
    .node_rsp_data   (node_rsp_data)
  );

  // Gate handshakes with the synchronized resets
  assign enq_ready      = enq_ready_q & core_rst_n;
  assign ptr_valid      = ptr_valid_q & core_rst_n;
  assign drop_valid     = drop_valid_q & core_rst_n;
  assign deq_ready      = deq_ready_q & core_rst_n;
  assign cell_valid     = cell_valid_q & core_rst_n;
  assign rel_ready      = rel_ready_q & core_rst_n;
  assign ring_out_valid = ring_out_valid_q & ring_domain_rst_n;
  assign qstat_nonempty = qstat_all[QUEUES-1:0];

endmodule
