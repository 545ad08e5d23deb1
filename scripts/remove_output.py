#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# remove_output.py : drop an output port from a flat gate netlist
# ------------------------------------------------------------------------------

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: remove_output.py NETLIST PORT OUTPUT")
source, port, target = sys.argv[1:]
text = open(source).read()
name = re.escape(port)

# Port list and declaration
text, listed = re.subn(r",\s*" + name + r"\s*\)\s*;", ");", text, count=1)
if not listed:
    text, listed = re.subn(r"(\(\s*|,\s*)" + name + r"\s*,\s*", r"\1", text, count=1)
text, declared = re.subn(r"\n\s*output\s+(\[[0-9]+:[0-9]+\]\s*)?" + name + r"\s*;", "", text, count=1)
if listed != 1 or declared != 1:
    sys.exit(f"remove_output: {port} is not an output in the port list of {source}")

# Cell pins that drove it are left open
text, opened = re.subn(r"\.(\w+)\(\s*" + name + r"(\s*\[[0-9]+\])?\s*\)", r".\1()", text)
if re.search(r"\b" + name + r"\b", text):
    sys.exit(f"remove_output: {port} is still read or assigned in {source}")

open(target, "w").write(text)
print(f"remove_output: {port} removed, {opened} pins left open")
