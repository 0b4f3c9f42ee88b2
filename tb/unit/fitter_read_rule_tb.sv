// Testbench that drives the 512x32 read rule checks of the fitter, legally or with one fault.
`timescale 1ns / 1ps

module fitter_read_rule_tb;

  // +fault=NAME makes one check fire: buffer_spacing, buffer_capture, table_a_spacing,
  // table_b_spacing, table_a_capture or table_b_capture. Without it every check must hold.
  string fault;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  // CLUSTER BUFFER
  logic        write_valid = 1'b0;
  logic [8:0]  write_addr = '0;
  logic [31:0] write_data = '0;
  logic        read_valid = 1'b0;
  logic [8:0]  read_addr = '0;
  logic        data_valid;
  logic [19:0] data;

  cluster_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .settled     (1'b1),
    .mem_enable  (rst_n),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .data_valid  (data_valid),
    .data        (data)
  );

  // TABLE
  logic        request = 1'b0;
  logic        write = 1'b0;
  logic [8:0]  addr = '0;
  logic [31:0] wdata = '0;
  logic        table_valid;
  logic [31:0] table_data;

  fit_fetch_table u_table (
    .clk        (clk),
    .rst_n      (rst_n),
    .settled    (1'b1),
    .mem_enable (rst_n),
    .request    (request),
    .write      (write),
    .addr       (addr),
    .wdata      (wdata),
    .data_valid (table_valid),
    .data       (table_data)
  );

  int mismatches = 0;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    // fill eight words of both memories
    for (int i = 0; i < 8; i++) begin
      write_valid = 1'b1;
      write_addr = 9'(i);
      write_data = 32'(20'h1_0000 + i);
      request = 1'b1;
      write = 1'b1;
      addr = 9'(i);
      wdata = 32'h0100_0000 + 32'(i);
      @(negedge clk);
    end
    write_valid = 1'b0;
    request = 1'b0;
    write = 1'b0;

    // buffer reads every other cycle, or back to back with the fault
    for (int i = 0; i < 8; i++) begin
      read_valid = 1'b1;
      read_addr = 9'(i);
      @(negedge clk);
      read_valid = 1'b0;
      if (fault != "buffer_spacing") begin
        @(negedge clk);
      end
    end

    // table reads in every cycle, which the two ports share
    if (fault == "table_a_spacing") begin
      force u_table.use_b = 1'b0;
    end
    if (fault == "table_b_spacing") begin
      force u_table.use_b = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      request = 1'b1;
      addr = 9'(i);
      @(negedge clk);
    end
    request = 1'b0;
    release u_table.use_b;

    // a capture register that changes without a read three cycles before
    repeat (4) @(negedge clk);
    if (fault == "buffer_capture") begin
      force u_buffer.data = 20'h0_5555;
    end
    if (fault == "table_a_capture") begin
      force u_table.a_data = 32'h5555_5555;
    end
    if (fault == "table_b_capture") begin
      force u_table.b_data = 32'h5555_5555;
    end
    repeat (6) @(negedge clk);
    release u_buffer.data;
    release u_table.a_data;
    release u_table.b_data;

    if (mismatches != 0) begin
      $fatal(1, "FAIL %0d read data mismatches", mismatches);
    end
    // with a fault the run must already have failed on its check
    $display((fault == "") ? "PASS" : {"END of the run with fault ", fault});
    $finish;
  end

  // READ DATA
  int buffer_next = 0;
  int table_next = 0;

  always @(posedge clk) begin
    if (data_valid && fault == "") begin
      if (data !== 20'(20'h1_0000 + buffer_next)) begin
        $error("buffer word %0d reads %05x", buffer_next, data);
        mismatches++;
      end
      buffer_next++;
    end
    if (table_valid && fault == "") begin
      if (table_data !== 32'h0100_0000 + 32'(table_next)) begin
        $error("table word %0d reads %08x", table_next, table_data);
        mismatches++;
      end
      table_next++;
    end
  end

endmodule
