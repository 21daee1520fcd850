// ----------------------------------------------------------------------
// retry_sram.sv
// Single-port 128x64 retry copy memory
// ----------------------------------------------------------------------

module retry_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_en,
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 u_mem (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_en),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
