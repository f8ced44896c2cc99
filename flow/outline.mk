# Written by flow/outline.py from the synthesized netlist (make outline). Do not edit.
# 50490 cells of 8400 um2 with 11813 flops at SDFH size, 8 SRAMs of 11236 um2
# 54% of a 208.872 x 174.15 um core, SRAM channels of 14.08 um
export CORE_AREA = 2.16 2.16 211.032 176.31
export DIE_AREA = 0 0 213.192 178.47
export LPS_PAIR_PITCH = 47.52
