// Link bank wrapper

module qm_link_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic [38:0] macro_wdata;
  logic [38:0] macro_rdata;

  // The macro's pins lie on one edge, with rd_out[38] nearest addr_in[0].
  // Word bits 12:0 (the next pointer) go to pins 38:26, so the next-head
  // loop leaves the macro from the read pins closest to the address pins.
  assign macro_wdata = {wdata[12:0], wdata[38:13]};
  assign rdata = {macro_rdata[25:0], macro_rdata[38:26]};

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

endmodule
