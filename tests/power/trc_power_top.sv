module trc_power_top (
  output logic window
);

  trc_tb bench ();

  // The sustained window is the bench's own rate window, which opens well
  // after lock-in. The virus window opens with the full load, in the time
  // step that prints FIGURE virus_load_start_ns, and stays open to the end.
  string test;
  bit    virus = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "sustained";
    virus = (test == "virus");
  end

  assign window = virus ? bench.tach_random : bench.rate_on;

  always @(posedge window) $display("WINDOW open %0.3f ns", $realtime);
  always @(negedge window) $display("WINDOW closed %0.3f ns", $realtime);

endmodule
