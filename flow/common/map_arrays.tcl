# Array registers by word

# Map inferred memories to flip-flops before synthesis
# The unpacked arrays of the RTL are registers, not RAM. Left as memories, the
# coarse passes widen those read at every index into rows of several words,
# and each flip-flop is then named by row and bit instead of by word and bit.
memory_map
