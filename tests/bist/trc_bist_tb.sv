`timescale 1ns/1ps

module trc_bist_tb;

  // REGISTER MAP
  localparam int ID            = 'h00;
  localparam int CONTROL       = 'h01;
  localparam int STATUS        = 'h02;
  localparam int WRAP          = 'h03;
  localparam int SRAM_SELECT   = 'h08;
  localparam int SRAM_ADDRESS  = 'h09;
  localparam int SRAM_DATA0    = 'h0A;
  localparam int SRAM_COMMAND  = 'h0E;
  localparam int BIST_FAIL0    = 'h10;

  // SLOT CODES
  localparam logic [5:0] EMPTY_CODE = 6'h20;
  localparam logic [5:0] FRAME_CODE = 6'h21;
  localparam logic [5:0] NEVER_CODE = 6'h1F;

  // PINS AND DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        adc_clk = 1'b0;
  logic [11:0] adc_data = 12'h000;
  logic        adc_frame = 1'b0;
  wire         det_clk;
  wire  [17:0] det_data;
  logic        tach = 1'b0;
  logic        wrap_end = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire  [5:0]  scan_out;

  trc_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .adc_frame (adc_frame),
    .det_clk   (det_clk),
    .det_data  (det_data),
    .tach      (tach),
    .wrap_end  (wrap_end),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (6'h00),
    .scan_out  (scan_out)
  );

  // SETTINGS
  string sdf_file;
  int    fault_sram = -1;                   // SRAM that BIST must report, -1 for none
  int    fault_address = 0;

  initial begin
    if (!$value$plusargs("fault_sram=%d", fault_sram)) fault_sram = -1;
    if (!$value$plusargs("fault_address=%d", fault_address)) fault_address = 0;
    if ($value$plusargs("sdf=%s", sdf_file)) $sdf_annotate(sdf_file, dut);
  end

  // CLOCKS
  // clk runs at 7.30 ns and adc_clk at 10 ns, offset so that no edges meet.
  longint cycles = 0;

  initial begin
    #0.9;
    forever begin
      #3.65;
      clk = ~clk;
    end
  end

  always @(posedge clk) cycles++;

  initial begin
    #2.37;
    forever begin
      #5.0;
      adc_clk = ~adc_clk;
    end
  end

  // CHECK BOOKKEEPING
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 50) $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // ADC SOURCE
  // Every channel carries a constant level of its own. With both PI shifts at
  // 15, F = 0 and a zero integrator, each sample gives one strobe, and a
  // constant input comes out unchanged whatever mu the phase sets.
  int level [8] = '{-21, -15, -9, -3, 3, 9, 15, 21};
  int pair = 3;

  always @(posedge adc_clk) begin
    #3.0;
    pair = (pair + 1) % 4;
    adc_frame = (pair == 0);
    adc_data = {6'(level[2 * pair + 1]), 6'(level[2 * pair])};
  end

  // SPI MASTER
  // Mode 0 at 25 MHz. MISO is taken 18 ns before each rising edge.
  logic [31:0] spi_reply;
  event        spi_last_rise;

  task automatic spi_transfer(input int bits, input logic [31:0] word);
    spi_reply = 32'h0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = word[bits - 1 - i];
      #2.0;
      spi_reply = {spi_reply[30:0], spi_miso};
      #18.0;
      spi_sclk = 1'b1;
      if (i == bits - 1) ->spi_last_rise;
      #20.0;
      spi_sclk = 1'b0;
    end
    #20.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #40.0;
  endtask

  task automatic spi_write(input int address, input logic [15:0] value);
    spi_transfer(24, {8'(address & 'h7F), value});
  endtask

  task automatic spi_read(input int address, output logic [15:0] value);
    spi_transfer(32, {1'b1, 7'(address), 24'h000000});
    value = spi_reply[15:0];
  endtask

  task automatic expect_reg(input int address, input logic [15:0] expected, input logic [15:0] mask,
                            input string what);
    logic [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)", what, address, value,
                     expected, mask));
  endtask

  // SRAM_SELECT to SRAM_DATA3 are written only when they change.
  logic [15:0] staged [6];

  initial begin
    for (int k = 0; k < 6; k++) staged[k] = 16'hxxxx;
  end

  task automatic stage(input int address, input logic [15:0] value);
    if (staged[address - SRAM_SELECT] !== value) spi_write(address, value);
    staged[address - SRAM_SELECT] = value;
  endtask

  task automatic sram_write(input int sram, input int address, input logic [63:0] word);
    stage(SRAM_SELECT, 16'(sram));
    stage(SRAM_ADDRESS, 16'(address));
    for (int k = 0; k < ((sram >= 8) ? 2 : 4); k++) stage(SRAM_DATA0 + k, word[16 * k +: 16]);
    spi_write(SRAM_COMMAND, 16'h0001);
  endtask

  task automatic sram_check(input int sram, input int address, input logic [63:0] word);
    logic [15:0] value;
    stage(SRAM_SELECT, 16'(sram));
    stage(SRAM_ADDRESS, 16'(address));
    spi_write(SRAM_COMMAND, 16'h0002);
    for (int k = 2; k < 6; k++) staged[k] = 16'hxxxx;
    #200.0;
    for (int k = 0; k < ((sram >= 8) ? 2 : 4); k++) begin
      spi_read(SRAM_DATA0 + k, value);
      staged[2 + k] = value;
      if (value !== word[16 * k +: 16])
        fail($sformatf("SRAM %0d word %02h bits %0d up read %04h after the reload, written %04h", sram, address,
                       16 * k, value, word[16 * k +: 16]));
    end
  endtask

  // DETECTOR MONITOR
  // The first rotation after the datapath reset starts with the frame code.
  bit     aligned = 1'b0;
  bit     counting = 1'b0;
  int     det_cycle = 0;
  int     frames = 0;
  int     track_count [8];
  int     track_seen [8];
  longint slot_errors = 0;

  initial begin
    for (int t = 0; t < 8; t++) begin
      track_count[t] = 0;
      track_seen[t] = 0;
    end
  end

  always @(posedge det_clk) begin
    logic [5:0] slot [3];
    for (int k = 0; k < 3; k++) slot[k] = det_data[6 * k +: 6];
    if (!aligned && slot[0] === FRAME_CODE) aligned = 1'b1;
    if (aligned) begin
      for (int k = 0; k < 3; k++) begin
        int track;
        track = (3 * (det_cycle % 8) + k) % 8;
        if ($isunknown(slot[k]) || slot[k] === NEVER_CODE) begin
          slot_errors++;
          if (slot_errors <= 10) fail($sformatf("slot code %b on det_data", slot[k]));
        end else if (slot[k] === FRAME_CODE) begin
          if (k != 0 || det_cycle % 1024 != 0) begin
            slot_errors++;
            if (slot_errors <= 10) fail($sformatf("frame code in slot %0d of det_clk cycle %0d", k, det_cycle));
          end else frames++;
        end else if (slot[k] !== EMPTY_CODE) begin
          // The datapath reset clears the interpolator history, so a track's
          // first three samples may mix the level with zeros.
          track_seen[track]++;
          if (track_seen[track] > 3 && $signed(slot[k]) != level[track]) begin
            slot_errors++;
            if (slot_errors <= 10)
              fail($sformatf("track %0d carries %0d, its channel sends %0d", track, $signed(slot[k]), level[track]));
          end
          if (counting) track_count[track]++;
        end
      end
      if (det_cycle % 1024 == 0 && slot[0] !== FRAME_CODE) begin
        slot_errors++;
        if (slot_errors <= 10) fail($sformatf("no frame code at det_clk cycle %0d", det_cycle));
      end
      det_cycle++;
    end
  end

  // MAIN
  initial begin
    logic [15:0] value;
    longint start_cycle;
    longint done_cycle;
    int polls;
    int wrap;
    logic [63:0] state [8];
    logic [31:0] profile [2];
    $display("NOTE BIST run at 7.30 ns, fault expected in SRAM %0d", fault_sram);
    #60.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    #1000.0;
    expect_reg(ID, 16'h7C18, 16'hFFFF, "ID");

    // BIST START
    spi_write(CONTROL, 16'h0002);
    fork
      spi_write(CONTROL, 16'h0022);
      begin
        @(spi_last_rise);
        start_cycle = cycles;
      end
    join
    expect_reg(STATUS, 16'h0001, 16'h0007, "BIST busy after its start");

    // POLL
    polls = 0;
    do begin
      spi_read(STATUS, value);
      polls++;
    end while (value[0] === 1'b1 && polls < 100);
    done_cycle = cycles;
    $display("FIGURE bist_cycles_bound %0d", done_cycle - start_cycle);
    $display("NOTE BIST done after %0d status reads, STATUS %04h", polls, value);
    if (value[0] !== 1'b0) fail("BIST still busy after 100 status reads");
    if (value[1] !== 1'b1) fail($sformatf("STATUS %04h at the end of BIST, done not set", value));

    // RESULT PER MACRO
    if (fault_sram < 0 && value[2] !== 1'b0) fail($sformatf("STATUS %04h reports a BIST failure", value));
    if (fault_sram >= 0 && value[2] !== 1'b1) fail($sformatf("STATUS %04h reports no BIST failure", value));
    for (int s = 0; s < 10; s++) begin
      logic [15:0] expected;
      spi_read(BIST_FAIL0 + s, value);
      expected = (s == fault_sram) ? 16'h0100 | 16'(fault_address) : 16'h0000;
      $display("MACRO %0d %s address %02h (BIST_FAIL%0d %04h)", s, value[8] ? "fail" : "pass", value[7:0], s, value);
      if (value !== expected)
        fail($sformatf("BIST_FAIL%0d reads %04h, expected %04h", s, value, expected));
    end
    spi_write(STATUS, 16'h0006);
    expect_reg(STATUS, 16'h0000, 16'h0007, "STATUS after clearing done and fail");

    // RELOAD
    wrap = 'h35;
    for (int r = 0; r < 2; r++) begin
      profile[r] = 32'h0120_0300 + 32'(r);
      sram_write(8 + r, 1, {32'h0, profile[r]});
    end
    for (int c = 0; c < 8; c++) begin
      state[c] = {12'h000, 4'h3, 4'hF, 4'hF, 16'h9C2C, 24'h000000};
      sram_write(c, wrap, state[c]);
    end
    sram_check(9, 1, {32'h0, profile[1]});
    sram_check(3, wrap, state[3]);
    spi_write(WRAP, 16'(wrap));

    // TRAFFIC
    spi_write(CONTROL, 16'h0000);
    spi_write(CONTROL, 16'h0010);
    for (int k = 0; k < 300 && !aligned; k++) #10.0;
    if (!aligned) fail("no frame code on det_data after the datapath reset");
    #1500.0;
    counting = 1'b1;
    #4000.0;
    counting = 1'b0;
    for (int t = 0; t < 8; t++) begin
      $display("NOTE track %0d: %0d retimed samples in 4 us", t, track_count[t]);
      if (track_count[t] < 90 || track_count[t] > 110)
        fail($sformatf("track %0d carries %0d samples in 4 us, expected 100", t, track_count[t]));
    end
    expect_reg(STATUS, 16'h0000, 16'h0067, "STATUS after the traffic");

    $display("FIGURE sim_cycles %0d", cycles);
    $display("NOTE run ends at %0.1f ns with %0d errors", $realtime, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // PROGRESS
  always #10000.0 begin
    $display("NOTE %0.0f ns, %0d clk cycles", $realtime, cycles);
    $fflush;
  end

  // WATCHDOG
  initial begin
    #400000.0;
    fail("watchdog expired");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
