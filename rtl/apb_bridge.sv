// APB3 slave on pclk with a toggle handshake to the registers on clk.
module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        test_mode,
  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // CORE RESET STATE
  input  logic        core_mem_enable,
  input  logic        core_rst_n,
  // REGISTERS
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  // RESETS
  // presetn resets both halves, each through a synchronizer of its own clock.
  logic pclk_rst_n;
  logic clk_rst_n;

  reset_sync u_pclk_reset (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .mem_enable  (),
    .rst_n       (pclk_rst_n),
    .settled     ()
  );

  reset_sync u_clk_reset (
    .clk         (clk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .mem_enable  (),
    .rst_n       (clk_rst_n),
    .settled     ()
  );

  // CROSSING
  // Held request and answer are stable for the whole time the toggles differ,
  // so only the toggles are synchronized. The request synchronizer leaves reset at 1
  // so the core half waits for the real toggle value before it takes anything.
  logic        req_toggle;
  logic        req_toggle_clk;
  logic        ack_toggle;
  logic        ack_toggle_pclk;
  logic        held_write;
  logic [15:2] held_addr;
  logic [31:0] held_wdata;
  logic        answer_error;
  logic [31:0] answer_rdata;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (req_toggle),
    .q     (req_toggle_clk)
  );

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (ack_toggle),
    .q     (ack_toggle_pclk)
  );

  // HALVES
  apb_bridge_pclk u_pclk (
    .pclk         (pclk),
    .rst_n        (pclk_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .req_toggle   (req_toggle),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .ack_toggle   (ack_toggle_pclk),
    .answer_error (answer_error),
    .answer_rdata (answer_rdata)
  );

  apb_bridge_core u_core (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .req_toggle      (req_toggle_clk),
    .held_write      (held_write),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .ack_toggle      (ack_toggle),
    .answer_error    (answer_error),
    .answer_rdata    (answer_rdata),
    .core_mem_enable (core_mem_enable),
    .core_rst_n      (core_rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .resp_valid      (resp_valid),
    .resp_error      (resp_error),
    .resp_rdata      (resp_rdata)
  );

endmodule
