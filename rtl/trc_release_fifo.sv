// Release FIFO of one logical track with a delay stored in every entry.
module trc_release_fifo (
  input  logic       clk,
  input  logic       rst_clk_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic [1:0] push_count,
  input  logic [5:0] first_value,
  input  logic [5:0] second_value,
  input  logic [3:0] push_delay,
  input  logic       pop,
  output logic       released,
  output logic [5:0] head,
  output logic       overflow
);

  localparam int Depth = 20;

  logic [5:0] value [Depth];
  logic [3:0] delay [Depth];
  logic [4:0] write_index;
  logic [4:0] second_index;
  logic [4:0] follow_index;   // entry behind the head
  logic [4:0] count;          // entries held, head included
  logic [4:0] room;
  logic [1:0] accepted;
  logic [4:0] count_pushed;
  logic [5:0] even_value;
  logic [5:0] odd_value;
  logic [3:0] head_delay;
  logic       take;
  logic       released_after_take;
  logic       released_after_hold;

  function automatic logic [4:0] advance(input logic [4:0] index, input logic [1:0] step);
    logic [5:0] sum;
    sum = {1'b0, index} + {4'd0, step};
    return (sum >= 6'(Depth)) ? 5'(sum - 6'(Depth)) : sum[4:0];
  endfunction

  // ADMISSION
  // A push that finds the FIFO full is dropped. A pop in the same cycle
  // does not make room, which keeps the late pop out of the write enables.
  assign room     = 5'(Depth) - count;
  assign accepted = (room < {3'd0, push_count}) ? room[1:0] : push_count;

  assign overflow     = accepted != push_count;
  assign count_pushed = count + {3'd0, accepted};

  // STORAGE
  // Even and odd entries each take one of the two pushes, which alternate
  // with the parity of the write index, so every entry sees a single data
  // input. The depth is even, so the parity holds across the wrap.
  assign second_index = advance(write_index, 2'd1);
  assign even_value   = write_index[0] ? second_value : first_value;
  assign odd_value    = write_index[0] ? first_value : second_value;

  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic entry_clk;

    trc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((accepted != 2'd0 && write_index == 5'(i)) || (accepted == 2'd2 && second_index == 5'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_clk_n) begin
      if (!rst_clk_n) begin
        value[i] <= '0;
        delay[i] <= '0;
      end else begin
        value[i] <= (i % 2 == 0) ? even_value : odd_value;
        delay[i] <= push_delay;
      end
    end
  end

  // HEAD REGISTER
  // The head and its release flag are kept in registers, loaded from the
  // entry behind the head on a pop, so the late pop only selects between
  // two prepared values. That entry is always written before a pop,
  // because a released head has at least one entry behind it.
  assign take                = pop && released;
  assign released_after_take = count_pushed - 5'd1 > {1'b0, delay[follow_index]};
  assign released_after_hold = count_pushed > {1'b0, (count == '0) ? push_delay : head_delay};

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      released <= 1'b0;
    end else if (clear) begin
      released <= 1'b0;
    end else if (take) begin
      released <= released_after_take;
    end else begin
      released <= released_after_hold;
    end
  end

  logic head_clk;

  trc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (~clear & (take | count == '0)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      head       <= '0;
      head_delay <= '0;
    end else if (take) begin
      head       <= value[follow_index];
      head_delay <= delay[follow_index];
    end else begin
      head       <= first_value;
      head_delay <= push_delay;
    end
  end

  // POINTERS
  logic pointer_clk;

  trc_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (clear | accepted != 2'd0 | take),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      write_index  <= '0;
      follow_index <= 5'd1;
      count        <= '0;
    end else if (clear) begin
      write_index  <= '0;
      follow_index <= 5'd1;
      count        <= '0;
    end else begin
      write_index  <= advance(write_index, accepted);
      follow_index <= take ? advance(follow_index, 2'd1) : follow_index;
      count        <= take ? count_pushed - 5'd1 : count_pushed;
    end
  end

endmodule
