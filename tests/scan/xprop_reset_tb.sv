`timescale 1ns/1ps

module xprop_reset_tb;

  localparam real CLK_PERIOD_NS = 8.0;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int ACTED_CYCLES = 5;  // four synchronizer stages and the output register
  localparam logic [31:0] ID_VALUE = 32'h434C_4601;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h000C;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  initial begin
    #3.1;
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        evt_valid;
  logic [63:0] evt_data;
  logic [55:0] scan_out;

  // DESIGN
  clf_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .pix_valid   (1'b0),
    .pix_sof     (1'b0),
    .pix_data    (24'd0),
    .evt_valid   (evt_valid),
    .evt_ready   (1'b1),
    .evt_data    (evt_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (56'd0),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  // The partitions' outputs are read through the hierarchy, which the RTL and
  // the netlist both keep, because they are not top-level ports.
  logic [3:0] lnk_credit;
  logic [3:0] res_valid;
  assign lnk_credit = {dut.u_fitter3.lnk_credit, dut.u_fitter2.lnk_credit,
                       dut.u_fitter1.lnk_credit, dut.u_fitter0.lnk_credit};
  assign res_valid = {dut.u_fitter3.res_valid, dut.u_fitter2.res_valid,
                      dut.u_fitter1.res_valid, dut.u_fitter0.res_valid};

  // A reset has acted once its clock has seen ACTED_CYCLES rising edges with
  // the reset pin low. From then on the outputs of that domain must be known.
  int core_low_edges;
  int apb_low_edges;
  bit core_acted;
  bit apb_acted;
  int unknown_core;
  int unknown_apb;
  int core_samples;
  int apb_samples;

  always @(posedge clk) begin
    if (!rst_n) core_low_edges++;
    if (core_low_edges >= ACTED_CYCLES) core_acted = 1'b1;
  end

  always @(posedge pclk) begin
    if (!presetn) apb_low_edges++;
    if (apb_low_edges >= ACTED_CYCLES) apb_acted = 1'b1;
  end

  always @(negedge clk) begin
    if (core_acted) begin
      core_samples++;
      if ($isunknown({evt_valid, lnk_credit, res_valid})) begin
        if (unknown_core < 8) begin
          $display("xprop: %0t: evt_valid %b lnk_credit %b res_valid %b", $time,
                   evt_valid, lnk_credit, res_valid);
        end
        unknown_core++;
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_acted) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        if (unknown_apb < 8) begin
          $display("xprop: %0t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
        end
        unknown_apb++;
      end
    end
  end

  // APB READ
  int read_errors;

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      $display("xprop: read of 0x%04h not answered in 64 pclk cycles", address);
      read_errors++;
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic error;

    $timeformat(-9, 1, " ns", 0);

    // Both resets from the start, released apart
    repeat (20) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (9) @(posedge pclk);
    #1 presetn = 1'b1;

    // Idle, then read ID and STATUS
    repeat (200) @(posedge clk);
    apb_read(REG_ID, data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      $display("xprop: ID read gave %h, pslverr %b", data, error);
      read_errors++;
    end
    apb_read(REG_STATUS, data, error);
    if ($isunknown(data) || error !== 1'b0) begin
      $display("xprop: STATUS read gave %h, pslverr %b", data, error);
      read_errors++;
    end

    // Each reset alone, then idle again
    #1 rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (100) @(posedge clk);
    #1 presetn = 1'b0;
    repeat (10) @(posedge pclk);
    #1 presetn = 1'b1;
    repeat (100) @(posedge clk);
    apb_read(REG_ID, data, error);
    if (data !== ID_VALUE || error !== 1'b0) begin
      $display("xprop: ID read after the resets gave %h, pslverr %b", data, error);
      read_errors++;
    end
    repeat (50) @(posedge clk);

    $display("xprop: %0d clk and %0d pclk samples, %0d and %0d unknown, %0d read errors",
             core_samples, apb_samples, unknown_core, unknown_apb, read_errors);
    if (unknown_core != 0 || unknown_apb != 0 || read_errors != 0 || core_samples < 400 || apb_samples < 100) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
