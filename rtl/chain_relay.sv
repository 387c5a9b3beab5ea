// Threshold relay of one node. Relay words from the east pass a credit
// buffer and are sent on west unchanged, and a node that waits for an
// occasion applies its mask once words 0, 1 and 2 of it pass in order, as
// word 2 enters the forward register.
// The tail instead builds the relay from the stat words that chain_stats
// hands over: the noise word starts a pipelined multiply for the threshold,
// each tap word adds one mask bit, and after word 64 the three relay words
// go west while further tail words are held off.
module chain_relay (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  role,
  input  logic [15:0] alpha,
  input  logic        w_up,
  input  logic        e_up,
  input  logic        e_thr_valid,
  input  logic [63:0] e_thr_data,
  output logic        e_thr_credit,
  output logic        w_thr_valid,
  output logic [63:0] w_thr_data,
  input  logic        w_thr_credit,
  input  logic        tail_valid,
  // Header bits 55:52 of a tail word are always 0 and are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] tail_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        tail_hold,
  input  logic        wait_relay,
  input  logic [3:0]  wait_occ,
  output logic        relay_applied,
  output logic [63:0] relay_mask
);

  localparam logic [1:0] ROLE_HEAD = 2'd0;
  localparam logic [1:0] ROLE_TAIL = 2'd2;
  localparam logic [47:0] THRESHOLD_MAX = {48{1'b1}};

  logic        is_head;
  logic        is_tail;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_take;
  logic [7:0]  relay_index;
  logic [3:0]  relay_occ;
  logic        relay_in_order;
  logic        relay_complete;
  logic        forward_valid;
  logic [63:0] forward_data;
  logic        send_valid;
  logic [63:0] send_data;
  logic        send;
  logic        west_credit;
  logic [2:0]  credit_count;
  logic        track_valid;
  logic [3:0]  track_occ;
  logic        track_second;
  logic [31:0] track_mask_low;
  logic [7:0]  tail_index;
  logic [3:0]  tail_occ;
  logic [47:0] tail_sum;
  logic        tail_in_order;
  logic        tail_complete;
  logic        build_valid;
  logic [3:0]  build_occ;
  logic [6:0]  build_next;
  logic        multiply_1;
  logic        multiply_2;
  logic        multiply_3;
  logic        multiply_4;
  logic [19:0] partial [4][2];
  logic [27:0] slice_product [4];
  logic [39:0] product_low;
  logic [39:0] product_high;
  logic [49:0] product_sum;
  logic [49:0] product;
  logic [47:0] threshold;
  logic [63:0] mask;
  logic        above;
  logic        relay_pending;
  logic [1:0]  relay_word;
  logic [47:0] relay_value;

  assign is_head = (role == ROLE_HEAD);
  assign is_tail = (role == ROLE_TAIL);

  // east receiver
  // The tail takes and drops every word, so that the credits it returns keep the east
  // neighbour's count right through any later change of role.
  link_rx_buffer #(.WIDTH(64), .DEPTH(4)) u_east_buffer (
    .clk         (clk),
    .rst         (rst),
    .up          (e_up),
    .port_valid  (e_thr_valid),
    .port_data   (e_thr_data),
    .port_credit (e_thr_credit),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .take        (head_take | is_tail)
  );

  // the head sinks relay words, a middle node forwards them
  assign head_take = head_valid & ~is_tail & (is_head | ~forward_valid | send);

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid <= 1'b0;
    end else if (head_take & ~is_head) begin
      forward_valid <= 1'b1;
    end else if (send) begin
      forward_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      forward_data <= head_data;
    end
  end

  // relay words 0, 1 and 2 of one occasion in order
  assign relay_index = head_data[63:56];
  assign relay_occ = head_data[51:48];
  assign relay_in_order = track_valid & (relay_occ == track_occ);
  assign relay_complete = head_take & relay_in_order & track_second & (relay_index == 8'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid <= 1'b0;
      track_second <= 1'b0;
      track_occ <= 4'd0;
    end else if (head_take) begin
      if (relay_index == 8'd0) begin
        track_valid <= 1'b1;
        track_second <= 1'b0;
        track_occ <= relay_occ;
      end else if (relay_in_order & ~track_second & (relay_index == 8'd1)) begin
        track_second <= 1'b1;
      end else begin
        track_valid <= 1'b0;
        track_second <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take & (relay_index == 8'd1)) begin
      track_mask_low <= head_data[31:0];
    end
  end

  // tail words in order
  assign tail_index = tail_data[63:56];
  assign tail_occ = tail_data[51:48];
  assign tail_sum = tail_data[47:0];
  assign tail_in_order = build_valid & (tail_occ == build_occ) & (tail_index == {1'b0, build_next});
  assign tail_complete = is_tail & tail_valid & tail_in_order & (tail_index == 8'd64);

  // Hold tail words while the threshold is in the multiplier and while a
  // relay waits to leave. Words 0 and 64 also hold the next word in their
  // own cycle, because the registers that would cover it set a cycle late.
  assign tail_hold = multiply_1 | multiply_2 | multiply_3 | multiply_4 | relay_pending
                   | (tail_valid & ((tail_index == 8'd0) | (tail_index == 8'd64)));

  always_ff @(posedge clk) begin
    if (rst | ~is_tail) begin
      build_valid <= 1'b0;
      build_occ <= 4'd0;
      build_next <= 7'd0;
    end else if (tail_valid) begin
      if (tail_index == 8'd0) begin
        build_valid <= 1'b1;
        build_occ <= tail_occ;
        build_next <= 7'd1;
      end else if (tail_in_order & ~tail_complete) begin
        build_next <= build_next + 7'd1;
      end else begin
        build_valid <= 1'b0;
      end
    end
  end

  // threshold multiply over four register stages
  // Each byte of alpha times 12-bit slices of the noise sum, then the slice products, then the
  // slices in pairs, then the whole product.
  assign product_sum = 50'(({24'd0, product_low} + {product_high, 24'd0}) >> 14);

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_1 <= 1'b0;
      multiply_2 <= 1'b0;
      multiply_3 <= 1'b0;
      multiply_4 <= 1'b0;
    end else begin
      multiply_1 <= is_tail & tail_valid & (tail_index == 8'd0);
      multiply_2 <= multiply_1;
      multiply_3 <= multiply_2;
      multiply_4 <= multiply_3;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_valid & (tail_index == 8'd0)) begin
      for (int k = 0; k < 4; k++) begin
        partial[k][0] <= alpha[7:0] * tail_sum[12*k +: 12];
        partial[k][1] <= alpha[15:8] * tail_sum[12*k +: 12];
      end
    end
    if (multiply_1) begin
      for (int k = 0; k < 4; k++) begin
        slice_product[k] <= 28'(partial[k][0]) + {partial[k][1], 8'd0};
      end
    end
    if (multiply_2) begin
      product_low <= 40'(slice_product[0]) + {slice_product[1], 12'd0};
      product_high <= 40'(slice_product[2]) + {slice_product[3], 12'd0};
    end
    if (multiply_3) begin
      product <= product_sum;
    end
    if (multiply_4) begin
      threshold <= (product[49:48] != 2'd0) ? THRESHOLD_MAX : product[47:0];
    end
  end

  // mask bits enter at the top, so tap 0 ends in bit 0
  assign above = tail_sum > threshold;

  always_ff @(posedge clk) begin
    if (tail_valid & tail_in_order) begin
      mask <= {above, mask[63:1]};
    end
  end

  // relay words of the tail
  always_ff @(posedge clk) begin
    if (rst) begin
      relay_pending <= 1'b0;
      relay_word <= 2'd0;
    end else if (tail_complete) begin
      relay_pending <= 1'b1;
      relay_word <= 2'd0;
    end else if (send & is_tail) begin
      relay_word <= relay_word + 2'd1;
      if (relay_word == 2'd2) begin
        relay_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    case (relay_word)
      2'd0:    relay_value = threshold;
      2'd1:    relay_value = {16'd0, mask[31:0]};
      default: relay_value = {16'd0, mask[63:32]};
    endcase
  end

  // west sender
  assign send_valid = is_tail ? relay_pending : forward_valid;
  assign send_data = is_tail ? {6'd0, relay_word, 4'd0, build_occ, relay_value} : forward_data;
  assign send = send_valid & ~is_head & w_up & (credit_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      west_credit <= 1'b0;
    end else begin
      west_credit <= w_thr_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~w_up) begin
      credit_count <= 3'd0;
    end else begin
      credit_count <= credit_count + {2'd0, west_credit} - {2'd0, send};
    end
  end

  // Check only after a reset has been seen, because before it the state comes from
  // random or unknown flops in simulation.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && w_up) begin
      assert (!(credit_count == 3'd4 && west_credit)) else $error("west relay credit count above 4");
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_thr_valid <= 1'b0;
    end else begin
      w_thr_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      w_thr_data <= send_data;
    end
  end

  // mask applied by this node
  always_ff @(posedge clk) begin
    if (rst) begin
      relay_applied <= 1'b0;
      relay_mask <= 64'd0;
    end else begin
      relay_applied <= 1'b0;
      if (relay_complete & ~is_tail & wait_relay & (wait_occ == track_occ)) begin
        relay_applied <= 1'b1;
        relay_mask <= {head_data[31:0], track_mask_low};
      end
      if (tail_complete & wait_relay & (wait_occ == build_occ)) begin
        relay_applied <= 1'b1;
        relay_mask <= {above, mask[63:1]};
      end
    end
  end

endmodule
