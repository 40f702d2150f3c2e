// Hermon-CCP accumulator lane

module ccp_accum_lane #(
  parameter int K = 3,
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic [89:0]  vec,
  input  logic [K-1:0] phase_select,
  input  logic         add_active,
  input  logic         shift_active,
  input  logic         clear,
  input  logic [27:0]  shift_in,
  output logic [27:0]  shift_out
);

  // Map a sum index to its two regressor fields (7 is Cb, 8 is Cr)
  function automatic int first_field(input int sum_index);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int i = 0; i < 7; i++) begin
      for (int j = i; j < 7; j++) begin
        if (count == sum_index) begin
          result = i;
        end
        count++;
      end
    end
    if (sum_index >= 35) begin
      result = sum_index - 35;
    end else if (sum_index >= 28) begin
      result = sum_index - 28;
    end
    first_field = result;
  endfunction

  function automatic int second_field(input int sum_index);
    int count;
    int result;
    count = 0;
    result = 0;
    for (int i = 0; i < 7; i++) begin
      for (int j = i; j < 7; j++) begin
        if (count == sum_index) begin
          result = j;
        end
        count++;
      end
    end
    if (sum_index >= 35) begin
      result = 8;
    end else if (sum_index >= 28) begin
      result = 7;
    end
    second_field = result;
  endfunction

  // Add three rows without propagating carries; the carries leave shifted by one bit
  function automatic logic [39:0] compress(input logic [19:0] x, input logic [19:0] y, input logic [19:0] z);
    logic [19:0] total;
    logic [19:0] carry;
    total = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    compress = {carry << 1, total};
  endfunction

  // Add two words through a Sklansky carry tree, written out so that the adder does not depend on how synthesis maps '+'
  function automatic logic [27:0] prefix_add(input logic [27:0] x, input logic [27:0] y);
    logic [27:0] generate_bits;
    logic [27:0] propagate_bits;
    logic [27:0] group_generate;
    logic [27:0] group_propagate;
    logic [27:0] next_generate;
    logic [27:0] next_propagate;
    int          partner;
    generate_bits = x & y;
    propagate_bits = x ^ y;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int level = 0; level < 5; level++) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = 0; i < 28; i++) begin
        if (((i >> level) & 1) == 1) begin
          partner = ((i >> level) << level) - 1;
          next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[partner]);
          next_propagate[i] = group_propagate[i] & group_propagate[partner];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    prefix_add = propagate_bits ^ (group_generate << 1);
  endfunction

  // Operands and the product in carry-save form
  logic [9:0]  phase_first [K];
  logic [9:0]  phase_second [K];
  logic [9:0]  operand_first;
  logic [9:0]  operand_second;
  logic [19:0] rows [10];
  logic [19:0] level1 [7];
  logic [19:0] level2 [5];
  logic [19:0] level3 [4];
  logic [19:0] level4 [3];
  logic [19:0] product_total_next;
  logic [19:0] product_carry_next;
  logic [19:0] product_total;
  logic [19:0] product_carry;

  // Sums, slot p holding sum LANE*K + p between positions
  logic [27:0] sum [K];
  logic [27:0] product_total_wide;
  logic [27:0] product_carry_wide;
  logic [27:0] row_total;
  logic [27:0] row_carry;
  logic [27:0] row_majority;
  logic [27:0] accumulated;

  // Pick the operand pair of each phase
  for (genvar p = 0; p < K; p++) begin : gen_phase
    localparam int FIRST_FIELD = first_field(LANE * K + p);
    localparam int SECOND_FIELD = second_field(LANE * K + p);
    assign phase_first[p] = vec[FIRST_FIELD*10 +: 10] & {10{phase_select[p]}};
    assign phase_second[p] = vec[SECOND_FIELD*10 +: 10] & {10{phase_select[p]}};
  end

  always_comb begin
    operand_first = 10'd0;
    operand_second = 10'd0;
    for (int p = 0; p < K; p++) begin
      operand_first = operand_first | phase_first[p];
      operand_second = operand_second | phase_second[p];
    end
  end

  // Reduce the ten partial products to two rows in five levels; no carry leaves bit 19 since the product is below 2^20
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      rows[i] = {10'd0, operand_first & {10{operand_second[i]}}} << i;
    end
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
    level1[6] = rows[9];
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {product_carry_next, product_total_next} = compress(level4[0], level4[1], level4[2]);
  end

  // Multiply
  always_ff @(posedge clk) begin
    product_total <= product_total_next;
    product_carry <= product_carry_next;
  end

  // Add the product to slot 0 and rotate the slots, so that after the K phases of a position every sum is back in its slot
  assign product_total_wide = {8'd0, product_total};
  assign product_carry_wide = {8'd0, product_carry};
  assign row_total = sum[0] ^ product_total_wide ^ product_carry_wide;
  assign row_majority = (sum[0] & product_total_wide) | (sum[0] & product_carry_wide) | (product_total_wide & product_carry_wide);
  assign row_carry = row_majority << 1;
  assign accumulated = prefix_add(row_total, row_carry);

  // Clear before the first position, accumulate, or shift toward lane 0 during write-out
  for (genvar p = 0; p < K; p++) begin : gen_slot
    logic [27:0] shift_source;
    logic [27:0] rotate_source;
    if (p == K - 1) begin : gen_tail
      assign shift_source = shift_in;
      assign rotate_source = accumulated;
    end else begin : gen_inner
      assign shift_source = sum[p+1];
      assign rotate_source = sum[p+1];
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        sum[p] <= 28'd0;
      end else if (shift_active) begin
        sum[p] <= shift_source;
      end else if (add_active) begin
        sum[p] <= rotate_source;
      end
    end
  end

  assign shift_out = sum[0];

endmodule
