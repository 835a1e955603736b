// Register file, status collection and the indirect SRAM access sequencer.
module trc_registers (
  input  logic             clk,
  input  logic             rst_clk_n,
  input  logic             scan_en,

  // SPI requests
  input  logic             request_valid,
  input  logic             request_read,
  input  logic [6:0]       request_address,
  input  logic [15:0]      request_data,
  output logic [15:0]      read_data,

  // Control
  output logic             capture_reset,
  output logic             datapath_reset_request,
  output logic             datapath_reset,
  output logic             reseed_enable,
  output logic             velocity_enable,
  output logic [3:0]       kp_v,
  output logic [3:0]       ki_v,
  output logic             load_request,
  output logic             bist_start_request,
  output logic             wrap_write,
  output logic [8:0]       wrap_value,
  output logic             frequency_write,
  output logic [15:0]      frequency_value,

  // Status sources
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_refused,
  input  logic [9:0]       bist_fail,
  input  logic [9:0][7:0]  bist_fail_address,
  input  logic [7:0]       wrap,
  input  logic             direction,
  input  logic             turnaround_busy,
  input  logic             fifo_overflow,
  input  logic             deskew_overflow,
  input  logic [15:0]      frequency_word,
  input  logic [15:0]      tach_period,
  input  logic [15:0]      reseed_word,
  input  logic [1:0]       symbol_sent,
  input  logic [7:0][15:0] channel_phase,

  // SRAM configuration bus
  output logic             bus_valid,
  output logic [3:0]       bus_select,
  output logic [1:0]       bus_operation,
  output logic [1:0]       bus_slice,
  output logic [15:0]      bus_data,
  output logic [7:0]       bus_address,
  input  logic [9:0]       access_done,
  input  logic [7:0][63:0] state_word,
  input  logic [1:0][31:0] profile_word
);

  localparam logic [6:0] AddressId           = 7'h00;
  localparam logic [6:0] AddressControl      = 7'h01;
  localparam logic [6:0] AddressStatus       = 7'h02;
  localparam logic [6:0] AddressWrap         = 7'h03;
  localparam logic [6:0] AddressVelocityGain = 7'h04;
  localparam logic [6:0] AddressFrequency    = 7'h05;
  localparam logic [6:0] AddressTachPeriod   = 7'h06;
  localparam logic [6:0] AddressReseed       = 7'h07;
  localparam logic [6:0] AddressSramSelect   = 7'h08;
  localparam logic [6:0] AddressSramAddress  = 7'h09;
  localparam logic [6:0] AddressSramData0    = 7'h0A;
  localparam logic [6:0] AddressSramData3    = 7'h0D;
  localparam logic [6:0] AddressSramCommand  = 7'h0E;
  localparam logic [6:0] AddressSymbolCount  = 7'h0F;
  localparam logic [6:0] AddressBistFail0    = 7'h10;
  localparam logic [6:0] AddressBistFail9    = 7'h19;
  localparam logic [6:0] AddressTrackPhase   = 7'h1A;

  localparam logic [7:0] ChipIdentifier = 8'h7C;
  localparam logic [3:0] TrackCount     = 4'd8;
  localparam logic [3:0] MetalRevision  = 4'h1;

  localparam logic [1:0] OperationSlice = 2'd0;
  localparam logic [1:0] OperationWrite = 2'd1;
  localparam logic [1:0] OperationRead  = 2'd2;

  logic        write_strobe;
  logic [3:0]  control;
  logic [8:1]  status_sticky;   // W1C bits
  logic [7:0]  velocity_gain;
  logic [3:0]  sram_select;
  logic [7:0]  sram_address;
  logic [3:0][15:0] staging;  // SRAM_DATA0 to SRAM_DATA3
  logic [15:0] symbol_count;
  logic [15:0] status;
  logic [8:1]  status_set;
  logic [8:1]  status_clear;
  logic        command_write;
  logic        command_read;
  logic        command;
  logic        access_refused;
  logic        access_start;
  logic        access_busy;
  logic        access_waiting;
  logic        access_finished;
  logic [63:0] returned_word;
  logic [1:0]  data_slice;
  logic [1:0]  request_slice;

  assign write_strobe = request_valid & ~request_read;

  // CONTROL
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      control            <= 4'b0011;
      load_request       <= 1'b0;
      bist_start_request <= 1'b0;
    end else begin
      load_request       <= 1'b0;
      bist_start_request <= 1'b0;
      if (write_strobe && request_address == AddressControl) begin
        control            <= request_data[3:0];
        load_request       <= request_data[4];
        bist_start_request <= request_data[5];
      end
    end
  end

  assign capture_reset          = control[0];
  assign datapath_reset_request = control[1];
  assign reseed_enable          = control[2];
  assign velocity_enable        = control[3];

  // BIST keeps the datapath in reset whatever CONTROL says
  assign datapath_reset = control[1] | bist_busy;

  // STATUS
  // A hardware set in the cycle of a clearing write keeps the bit set.
  assign status_set = {bist_refused, access_refused, deskew_overflow, fifo_overflow,
                       2'b00, bist_done & |bist_fail, bist_done};
  assign status_clear = (write_strobe && request_address == AddressStatus) ? request_data[8:1] : '0;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= status_set | (status_sticky & ~status_clear);
    end
  end

  assign status = {7'b0, status_sticky[8:5], turnaround_busy, direction,
                   status_sticky[2:1], bist_busy};

  // WRAP AND FREQUENCY WRITES
  assign wrap_write      = write_strobe && request_address == AddressWrap;
  assign wrap_value      = request_data[8:0];
  assign frequency_write = write_strobe && request_address == AddressFrequency;
  assign frequency_value = request_data;

  // PLAIN REGISTERS
  logic plain_clk;

  trc_clock_gate u_plain_gate (
    .clk         (clk),
    .enable      (write_strobe),
    .test_enable (scan_en),
    .gated_clk   (plain_clk)
  );

  always_ff @(posedge plain_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      velocity_gain <= 8'h46;
      sram_select   <= '0;
      sram_address  <= '0;
    end else begin
      if (request_address == AddressVelocityGain) begin
        velocity_gain <= request_data[7:0];
      end
      if (request_address == AddressSramSelect) begin
        sram_select <= request_data[3:0];
      end
      if (request_address == AddressSramAddress) begin
        sram_address <= request_data[7:0];
      end
    end
  end

  assign ki_v = velocity_gain[3:0];
  assign kp_v = velocity_gain[7:4];

  // SYMBOL COUNT
  logic symbol_clk;

  trc_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (|symbol_sent),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      symbol_count <= '0;
    end else begin
      symbol_count <= symbol_count + {14'b0, symbol_sent};
    end
  end

  // INDIRECT SRAM ACCESS
  // Only SRAMs 0 to 9 exist, so a command with another select is ignored.
  assign command_write  = request_data[0];
  assign command_read   = request_data[1] & ~request_data[0];
  assign command        = write_strobe && request_address == AddressSramCommand &&
                          (command_write || command_read) && !access_busy && sram_select <= 4'd9;
  assign access_refused = command & bist_busy;
  assign access_start   = command & ~bist_busy;

  assign returned_word = bus_select[3] ? {32'b0, profile_word[bus_select[0]]} : state_word[bus_select[2:0]];

  // The done flags come from SRAM banks across the core, so they are registered before they steer the 64 staging
  // registers. The read word is registered beside the flag, because a tach read right after an indirect read can
  // reload the profile SRAM's output register one cycle before the staging word is loaded.
  logic        done_seen;
  logic [63:0] returned;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= |access_done;
    end
  end

  logic returned_clk;

  trc_clock_gate u_returned_gate (
    .clk         (clk),
    .enable      (access_waiting),
    .test_enable (scan_en),
    .gated_clk   (returned_clk)
  );

  always_ff @(posedge returned_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      returned <= '0;
    end else begin
      returned <= returned_word;
    end
  end

  assign access_finished = access_waiting & done_seen;

  // The write sends the staging word in four slices, then the write itself.
  logic access_clk;

  trc_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_start | access_busy),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      access_busy    <= 1'b0;
      access_waiting <= 1'b0;
      bus_valid      <= 1'b0;
      bus_select     <= '0;
      bus_operation  <= OperationSlice;
      bus_slice      <= '0;
      bus_address    <= '0;
    end else begin
      bus_valid <= 1'b0;
      if (access_start) begin
        access_busy   <= 1'b1;
        bus_valid     <= 1'b1;
        bus_select    <= sram_select;
        bus_address   <= sram_address;
        bus_slice     <= '0;
        bus_operation <= command_write ? OperationSlice : OperationRead;
        if (!command_write) begin
          access_waiting <= 1'b1;
        end
      end else if (access_busy && !access_waiting) begin
        bus_valid <= 1'b1;
        if (bus_slice == 2'd3) begin
          bus_operation  <= OperationWrite;
          access_waiting <= 1'b1;
        end else begin
          bus_slice <= bus_slice + 2'd1;
        end
      end else if (access_finished) begin
        access_busy    <= 1'b0;
        access_waiting <= 1'b0;
      end
    end
  end

  assign data_slice = access_start ? 2'd0 : bus_slice + 2'd1;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      bus_data <= '0;
    end else begin
      bus_data <= staging[data_slice];
    end
  end

  // STAGING WORD
  logic load_returned;
  logic staging_write;

  assign request_slice = request_address[1:0] + 2'd2;
  assign load_returned = access_finished && bus_operation == OperationRead;
  assign staging_write = write_strobe && request_address >= AddressSramData0 && request_address <= AddressSramData3;

  for (genvar slice = 0; slice < 4; slice++) begin : g_staging
    logic staging_clk;

    trc_clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (load_returned | (staging_write & request_slice == 2'(slice))),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk or negedge rst_clk_n) begin
      if (!rst_clk_n) begin
        staging[slice] <= '0;
      end else if (load_returned) begin
        staging[slice] <= returned[16*slice +: 16];
      end else begin
        staging[slice] <= request_data;
      end
    end
  end

  // METAL REVISION
  logic [3:0] revision;

  trc_revision #(.Value (MetalRevision)) u_revision (
    .revision (revision)
  );

  // READ MULTIPLEXER
  always_comb begin
    read_data = '0;
    unique case (request_address)
      AddressId:           read_data = {ChipIdentifier, revision, TrackCount};
      AddressControl:      read_data = {12'b0, control};
      AddressStatus:       read_data = status;
      AddressWrap:         read_data = {7'b0, direction, wrap};
      AddressVelocityGain: read_data = {8'b0, velocity_gain};
      AddressFrequency:    read_data = frequency_word;
      AddressTachPeriod:   read_data = tach_period;
      AddressReseed:       read_data = reseed_word;
      AddressSramSelect:   read_data = {12'b0, sram_select};
      AddressSramAddress:  read_data = {8'b0, sram_address};
      AddressSymbolCount:  read_data = symbol_count;
      AddressTrackPhase:   read_data = channel_phase[sram_select[2:0]];
      default: begin
        if (request_address >= AddressSramData0 && request_address <= AddressSramData3) begin
          read_data = staging[request_slice];
        end else if (request_address >= AddressBistFail0 && request_address <= AddressBistFail9) begin
          read_data = {7'b0, bist_fail[request_address[3:0]], bist_fail_address[request_address[3:0]]};
        end
      end
    endcase
  end

endmodule
