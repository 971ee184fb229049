// Asynchronous FIFO with Gray-coded pointers

module async_fifo #(
  parameter int WIDTH      = 60,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_overflow
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] wr_bin;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] wr_bin_next;
  logic [DEPTH_LOG2:0] rd_bin;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_bin_next;
  logic [DEPTH_LOG2:0] rd_gray_at_wr;
  logic [DEPTH_LOG2:0] wr_gray_at_rd;
  logic                full;
  logic                drop_toggle;
  logic                drop_toggle_at_rd;
  logic                drop_toggle_seen;

  // write side
  assign wr_bin_next = wr_bin + 1'b1;
  assign full = (wr_gray == {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_at_wr[DEPTH_LOG2-2:0]});

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin      <= '0;
      wr_gray     <= '0;
      drop_toggle <= 1'b0;
    end else if (wr_valid && full) begin
      drop_toggle <= ~drop_toggle;
    end else if (wr_valid) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // storage has no reset; a word is read only after its pointer has crossed
  always_ff @(posedge wr_clk) begin
    if (wr_valid && !full) begin
      storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  sync_2ff #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // read side
  sync_2ff #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_drop_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (drop_toggle),
    .q     (drop_toggle_at_rd)
  );

  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_valid = (rd_gray != wr_gray_at_rd);
  assign rd_data = storage[rd_bin[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // one pulse for each dropped word
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      drop_toggle_seen <= 1'b0;
      rd_overflow      <= 1'b0;
    end else begin
      drop_toggle_seen <= drop_toggle_at_rd;
      rd_overflow      <= drop_toggle_at_rd ^ drop_toggle_seen;
    end
  end

endmodule
