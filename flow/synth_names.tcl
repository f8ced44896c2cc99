# ARRAYS
# Arrays become registers before synthesis proper, because its memory passes
# merge words that are written in the same cycle into wider ones and name the
# flops after the new words, so that an RTL name would sit on another bit.
memory_collect
memory_map
opt_clean
