// March C- controller broadcasting to the BIST collars of all ten SRAMs.
module trc_mbist (
  input  logic       clk,
  input  logic       rst_clk_n,
  input  logic       scan_en,
  input  logic       start_request,
  input  logic       datapath_reset_request,
  output logic       busy,
  output logic       done,
  output logic       refused,
  output logic       clear,
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [7:0] bist_addr,
  output logic       bist_invert,
  output logic       check,
  output logic       check_invert,
  output logic [7:0] check_address
);

  typedef enum logic [2:0] {
    Idle,
    Enter,
    Run,
    Leave,
    Drain,
    Exit,
    Finish
  } state_t;

  state_t     state;
  logic       clock_enable;
  logic       gated_clk;
  logic [2:0] element;       // March element, 6 once every element is done
  logic [7:0] count;
  logic       second;        // write half of a read-write element
  logic       element_read;
  logic       element_write;
  logic       read_value;
  logic       write_value;
  logic       descending;
  logic       issue_read;
  logic       read_stage;
  logic       read_stage_invert;
  logic [7:0] read_stage_address;

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign element_read  = element != 3'd0;
  assign element_write = element != 3'd5;
  assign read_value    = element == 3'd2 || element == 3'd4;
  assign write_value   = element == 3'd1 || element == 3'd3;
  assign descending    = element == 3'd3 || element == 3'd4;
  assign issue_read    = element_read & ~second;

  // CLOCK GATE
  // The start request opens the gate for the edge that takes it, and a refusal keeps it open one
  // more edge to end its pulse.
  assign clock_enable = start_request | busy | refused;

  trc_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEQUENCER
  // A_BIST_EN changes only with both enables low in the cycle before and after.
  always_ff @(posedge gated_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      state       <= Idle;
      busy        <= 1'b0;
      done        <= 1'b0;
      refused     <= 1'b0;
      clear       <= 1'b0;
      bist_en     <= 1'b0;
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= '0;
      bist_invert <= 1'b0;
      element     <= '0;
      count       <= '0;
      second      <= 1'b0;
    end else begin
      refused <= 1'b0;
      clear   <= 1'b0;
      done    <= 1'b0;

      unique case (state)
        Idle: begin
          if (start_request && datapath_reset_request) begin
            state <= Enter;
            busy  <= 1'b1;
            clear <= 1'b1;
          end else if (start_request) begin
            refused <= 1'b1;
          end
        end

        Enter: begin
          state   <= Run;
          bist_en <= 1'b1;
          element <= '0;
          count   <= '0;
          second  <= 1'b0;
        end

        Run: begin
          if (element == 3'd6) begin
            state    <= Leave;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
          end else begin
            bist_men    <= 1'b1;
            bist_wen    <= ~issue_read;
            bist_ren    <= issue_read;
            bist_addr   <= descending ? ~count : count;
            bist_invert <= issue_read ? read_value : write_value;
            if (issue_read && element_write) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              count  <= count + 8'd1;
              if (count == 8'hFF) begin
                element <= element + 3'd1;
              end
            end
          end
        end

        Leave: begin
          state   <= Drain;
          bist_en <= 1'b0;
        end

        // The last compare happens in the collars one cycle later than the controller's
        // check, so done waits one cycle for it.
        Drain: begin
          state <= Exit;
        end

        Exit: begin
          state <= Finish;
          done  <= 1'b1;
        end

        Finish: begin
          state <= Idle;
          busy  <= 1'b0;
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // READ CHECK PIPELINE
  // The wrapper delivers read data two cycles after the request reaches the SRAM, so the expected
  // value and address follow the read through two stages here. The collars register both the
  // operation and the check, which keeps them aligned.
  always_ff @(posedge gated_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      read_stage         <= 1'b0;
      read_stage_invert  <= 1'b0;
      read_stage_address <= '0;
      check              <= 1'b0;
      check_invert       <= 1'b0;
      check_address      <= '0;
    end else begin
      read_stage         <= bist_men & bist_ren;
      read_stage_invert  <= bist_invert;
      read_stage_address <= bist_addr;
      check              <= read_stage;
      check_invert       <= read_stage_invert;
      check_address      <= read_stage_address;
    end
  end

  // A closed gate never holds back a change
  a_gate_idle: assert property (@(posedge clk) disable iff (!rst_clk_n)
    clock_enable ||
    (state == Idle && !busy && !done && !refused && !clear && !bist_en && !bist_men && !read_stage && !check &&
     read_stage_invert == bist_invert && check_invert == read_stage_invert &&
     read_stage_address == bist_addr && check_address == read_stage_address));

endmodule
