// SPI mode 0 slave with a toggle handshake into the clk domain.
module trc_spi_slave (
  input  logic        spi_clock,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        scan_en,
  output logic        request_valid,
  output logic        request_read,
  output logic [6:0]  request_address,
  output logic [15:0] request_data,
  input  logic [15:0] read_data
);

  logic [5:0]  bit_count;        // bits sampled in this transfer, saturates at 32
  logic [15:0] shift;
  logic        held_read;
  logic [6:0]  held_address;
  logic [15:0] held_data;
  logic        request_toggle;
  logic        response_sync;
  logic        response_ready;
  logic        request_sync;
  logic        request_seen;     // doubles as the response toggle
  logic [15:0] read_word;

  // SHIFT REGISTER AND BIT COUNTER
  // Chip select high clears both, so a transfer cut short leaves nothing behind.
  assign response_ready = response_sync == request_toggle;

  always_ff @(posedge spi_clock or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      bit_count <= '0;
      shift     <= '0;
    end else begin
      if (!bit_count[5]) begin
        bit_count <= bit_count + 6'd1;
      end

      // shift[14] still holds the read bit of the command here
      if (bit_count == 6'd15 && shift[14]) begin
        shift <= response_ready ? read_word : '0;
      end else begin
        shift <= {shift[14:0], spi_mosi};
      end
    end
  end

  assign spi_miso = shift[15];

  // HELD COMMAND WORD
  // These flops take the raw pin reset because spi_clock only runs during a transfer, so no
  // synchronizer could release them. A write that ends while rst_n is low never toggles.
  // The gate's latch is open while spi_clock is low, which covers the half period in which the bit counter settles.
  logic held_clk;

  trc_clock_gate u_held_gate (
    .clk         (spi_clock),
    .enable      (bit_count == 6'd7 || bit_count == 6'd23),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_read      <= 1'b0;
      held_address   <= '0;
      held_data      <= '0;
      request_toggle <= 1'b0;
    end else begin
      if (bit_count == 6'd7) begin
        held_read    <= shift[6];
        held_address <= {shift[5:0], spi_mosi};
        if (shift[6]) begin
          request_toggle <= ~request_toggle;
        end
      end

      if (bit_count == 6'd23 && !held_read) begin
        held_data      <= {shift[14:0], spi_mosi};
        request_toggle <= ~request_toggle;
      end
    end
  end

  trc_sync u_response_sync (
    .clk   (spi_clock),
    .rst_n (rst_n),
    .d     (request_seen),
    .q     (response_sync)
  );

  // CLK SIDE
  // The held word is only read in the cycle in which the synchronized toggle changes.
  trc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign request_valid   = request_sync ^ request_seen;
  assign request_read    = held_read;
  assign request_address = held_address;
  assign request_data    = held_data;

  logic read_clk;

  trc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (request_valid & held_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      read_word <= '0;
    end else begin
      read_word <= read_data;
    end
  end

endmodule
