// Downstream deframer

module dn_deframer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  dn_d,
  output logic        packet_valid,
  output logic [55:0] packet,
  output logic        bad_toggle
);

  localparam logic [3:0] START_HIGH    = 4'hA;
  localparam logic [3:0] START_LOW     = 4'h5;
  localparam logic [3:0] RESYNC_NIBBLE = 4'hC;
  localparam int         RESYNC_RUN    = 24;
  localparam logic [7:0] CRC_INIT      = 8'hFF;
  localparam logic [7:0] CRC_POLY      = 8'h07;

  logic [3:0]  nibble;
  logic [4:0]  resync_count;
  logic        resync;
  logic        start_high_seen;
  logic        in_packet;
  logic [3:0]  position;
  logic        last;
  logic [59:0] body;
  logic [7:0]  crc;
  logic [7:0]  crc_next;
  logic        crc_good;

  // CRC-8, one nibble, most significant bit first
  function automatic logic [7:0] crc_nibble(input logic [7:0] state, input logic [3:0] data);
    logic [7:0] value;
    value = state;
    for (int index = 3; index >= 0; index--) begin
      if (value[7] ^ data[index]) begin
        value = {value[6:0], 1'b0} ^ CRC_POLY;
      end else begin
        value = {value[6:0], 1'b0};
      end
    end
    return value;
  endfunction

  // register the pad input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble <= 4'h0;
    end else begin
      nibble <= dn_d;
    end
  end

  // count the resynchronization run
  assign resync = (nibble == RESYNC_NIBBLE) && (resync_count == 5'(RESYNC_RUN - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_count <= '0;
    end else if (nibble != RESYNC_NIBBLE || resync) begin
      resync_count <= '0;
    end else begin
      resync_count <= resync_count + 5'd1;
    end
  end

  // find the start pattern and count the packet body
  // A resynchronization run always completes while hunting, because a packet
  // body closes by its 16th nibble. The clear only guards against an upset
  // framing state.
  assign last = in_packet && (position == 4'd15);
  assign crc_next = crc_nibble(crc, nibble);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_high_seen <= 1'b0;
      in_packet       <= 1'b0;
      position        <= '0;
      crc             <= CRC_INIT;
    end else if (resync) begin
      start_high_seen <= 1'b0;
      in_packet       <= 1'b0;
      position        <= '0;
    end else if (in_packet) begin
      start_high_seen <= 1'b0;
      position        <= position + 4'd1;
      if (position < 4'd14) begin
        crc <= crc_next;
      end
      if (last) begin
        in_packet <= 1'b0;
      end
    end else begin
      start_high_seen <= (nibble == START_HIGH);
      if (start_high_seen && nibble == START_LOW) begin
        in_packet <= 1'b1;
        position  <= '0;
        crc       <= CRC_INIT;
      end
    end
  end

  // Body shift register has no reset: it is read only at the end of a
  // packet, after all of its nibbles have been shifted in.
  always_ff @(posedge clk) begin
    if (in_packet) begin
      body <= {body[55:0], nibble};
    end
  end

  // check the CRC and hand the packet on
  assign crc_good = (crc == {body[3:0], nibble});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      bad_toggle   <= 1'b0;
    end else begin
      packet_valid <= last && crc_good;
      if (last && !crc_good) begin
        bad_toggle <= ~bad_toggle;
      end
    end
  end

  // Packet register has no reset: it is qualified by packet_valid.
  always_ff @(posedge clk) begin
    if (last) begin
      packet <= body[59:4];
    end
  end

endmodule
