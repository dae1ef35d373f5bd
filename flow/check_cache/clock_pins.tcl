# Check-line cache memory clock pins

# Take the memories off the macro tree before it is built
source $::env(PROJECT_ROOT)/flow/lib/clock.tcl
detach_memory_clocks {fakeram_256x64/clk fakeram7_128x64/clk}
