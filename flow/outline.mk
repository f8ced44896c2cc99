# Written by flow/outline.py from the synthesized netlist (make outline). Do not edit.
# 64256 cells of 11273 um2 with 16602 flops at SDFH size, 8 SRAMs of 11236 um2
# 54% of a 223.668 x 186.3 um core
export CORE_AREA = 2.16 2.16 225.828 188.46
export DIE_AREA = 0 0 227.988 190.62
