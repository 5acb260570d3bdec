#!/usr/bin/env python3
# Buffer before a clamp
#
# deliberate test bug: puts an always-on buffer between one slice output and its
# clamp in the routed top netlist, as a late ECO might, for the isolation audit to catch.

import re
import sys

NETLIST = sys.argv[1] if len(sys.argv) > 1 else "build/flow_top/final.v"
CLAMP = r"\g_slice[3].u_clamp.g_bit[603].u_and "

text = open(NETLIST).read()

# Find the clamp and the slice output net on its A pin
start = text.find(CLAMP + " (")
if start < 0:
    sys.exit(f"buffer_before_clamp: clamp {CLAMP.strip()} not found in {NETLIST}")
pin = re.compile(r"\.A\(([^)]+)\)").search(text, start)
if pin is None or pin.start() - start > 200:
    sys.exit(f"buffer_before_clamp: no A pin on {CLAMP.strip()}")
net = pin.group(1).strip()

# Feed the clamp from a new net through the buffer
text = text[:pin.start()] + ".A(fault_buffered_net)" + text[pin.end():]
buffer = (f" BUFx2_ASAP7_75t_L fault_buffer (.A({net}),\n"
          f"    .Y(fault_buffered_net));\n")
line = text.rfind("\n", 0, start) + 1
text = text[:line] + buffer + text[line:]
declaration = re.compile(r"^ wire ", re.M).search(text)
text = text[:declaration.start()] + " wire fault_buffered_net;\n" + text[declaration.start():]

open(NETLIST, "w").write(text)
print(f"buffer_before_clamp: buffer on net {net} ahead of {CLAMP.strip()} in {NETLIST}")
