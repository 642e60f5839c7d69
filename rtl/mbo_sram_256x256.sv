// 256-bit by 256-word single-port memory with a BIST port
module mbo_sram_256x256 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata,
  input  logic          bist_mode,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_wdata,
  input  logic          bist_expect,
  output logic          bist_mismatch
);

  logic          macro_ce;
  logic          macro_we;
  logic [7:0]    macro_addr;
  logic [255:0]  macro_wdata;

  // port select
  assign macro_ce    = bist_mode ? bist_ce : ce;
  assign macro_we    = bist_mode ? bist_we : we;
  assign macro_addr  = bist_mode ? bist_addr[7:0] : addr;
  assign macro_wdata = bist_mode ? {256{bist_wdata}} : wdata;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // The background selects between two reductions, so it drives one gate per macro. The
  // result is registered here, beside the macro, so that no path runs from a macro's read
  // data to the BIST engine's flags in one cycle; the engine compares a cycle later.
  always_ff @(posedge clk)
    bist_mismatch <= bist_expect ? ~(&rdata) : (|rdata);

endmodule
