# Top level memory clock pins

# Take the register files off the macro tree before it is built. The partition's clock pin stays on it, so that
# the tree allows for the partition's own insertion delay.
source $::env(PROJECT_ROOT)/flow/lib/clock.tcl
detach_memory_clocks {fakeregfile_128x64/rclk fakeregfile_128x64/wclk}
