# Register array names

# Map arrays of registers to flip-flops before synthesis widens them
# Each flip-flop then keeps the name of its RTL element (s3_rows[1][2] rather than a bit of a widened
# s3_rows[0]), and sign-off's comparison with the RTL matches registers by name. Left to the stock
# script, 2,940 registers of run flow could not be matched.
yosys proc
yosys memory_collect
yosys memory_map
