import json
import sys

nets = json.load(open(sys.argv[1]))
start = nets["start_packet"]
row_end = nets["head_row_end"]
flop = nets["seed_data_58"]
if start["polarity"] != "direct":
    sys.exit("nets_tcl: start_packet is found only inverted")
if row_end["net"] is not None or list(row_end["polarity"]) != ["direct", "direct"]:
    sys.exit("nets_tcl: head_row_end is not an OR of two direct nets")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


print(f"set flop {{{escaped(flop['flop'])}}}")
print(f"set d_net {flop['d_net']}")
print(f"set start_nets {{{' '.join([start['net']] + start['equivalent'])}}}")
print(f"set start_net {start['net']}")
print(f"set row_end_nets {{{' '.join(row_end['or_of'])}}}")
