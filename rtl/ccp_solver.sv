// Coefficient solver

module ccp_solver (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [23:0]  lambda,
  input  logic         use_default,
  input  logic [63:0]  mat_rdata,
  output logic         mat_re,
  output logic [5:0]   mat_raddr,
  output logic         mat_we,
  output logic [5:0]   mat_waddr,
  output logic [63:0]  mat_wdata,
  output logic         coef_valid,
  output logic [115:0] coef_cb,
  output logic [115:0] coef_cr,
  output logic         fallback,
  output logic         saturated,
  output logic         busy
);

  localparam int REGISTERS = 16;
  localparam logic [115:0] DEFAULT_SET = {20'd1024, 96'd0};

  // Operand register sources other than the register file
  localparam logic [2:0] SOURCE_BANK = 3'd1;
  localparam logic [2:0] SOURCE_RESULT = 3'd2;
  localparam logic [2:0] SOURCE_SEED = 3'd3;
  localparam logic [2:0] SOURCE_CONSTANT = 3'd4;
  localparam logic [2:0] SOURCE_FORWARD = 3'd5;

  // Sequencer word of the current cycle
  logic        start_accepted;
  logic [2:0]  a_select;
  logic [3:0]  a_address;
  logic [2:0]  b_select;
  logic [3:0]  b_address;
  logic        first;
  logic        negate;
  logic        error_init;
  logic [1:0]  shift_select;
  logic [2:0]  pivot_read;
  logic        register_write;
  logic [3:0]  register_address;
  logic        read;
  logic [5:0]  read_address;
  logic        write;
  logic [5:0]  write_address;
  logic        seed;
  logic [2:0]  seed_index;
  logic        convert;
  logic [3:0]  convert_index;
  logic        finish;

  // Block settings
  logic [23:0] lambda_q;
  logic        use_default_q;

  // Operands and multiplier
  logic [31:0] registers_q [REGISTERS];
  logic [31:0] operand_a_q;
  logic [31:0] operand_b;
  logic [15:0] booth_one_q;
  logic [15:0] booth_two_q;
  logic [15:0] booth_negative_q;
  logic [32:0] booth_magnitude [16];
  logic [63:0] rows [17];
  logic [63:0] level1 [12];
  logic [63:0] level2 [8];
  logic [63:0] level3 [6];
  logic [63:0] level4 [4];
  logic [63:0] partial_q [4];
  logic [63:0] level5 [3];
  logic [63:0] level6 [2];
  logic [63:0] product_q;

  // Accumulator and result
  logic [4:0]  exponents_q [7];
  logic [4:0]  shift_base;
  logic        first_q;
  logic        negate_q;
  logic [63:0] init_q;
  logic [4:0]  accumulate_shift_q;
  logic [63:0] sum_q;
  logic [4:0]  result_shift_q;
  logic [63:0] addend;
  logic [63:0] base;
  logic [49:0] shifted;
  logic        overflow;
  logic        rounding_wrap;
  logic [31:0] shifted_q;
  logic        saturate_high_q;
  logic        saturate_low_q;
  logic [31:0] saturated_value;
  logic [31:0] result_q;

  // Seed stages
  logic        pivot_bad;
  logic [30:0] divisor;
  logic [4:0]  leading_zeros;
  logic        pivot_bad_q;
  logic [30:0] divisor_q;
  logic [4:0]  leading_zeros_q;
  logic [31:0] mantissa_q;
  logic [29:0] table_seed;
  logic [31:0] estimate_q;
  logic        fail_q;

  // Coefficient stage
  logic [26:0] rounded_q;
  logic [19:0] coefficient;
  logic        clamped;
  logic        clamp_seen_q;
  logic [115:0] coef_cb_q;
  logic [115:0] coef_cr_q;
  logic        coef_valid_q;
  logic        fallback_q;
  logic        saturated_q;

  ccp_solver_seq u_seq (
    .clk(clk),
    .rst(rst),
    .start(start),
    .busy(busy),
    .a_select(a_select),
    .a_address(a_address),
    .b_select(b_select),
    .b_address(b_address),
    .first(first),
    .negate(negate),
    .error_init(error_init),
    .shift_select(shift_select),
    .pivot_read(pivot_read),
    .register_write(register_write),
    .register_address(register_address),
    .read(read),
    .read_address(read_address),
    .write(write),
    .write_address(write_address),
    .seed(seed),
    .seed_index(seed_index),
    .convert(convert),
    .convert_index(convert_index),
    .finish(finish)
  );

  // Index the table by the six bits after the leading one, read from the mantissa itself,
  // since synthesis merges a copy of them and the RTL comparison then finds the seed free
  ccp_recip_rom u_recip_rom (
    .index(mantissa_q[29:24]),
    .seed(table_seed)
  );

  // Capture the block settings at start
  assign start_accepted = start && !busy;

  always_ff @(posedge clk) begin
    if (start_accepted) begin
      lambda_q <= lambda;
      use_default_q <= use_default;
    end
  end

  // Load operand a for the next issue
  always_ff @(posedge clk) begin
    case (a_select)
      SOURCE_BANK: operand_a_q <= mat_rdata[31:0];
      SOURCE_RESULT: operand_a_q <= result_q;
      SOURCE_SEED: operand_a_q <= mantissa_q;
      SOURCE_CONSTANT: operand_a_q <= {8'd0, lambda_q};
      SOURCE_FORWARD: operand_a_q <= saturated_value;
      default: operand_a_q <= registers_q[a_address];
    endcase
  end

  // Pick operand b
  always_comb begin
    case (b_select)
      SOURCE_BANK: operand_b = mat_rdata[31:0];
      SOURCE_RESULT: operand_b = result_q;
      SOURCE_SEED: operand_b = estimate_q;
      SOURCE_CONSTANT: operand_b = 32'h0001_0000;
      SOURCE_FORWARD: operand_b = saturated_value;
      default: operand_b = registers_q[b_address];
    endcase
  end

  // Recode operand b in radix 4 as it is loaded, to keep the recoding out of the multiplier's first stage
  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      logic low;
      low = (k == 0) ? 1'b0 : operand_b[2 * k - 1];
      booth_one_q[k] <= operand_b[2 * k] ^ low;
      booth_two_q[k] <= (operand_b[2 * k + 1] && !operand_b[2 * k] && !low) || (!operand_b[2 * k + 1] && operand_b[2 * k] && low);
      booth_negative_q[k] <= operand_b[2 * k + 1];
    end
  end

  // Select the rows of operand a
  // Only the operand registers feed the multiplier; a result reaches them from the saturate stage.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (booth_one_q[k]) begin
        booth_magnitude[k] = {operand_a_q[31], operand_a_q};
      end else if (booth_two_q[k]) begin
        booth_magnitude[k] = {operand_a_q, 1'b0};
      end else begin
        booth_magnitude[k] = 33'd0;
      end
    end
  end

  // Invert each row's sign bit in place of sign extension, and add the constant that
  // this costs (minus the sum of 2^(32+2k)) in row 16 with the negations' +1 bits
  always_comb begin
    rows[16] = 64'hAAAA_AAAB_0000_0000;
    for (int k = 0; k < 16; k++) begin
      logic [32:0] selected;
      selected = booth_magnitude[k] ^ {33{booth_negative_q[k]}};
      rows[k] = {31'd0, !selected[32], selected[31:0]} << (2 * k);
      rows[16][2 * k] = booth_negative_q[k];
    end
  end

  // Reduce 17 rows to 4 in carry-save adders
  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level1[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      level1[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
    end
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int g = 0; g < 4; g++) begin
      level2[2 * g] = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
      level2[2 * g + 1] = ((level1[3 * g] & level1[3 * g + 1]) | (level1[3 * g] & level1[3 * g + 2]) | (level1[3 * g + 1] & level1[3 * g + 2])) << 1;
    end
    for (int g = 0; g < 2; g++) begin
      level3[2 * g] = level2[3 * g] ^ level2[3 * g + 1] ^ level2[3 * g + 2];
      level3[2 * g + 1] = ((level2[3 * g] & level2[3 * g + 1]) | (level2[3 * g] & level2[3 * g + 2]) | (level2[3 * g + 1] & level2[3 * g + 2])) << 1;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int g = 0; g < 2; g++) begin
      level4[2 * g] = level3[3 * g] ^ level3[3 * g + 1] ^ level3[3 * g + 2];
      level4[2 * g + 1] = ((level3[3 * g] & level3[3 * g + 1]) | (level3[3 * g] & level3[3 * g + 2]) | (level3[3 * g + 1] & level3[3 * g + 2])) << 1;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      partial_q[v] <= level4[v];
    end
  end

  // Finish the product
  always_comb begin
    level5[0] = partial_q[0] ^ partial_q[1] ^ partial_q[2];
    level5[1] = ((partial_q[0] & partial_q[1]) | (partial_q[0] & partial_q[2]) | (partial_q[1] & partial_q[2])) << 1;
    level5[2] = partial_q[3];
    level6[0] = level5[0] ^ level5[1] ^ level5[2];
    level6[1] = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;
  end

  // Pick the result shift, 14 plus this base
  // A base of 8 with the unit operand rounds a solution to Q10.
  always_comb begin
    case (shift_select)
      2'd0: shift_base = 5'd2;
      2'd1: shift_base = 5'd16;
      2'd2: shift_base = exponents_q[pivot_read];
      default: shift_base = 5'd8;
    endcase
  end

  // Fold the rounding constant into the start of each chain
  always_ff @(posedge clk) begin
    product_q <= level6[0] + level6[1];
    first_q <= first;
    negate_q <= negate;
    init_q <= (64'd1 << (6'd13 + {1'b0, shift_base})) | ({63'd0, error_init} << 61);
    accumulate_shift_q <= shift_base;
  end

  // Accumulate, the sum register closing the chain loop
  assign base = first_q ? init_q : sum_q;
  assign addend = product_q ^ {64{negate_q}};

  always_ff @(posedge clk) begin
    sum_q <= base + addend + {63'd0, negate_q};
    result_shift_q <= accumulate_shift_q;
  end

  // Shift right by 14 plus the result shift
  assign shifted = $signed(sum_q[63:14]) >>> result_shift_q;

  // Flag an overflow from the sum bits above the result's sign (45 to 62 at a shift of 14),
  // which must all equal bit 63. This needs no shifted copy of the upper bits.
  always_comb begin
    overflow = 1'b0;
    for (int position = 0; position < 18; position++) begin
      if (position >= int'(result_shift_q) && sum_q[45 + position] != sum_q[63]) begin
        overflow = 1'b1;
      end
    end
  end

  // A sum whose rounding constant carried past bit 63 was positive before the wrap
  assign rounding_wrap = sum_q[63] && (sum_q[62:15] == 48'd0);

  // Hold the shifted value and the saturation it needs
  always_ff @(posedge clk) begin
    shifted_q <= shifted[31:0];
    saturate_high_q <= rounding_wrap || (overflow && !sum_q[63]);
    saturate_low_q <= !rounding_wrap && overflow && sum_q[63];
  end

  // Saturate to 32 bits
  always_comb begin
    if (saturate_high_q) begin
      saturated_value = 32'h7fff_ffff;
    end else if (saturate_low_q) begin
      saturated_value = 32'h8000_0000;
    end else begin
      saturated_value = shifted_q;
    end
  end

  always_ff @(posedge clk) begin
    result_q <= saturated_value;
  end

  // Keep results for later operands
  always_ff @(posedge clk) begin
    if (register_write) begin
      registers_q[register_address] <= result_q;
    end
  end

  assign mat_re = read;
  assign mat_raddr = read_address;
  assign mat_we = write;
  assign mat_waddr = write_address;
  assign mat_wdata = {{32{result_q[31]}}, result_q};

  // Count the leading zeros of every result in a tree of halves, beside the pivot check
  // A one below bit 0 ends the count at 31 for a zero result, which the pivot check then replaces.
  always_comb begin
    logic        found [32];
    logic [4:0]  zeros [32];
    for (int n = 0; n < 32; n++) begin
      found[n] = n == 0 ? 1'b1 : result_q[n - 1];
      zeros[n] = 5'd0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int n = 0; n < (16 >> level); n++) begin
        zeros[n] = found[2 * n + 1] ? zeros[2 * n + 1] : zeros[2 * n] | 5'(1 << level);
        found[n] = found[2 * n + 1] || found[2 * n];
      end
    end
    leading_zeros = zeros[0];
  end

  // A pivot of zero or below becomes 1
  assign pivot_bad = result_q[31] || (result_q == 32'd0);
  assign divisor = pivot_bad ? 31'd1 : result_q[30:0];

  always_ff @(posedge clk) begin
    pivot_bad_q <= pivot_bad;
    divisor_q <= divisor;
    leading_zeros_q <= pivot_bad ? 5'd30 : leading_zeros;
  end

  // Normalize the pivot a cycle after its result
  always_ff @(posedge clk) begin
    if (seed) begin
      mantissa_q <= {1'b0, divisor_q << leading_zeros_q};
      exponents_q[seed_index] <= 5'd30 - leading_zeros_q;
    end
    estimate_q <= {2'b00, table_seed};
  end

  // Hold every result a cycle for the conversion
  // The program rounds each solution to Q10 in the datapath, and a rounded solution lies within 2^25.
  always_ff @(posedge clk) begin
    rounded_q <= result_q[26:0];
  end

  // Clamp a rounded solution to its field
  always_comb begin
    if (convert_index[2:0] == 3'd6) begin
      clamped = rounded_q[26:19] != {8{rounded_q[26]}};
      coefficient = clamped ? {rounded_q[26], {19{!rounded_q[26]}}} : rounded_q[19:0];
    end else begin
      clamped = rounded_q[26:15] != {12{rounded_q[26]}};
      coefficient = clamped ? {{5{rounded_q[26]}}, {15{!rounded_q[26]}}} : {{4{rounded_q[15]}}, rounded_q[15:0]};
    end
  end

  // Collect the coefficients and hand them over
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_cb_q <= '0;
      coef_cr_q <= '0;
      clamp_seen_q <= 1'b0;
      fail_q <= 1'b0;
      coef_valid_q <= 1'b0;
      fallback_q <= 1'b0;
      saturated_q <= 1'b0;
    end else begin
      if (start_accepted) begin
        clamp_seen_q <= 1'b0;
        fail_q <= 1'b0;
      end
      if (seed && pivot_bad_q) begin
        fail_q <= 1'b1;
      end
      if (convert) begin
        clamp_seen_q <= clamp_seen_q || clamped;
        for (int i = 0; i < 6; i++) begin
          if (convert_index == {1'b0, i[2:0]}) begin
            coef_cb_q[16 * i +: 16] <= coefficient[15:0];
          end
          if (convert_index == {1'b1, i[2:0]}) begin
            coef_cr_q[16 * i +: 16] <= coefficient[15:0];
          end
        end
        if (convert_index == 4'd6) begin
          coef_cb_q[115:96] <= coefficient;
        end
        if (convert_index == 4'd14) begin
          coef_cr_q[115:96] <= coefficient;
        end
      end
      // Select the default set, from release 1.1 for a saturated block too (specification, Changes by release)
`ifdef HERMON_CCP_RELEASE_1_0_1
      if (finish && (use_default_q || fail_q)) begin
`else
      if (finish && (use_default_q || fail_q || clamp_seen_q)) begin
`endif
        coef_cb_q <= DEFAULT_SET;
        coef_cr_q <= DEFAULT_SET;
      end
      coef_valid_q <= finish;
      fallback_q <= finish && fail_q && !use_default_q;
      saturated_q <= finish && clamp_seen_q && !use_default_q && !fail_q;
    end
  end

  assign coef_valid = coef_valid_q;
  assign coef_cb = coef_cb_q;
  assign coef_cr = coef_cr_q;
  assign fallback = fallback_q;
  assign saturated = saturated_q;

endmodule
