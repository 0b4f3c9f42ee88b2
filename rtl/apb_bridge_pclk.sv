// APB3 slave side of the bridge, holding each request while it crosses to clk.
module apb_bridge_pclk (
  input  logic        pclk,
  input  logic        rst_n,
  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // HELD REQUEST, read by the core half
  output logic        req_toggle,
  output logic        held_write,
  output logic [15:2] held_addr,
  output logic [31:0] held_wdata,
  // ANSWER FROM THE CORE HALF
  input  logic        ack_toggle,        // synchronized to pclk
  input  logic        answer_error,      // stable while ack_toggle equals req_toggle
  input  logic [31:0] answer_rdata
);

  logic psel_q;
  logic penable_q;
  logic busy;
  logic start;
  logic answered;

  // PIN REGISTERS
  // penable_q is cleared after the cycle with apb_pready, because it would still show
  // the access phase that has just completed.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable & ~apb_pready;
    end
  end

  // Address, data and direction follow the bus while idle and are frozen while a
  // request crosses.
  always_ff @(posedge pclk) begin
    if (!busy) begin
      held_write <= apb_pwrite;
      held_addr <= apb_paddr[15:2];
      held_wdata <= apb_pwdata;
    end
  end

  // HANDSHAKE
  assign start = ~busy & ~apb_pready & psel_q & penable_q;
  assign answered = busy & (ack_toggle == req_toggle);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      req_toggle <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= answered;
      if (start) begin
        busy <= 1'b1;
        req_toggle <= ~req_toggle;
      end
      if (answered) begin
        busy <= 1'b0;
        apb_pslverr <= answer_error;
        apb_prdata <= answer_rdata;
      end
    end
  end

endmodule
