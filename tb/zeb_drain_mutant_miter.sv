// Drain stage against a mutated copy

module zeb_drain_mutant_miter #(
  parameter logic [2:0] INDEX = 3'd7
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         out_credit,
  input  logic         sum_valid,
  input  logic [31:0]  sum
);

  logic         original_in_credit;
  logic         original_out_valid;
  logic [127:0] original_out_data;
  logic         original_sum_pop;
  logic         mutant_in_credit;
  logic         mutant_out_valid;
  logic [127:0] mutant_out_data;
  logic         mutant_sum_pop;

  zeb_tile_drain u_original (
    .clk        (clk),
    .reset      (reset),
    .tile_index (INDEX),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_credit  (original_in_credit),
    .out_valid  (original_out_valid),
    .out_data   (original_out_data),
    .out_credit (out_credit),
    .sum_valid  (sum_valid),
    .sum        (sum),
    .sum_pop    (original_sum_pop)
  );

  zeb_tile_drain_mutant u_mutant (
    .clk        (clk),
    .reset      (reset),
    .tile_index (INDEX),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_credit  (mutant_in_credit),
    .out_valid  (mutant_out_valid),
    .out_data   (mutant_out_data),
    .out_credit (out_credit),
    .sum_valid  (sum_valid),
    .sum        (sum),
    .sum_pop    (mutant_sum_pop)
  );

  // Reset both copies on the first edge
  // Their registers power up unrelated, so the claim covers any state before the reset.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // Compare the ports
  // The beat register has no reset and counts only while out_valid is high.
  always_comb begin
    if (started) begin
      assert (mutant_in_credit == original_in_credit);
      assert (mutant_out_valid == original_out_valid);
      assert (mutant_sum_pop == original_sum_pop);
      assert (!original_out_valid || mutant_out_data == original_out_data);
    end
  end

  // Relate the states for the induction
  always_comb begin
    if (started) begin
      assert (u_mutant.credits == u_original.credits);
      assert (u_mutant.other_half == u_original.other_half);
    end
  end

  if (INDEX == 3'd7) begin : g_bottom
    // Hold the bottom tile to the beat of its own half
    // Its receive buffer is never read, so the two copies may differ there.
    always_comb begin
      if (started) begin
        assert (!u_original.other_half);
      end
    end
  end else begin : g_chain
    logic [1:0] count_low;
    logic [3:0] live;

    assign count_low = u_original.receive_count[1:0];

    // Mark the entries still to be read
    always_comb begin
      live = '0;
      for (int index = 0; index < 4; index++) begin
        for (int ahead = 0; ahead < 4; ahead++) begin
          if (u_original.receive_count > 3'(ahead) && u_original.receive_read_select[(index - ahead) & 3]) begin
            live[index] = 1'b1;
          end
        end
      end
    end

    // Check the buffer pointers and the entries still to be read
    always_comb begin
      if (started) begin
        assert (u_mutant.receive_count == u_original.receive_count);
        assert (u_mutant.receive_read_select == u_original.receive_read_select);
        assert (u_mutant.receive_write_select == u_original.receive_write_select);
        assert (u_original.receive_read_select inside {4'b0001, 4'b0010, 4'b0100, 4'b1000});
        assert (u_original.receive_write_select
                == 4'((u_original.receive_read_select << count_low)
                      | (u_original.receive_read_select >> (3'd4 - 3'(count_low)))));
        for (int index = 0; index < 4; index++) begin
          assert (!live[index] || u_mutant.receive_entry[index] == u_original.receive_entry[index]);
        end
      end
    end
  end

endmodule
