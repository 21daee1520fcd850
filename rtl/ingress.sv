// ----------------------------------------------------------------------
// ingress.sv
// Descriptor rings of one pseudo-channel
// ----------------------------------------------------------------------

module ingress
  import mcs_pkg::*;
(
  // noc_clk side
  input  logic                       noc_clk,            // free-running: synchronizers, input register
  input  logic                       noc_gclk,           // slice's gated branch: ring state, pointers, release
  input  logic                       noc_rst_n,          // synchronous, from reset_ctrl
  input  logic                       mc_reset_seen_n,    // 0 while mc_rst_n is seen asserted
  input  logic                       desc_valid,
  output logic                       desc_ready,         // straight from a register
  input  logic [DESC_WIDTH-1:0]      desc_data,
  input  logic                       caps_valid,         // the channel's cap has arrived since reset
  output logic [NUM_BANK_GROUPS-1:0] ring_release,       // one slot freed per ring, to credit_arbiter
  input  logic                       scan_en,            // opens the write clock gates in shift
  output logic                       noc_busy,           // noc_gclk must run at the next edge

  // mc_clk side
  input  logic                       mc_clk,             // free-running: synchronizers, wake
  input  logic                       gclk,               // region's gated clock: read side
  input  logic                       mc_rst_n,           // synchronous, mc domain
  input  logic                       noc_reset_seen_n,   // 0 while noc_rst_n is seen asserted
  input  logic                       region_open,        // mc_clk: the region's gate enable register
  input  logic                       mc_ready,           // partition win_ready of this pseudo-channel
  input  logic                       read_pull,          // gclk: consumer can take a descriptor
  output logic                       read_valid,         // gclk: read_data holds a descriptor
  output logic [DESC_WIDTH-1:0]      read_data,          // straight from the ring memory
  output logic                       ring_nonempty       // mc_clk: wake request
);

  logic [NUM_BANK_GROUPS-1:0][RING_PTR_WIDTH-1:0] write_ptr_gray;
  logic [NUM_BANK_GROUPS-1:0][RING_PTR_WIDTH-1:0] read_ptr_gray;
  logic [1:0]                                    clear_step;
  logic [1:0]                                    clear_echo;
  logic                                          ring_active;

  logic                  write_clk;
  logic                  write_en;
  logic [5:0]            write_addr;
  logic [DESC_WIDTH-1:0] write_data;
  logic                  read_en;
  logic [5:0]            read_addr;

  // ---------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------
  ingress_write u_write (
    .noc_clk         (noc_clk),
    .noc_gclk        (noc_gclk),
    .noc_rst_n       (noc_rst_n),
    .scan_en         (scan_en),
    .mc_reset_seen_n (mc_reset_seen_n),
    .caps_valid      (caps_valid),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .ring_release    (ring_release),
    .write_clk       (write_clk),
    .write_en        (write_en),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .mc_ready        (mc_ready),
    .read_ptr_gray   (read_ptr_gray),
    .clear_echo      (clear_echo),
    .write_ptr_gray  (write_ptr_gray),
    .clear_step      (clear_step),
    .ring_active     (ring_active),
    .busy            (noc_busy)
  );

  // ---------------------------------------------------------------------
  // Ring memory
  // ---------------------------------------------------------------------
  ring_sram u_ring (
    .write_clk  (write_clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_clk   (gclk),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------
  ingress_read u_read (
    .mc_clk           (mc_clk),
    .gclk             (gclk),
    .mc_rst_n         (mc_rst_n),
    .noc_reset_seen_n (noc_reset_seen_n),
    .scan_en          (scan_en),
    .region_open      (region_open),
    .read_pull        (read_pull),
    .read_valid       (read_valid),
    .ring_nonempty    (ring_nonempty),
    .read_en          (read_en),
    .read_addr        (read_addr),
    .write_ptr_gray   (write_ptr_gray),
    .clear_step       (clear_step),
    .ring_active      (ring_active),
    .read_ptr_gray    (read_ptr_gray),
    .clear_echo       (clear_echo)
  );

endmodule
