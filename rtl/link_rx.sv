// Link receiver that stores clusters as pixel lists and passes table accesses on.
module link_rx
  import clf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settled,  // for assertions only

  // link
  input  logic        lnk_valid,
  input  logic [63:0] lnk_data,
  output logic        lnk_credit,

  // cluster buffer
  output logic        write_valid,
  output logic [8:0]  write_addr,
  output logic [31:0] write_data,

  // descriptor of each complete cluster
  input  logic        cluster_pop,
  output logic        cluster_valid,
  output logic [8:0]  cluster_start,
  output logic [4:0]  cluster_count,
  output logic [5:0]  cluster_frame,
  output logic [7:0]  cluster_x,
  output logic [7:0]  cluster_y,
  output logic [4:0]  cluster_width,    // minus one
  output logic [2:0]  cluster_height,   // minus one
  output logic [16:0] cluster_charge,   // sum of values
  output logic [21:0] cluster_moment_x, // sum of dx * value
  output logic [18:0] cluster_moment_y, // sum of dy * value

  // table access
  input  logic        config_ready,
  output logic        config_valid,
  output logic        config_read,
  output logic        config_table,
  output logic [8:0]  config_index,
  output logic [7:0]  config_tag,
  output logic [31:0] config_wdata
);

  localparam int BODY_BITS = 51;
  localparam int FLIT_BITS = BODY_BITS + 2;
  localparam int DESCRIPTOR_BITS = 9 + 5 + 6 + 8 + 8 + 5 + 3 + 17 + 22 + 19;

  // PORT REGISTERS
  logic        valid_q;
  logic [63:0] data_q;
  logic        credit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= lnk_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= lnk_data;
  end

  assign lnk_credit = credit_q;

  // FLIT PACKING
  // Only the fields of each type are kept, to narrow the eight-flit queue. Bit 63 of a
  // pixel flit is also the valid bit of its second entry, so bit 62 alone marks pixels.
  logic [BODY_BITS-1:0] body;
  logic [1:0]           kind;

  always_comb begin
    if (data_q[62]) begin
      kind = FLIT_PIXELS;
      body = BODY_BITS'({data_q[60:56], data_q[54:52], data_q[43:32], data_q[28:24], data_q[22:20], data_q[11:0]});
    end else if (data_q[63]) begin
      kind = FLIT_CONFIG;
      body = {data_q[61:60], data_q[56:40], data_q[31:0]};
    end else begin
      kind = FLIT_HEADER;
      body = BODY_BITS'(data_q[61:19]);
    end
  end

  // FLIT QUEUE
  logic                 flit_pop;
  logic [FLIT_BITS-1:0] flit;
  logic                 flit_empty;
  logic                 flit_full;

  link_rx_fifo #(
    .WIDTH (FLIT_BITS),
    .DEPTH (LNK_CREDITS)
  ) u_flits (
    .clk       (clk),
    .rst_n     (rst_n),
    .settled   (settled),
    .push      (valid_q),
    .push_data ({kind, body}),
    .pop       (flit_pop),
    .pop_data  (flit),
    .empty     (flit_empty),
    .full      (flit_full)
  );

  // FLIT FIELDS
  logic [1:0]  flit_type;
  logic [19:0] entry [2];              // {dx, dy, value}

  assign flit_type = flit[FLIT_BITS-1 -: 2];
  assign entry[0] = flit[19:0];
  assign entry[1] = flit[39:20];

  // CLUSTER WRITE
  // The pixel count of the header decides which entries are written, because the
  // valid bit of a second entry is not carried apart from the flit type.
  logic       pixel_flit;
  logic       second;            // the second entry of a pixel flit is next
  logic [8:0] write_pointer;
  logic [4:0] remaining;
  logic [8:0] start;
  logic [4:0] count;
  logic [5:0] frame;
  logic [7:0] origin_x;
  logic [7:0] origin_y;
  logic [4:0] width;
  logic [2:0] height;
  logic       entry_write;
  logic       last_entry;
  logic       descriptor_full;
  logic [19:0] current;

  assign pixel_flit = !flit_empty && (flit_type == FLIT_PIXELS);
  assign current = entry[second];
  assign entry_write = pixel_flit && (remaining != 5'd0);
  assign last_entry = entry_write && (remaining == 5'd1);

  assign write_valid = entry_write;
  assign write_addr = write_pointer;
  assign write_data = {12'd0, current};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      write_pointer <= '0;
      remaining <= '0;
    end else begin
      if (!flit_empty && flit_type == FLIT_HEADER) begin
        remaining <= flit[28:24];
      end else if (entry_write) begin
        remaining <= remaining - 1'b1;
      end
      if (entry_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pixel_flit) begin
        second <= !second && (remaining > 5'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!flit_empty && flit_type == FLIT_HEADER) begin
      start <= write_pointer;
      frame <= flit[42:37];
      count <= flit[28:24];
      origin_x <= flit[23:16];
      origin_y <= flit[15:8];
      width <= flit[4:0];
      height <= flit[7:5];
    end
  end

  // CENTROID SUMS
  // The start point of the fit needs these, so they are summed as the pixels arrive.
  logic [16:0] charge;
  logic [21:0] moment_x;
  logic [18:0] moment_y;
  logic [16:0] next_charge;
  logic [21:0] next_moment_x;
  logic [18:0] next_moment_y;

  assign next_charge = charge + 17'(current[11:0]);
  assign next_moment_x = moment_x + 22'(current[19:15]) * 22'(current[11:0]);
  assign next_moment_y = moment_y + 19'(current[14:12]) * 19'(current[11:0]);

  always_ff @(posedge clk) begin
    if (!flit_empty && flit_type == FLIT_HEADER) begin
      charge <= '0;
      moment_x <= '0;
      moment_y <= '0;
    end else if (entry_write) begin
      charge <= next_charge;
      moment_x <= next_moment_x;
      moment_y <= next_moment_y;
    end
  end

  // DESCRIPTORS
  logic [DESCRIPTOR_BITS-1:0] descriptor;
  logic                       descriptor_empty;

  link_rx_fifo #(
    .WIDTH (DESCRIPTOR_BITS),
    .DEPTH (FITTER_QUEUE)
  ) u_descriptors (
    .clk       (clk),
    .rst_n     (rst_n),
    .settled   (settled),
    .push      (last_entry),
    .push_data ({start, count, frame, origin_x, origin_y, width, height,
                 next_charge, next_moment_x, next_moment_y}),
    .pop       (cluster_pop),
    .pop_data  (descriptor),
    .empty     (descriptor_empty),
    .full      (descriptor_full)
  );

  assign cluster_valid = !descriptor_empty;
  assign {cluster_start, cluster_count, cluster_frame, cluster_x, cluster_y, cluster_width,
          cluster_height, cluster_charge, cluster_moment_x, cluster_moment_y} = descriptor;

  // CONFIGURATION
  assign config_valid = !flit_empty && (flit_type == FLIT_CONFIG);
  assign {config_read, config_table, config_index, config_tag, config_wdata} = flit[BODY_BITS-1:0];

  // FLIT POP
  always_comb begin
    flit_pop = 1'b0;
    if (!flit_empty) begin
      case (flit_type)
        FLIT_HEADER: flit_pop = 1'b1;
        FLIT_PIXELS: flit_pop = second || (remaining <= 5'd1);
        FLIT_CONFIG: flit_pop = config_ready;
        default:     flit_pop = 1'b1;
      endcase
    end
  end

  // CREDITS
  // Eight credits are owed after reset and one more for every flit taken. The first
  // grant waits a few cycles, so a top that leaves reset a cycle later still sees it.
  logic [3:0] owed;
  logic [1:0] grant_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= 4'(LNK_CREDITS);
      grant_delay <= 2'd3;
      credit_q <= 1'b0;
    end else begin
      if (grant_delay != 2'd0) begin
        grant_delay <= grant_delay - 1'b1;
        owed <= owed + 4'(flit_pop);
        credit_q <= 1'b0;
      end else begin
        owed <= owed + 4'(flit_pop) - 4'(owed != 4'd0);
        credit_q <= (owed != 4'd0);
      end
    end
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  flit_with_credit: assert property (@(posedge clk) disable iff (!rst_n || !settled) valid_q |-> !flit_full || flit_pop);
  pixels_inside_cluster: assert property (@(posedge clk) disable iff (!rst_n || !settled) pixel_flit |-> remaining != 5'd0);
  queue_bound: assert property (@(posedge clk) disable iff (!rst_n || !settled) last_entry |-> !descriptor_full);
  /* verilator lint_on SYNCASYNCNET */

endmodule
