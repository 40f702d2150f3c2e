// Solver sequencer

module ccp_solver_seq (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  output logic       busy,
  output logic [2:0] a_select,
  output logic [3:0] a_address,
  output logic [2:0] b_select,
  output logic [3:0] b_address,
  output logic       first,
  output logic       negate,
  output logic       error_init,
  output logic [1:0] shift_select,
  output logic [2:0] pivot_read,
  output logic       register_write,
  output logic [3:0] register_address,
  output logic       read,
  output logic [5:0] read_address,
  output logic       write,
  output logic [5:0] write_address,
  output logic       seed,
  output logic [2:0] seed_index,
  output logic       convert,
  output logic [3:0] convert_index,
  output logic       finish
);

  logic [8:0]  count_q;
  logic        busy_q;
  logic        last_q;
  logic        run;
  logic [2:0]  rom_a_select;
  logic [3:0]  rom_a_address;
  logic [2:0]  rom_b_select;
  logic [3:0]  rom_b_address;
  logic        rom_first;
  logic        rom_negate;
  logic        rom_error_init;
  logic [1:0]  rom_shift_select;
  logic [2:0]  rom_pivot_read;
  logic        rom_register_write;
  logic [3:0]  rom_register_address;
  logic        rom_read;
  logic [5:0]  rom_read_address;
  logic        rom_write;
  logic [5:0]  rom_write_address;
  logic        rom_seed;
  logic [2:0]  rom_seed_index;
  logic        rom_convert;
  logic [3:0]  rom_convert_index;
  logic        rom_finish;

  // Program store, addressed by the cycle count
  ccp_solver_prog u_prog (
    .address(count_q),
    .a_select(rom_a_select),
    .a_address(rom_a_address),
    .b_select(rom_b_select),
    .b_address(rom_b_address),
    .first(rom_first),
    .negate(rom_negate),
    .error_init(rom_error_init),
    .shift_select(rom_shift_select),
    .pivot_read(rom_pivot_read),
    .register_write(rom_register_write),
    .register_address(rom_register_address),
    .read(rom_read),
    .read_address(rom_read_address),
    .write(rom_write),
    .write_address(rom_write_address),
    .seed(rom_seed),
    .seed_index(rom_seed_index),
    .convert(rom_convert),
    .convert_index(rom_convert_index),
    .finish(rom_finish)
  );

  // Run from start to the hand-over; a start while busy is ignored
  assign run = busy_q | start;

  // Count cycles from start, parked at 1 while idle
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 9'd1;
      busy_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      if (run && !last_q) begin
        count_q <= count_q + 9'd1;
      end else begin
        count_q <= 9'd1;
      end
      busy_q <= run && !last_q;
      last_q <= busy_q && finish;
    end
  end

  // Register the word of the coming cycle, zero while idle
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      a_select <= '0;
      a_address <= '0;
      b_select <= '0;
      b_address <= '0;
      first <= 1'b0;
      negate <= 1'b0;
      error_init <= 1'b0;
      shift_select <= '0;
      pivot_read <= '0;
      register_write <= 1'b0;
      register_address <= '0;
      read <= 1'b0;
      read_address <= '0;
      write <= 1'b0;
      write_address <= '0;
      seed <= 1'b0;
      seed_index <= '0;
      convert <= 1'b0;
      convert_index <= '0;
      finish <= 1'b0;
    end else begin
      a_select <= rom_a_select;
      a_address <= rom_a_address;
      b_select <= rom_b_select;
      b_address <= rom_b_address;
      first <= rom_first;
      negate <= rom_negate;
      error_init <= rom_error_init;
      shift_select <= rom_shift_select;
      pivot_read <= rom_pivot_read;
      register_write <= rom_register_write;
      register_address <= rom_register_address;
      read <= rom_read;
      read_address <= rom_read_address;
      write <= rom_write;
      write_address <= rom_write_address;
      seed <= rom_seed;
      seed_index <= rom_seed_index;
      convert <= rom_convert;
      convert_index <= rom_convert_index;
      finish <= rom_finish;
    end
  end

  assign busy = busy_q;

endmodule
