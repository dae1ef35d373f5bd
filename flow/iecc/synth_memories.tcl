# Register arrays as flip-flops

# Map every register array to flip-flops by entry before synthesis widens it. Yosys otherwise packs several
# entries into one wide word (accept_mask becomes two 256-bit words), and sign-off cannot pair those registers
# with the RTL's.
memory_collect
memory_map
