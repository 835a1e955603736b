// Scan shift through the pads of trc_chip, one stimulus line per 50 ns cycle.
`timescale 1ns/1ps
module trc_scan_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         test_mode = 1'b1;
  reg         scan_en = 1'b1;
  reg  [5:0]  scan_in = 6'd0;
  wire [5:0]  scan_out;
  wire        det_clk;
  wire [17:0] det_data;
  wire        spi_miso;
  reg  [5:0]  bits;
  reg  [1023:0] stimulus_path;
  reg  [1023:0] response_path;
  integer     stimulus;
  integer     response;

  always #25 clk = ~clk;

  // spi_cs_n is held low because it resets the SPI bit counter and shift register directly, in test mode as well
  trc_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_clk   (1'b0),
    .adc_data  (12'd0),
    .adc_frame (1'b0),
    .det_clk   (det_clk),
    .det_data  (det_data),
    .tach      (1'b0),
    .wrap_end  (1'b0),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b0),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $display("missing +stimulus= or +response=");
      $finish;
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $display("cannot open the stimulus or response file");
      $finish;
    end

    // Reset
    // In test mode rst_n reaches every register without a synchronizer, so it is pulsed once with the clock
    // running and then held high, because an asserted reset would clear the chains while they shift.
    repeat (4) @(posedge clk);
    #10 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Shift
    while ($fscanf(stimulus, "%b\n", bits) == 1) begin
      #10 scan_in = bits;
      #35 $fdisplay(response, "%b", scan_out);
      @(posedge clk);
    end
    $fclose(response);
    $finish;
  end

endmodule
