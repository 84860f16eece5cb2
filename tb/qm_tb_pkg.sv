// Tomura-QM testbench types and rules

package qm_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int POINTERS = 8192;
  localparam int PIPELINE_MARGIN = 8;
  localparam int FREE_LAG = 4;
  localparam int UNFILLED_LAG = 8;
  localparam int UNFILLED_RESET = 1024;
  localparam int PTR_LATENCY = 5;
  localparam int CELL_LATENCY = 6;
  localparam int VISIBLE_AFTER = 4;

  // outcome bits
  localparam int OUT_EXHAUSTION = 1;
  localparam int OUT_THRESHOLD = 2;
  localparam int OUT_ADMIT = 4;

  // ring frame kinds
  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_WRITE_DONE = 8;
  localparam int KIND_READ_DATA = 9;
  localparam int KIND_BUSY = 10;
  localparam int KIND_NOT_READY = 11;
  localparam int KIND_ADDRESS_ERROR = 12;

  typedef struct {
    int when;
    int          queue;
    bit          first;
    bit          last;
    int          cell_bytes;
    int          pkt_bytes;
    bit          ecn;
    logic [31:0] flow;
  } desc_t;

  typedef struct {
    int ptr;
    int bytes;
    bit first;
    bit last;
    int ce_mask;
    int packet;
    int when;
  } cell_t;

  typedef struct {
    int k;
    int queue;
  } request_t;

  typedef struct {
    int    k;
    int    queue;
    bit    none;
    cell_t item;
  } response_t;

  typedef struct {
    int due;
    int ptr;
  } release_t;

  typedef struct {
    int when;
    logic [63:0] value;
  } history_t;

  typedef struct {
    int          when;
    logic [31:0] flow;
  } drop_event_t;

  typedef struct {
    bit          valid;
    bit          header;
    logic [31:0] data;
    bit          forwarded;
    logic [31:0] expected;
    int          stamp_tag;
  } slot_t;

  function automatic int cells_of(int packet_bytes);
    return (packet_bytes + 255) / 256;
  endfunction

  function automatic int alpha_times(int code, int shared);
    if (code > 6) code = 6;
    if (code >= 3) return shared << (code - 3);
    return shared >> (3 - code);
  endfunction

  function automatic int shared_cells(int free, int unfilled, int pool, int mirrored);
    int shared;
    shared = free - unfilled - (pool - mirrored);
    return (shared < 0) ? 0 : shared;
  endfunction

  function automatic int decide(int length, int cells, int free, int unfilled, int pool,
                                int mirrored, int reserve, int alpha_code);
    int shared;
    int left;
    int beyond;
    shared = shared_cells(free, unfilled, pool, mirrored);
    left = (reserve > length) ? reserve - length : 0;
    beyond = (cells > left) ? cells - left : 0;
    if (beyond > 0 && shared < beyond + PIPELINE_MARGIN) return OUT_EXHAUSTION;
    if (length > reserve && length - reserve >= alpha_times(alpha_code, shared)) return OUT_THRESHOLD;
    return OUT_ADMIT;
  endfunction

  // Admission only moves towards admit as U rises, that is as F and M rise
  // and V falls, so the ends of the lag windows bound the possible outcomes.
  function automatic int outcome_mask(int length, int cells, int free_low, int free_high,
                                      int unfilled_low, int unfilled_high, int pool,
                                      int mirrored_low, int mirrored_high, int reserve, int alpha_code);
    int low;
    int high;
    int mask;
    low = decide(length, cells, free_low, unfilled_high, pool, mirrored_low, reserve, alpha_code);
    high = decide(length, cells, free_high, unfilled_low, pool, mirrored_high, reserve, alpha_code);
    mask = 0;
    for (int outcome = low; outcome <= high; outcome = outcome << 1) mask |= outcome;
    return mask;
  endfunction

  function automatic logic [31:0] settings_word(int reserve, int step_threshold, int alpha_code);
    logic [31:0] word;
    word = '0;
    word[13:0] = 14'(reserve);
    word[27:14] = 14'(step_threshold);
    word[30:28] = (alpha_code >= 6) ? 3'd6 : 3'(alpha_code);
    return word;
  endfunction

  function automatic logic [31:0] ring_header(int kind, int hops, int tag, int address);
    return {4'(kind), 5'(hops), 3'(tag), 4'd0, 16'(address)};
  endfunction

  function automatic int frame_words(int kind);
    if (kind == KIND_WRITE) return 2;
    if (kind == KIND_READ_DATA) return 3;
    return 1;
  endfunction

endpackage
