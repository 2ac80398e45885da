#!/usr/bin/env python3
# =====================================================================
# stub_partition.py
# Partition netlist reduced to its ports
# =====================================================================
"""Usage: stub_partition.py NETLIST OUT

Keeps the wdb_subchannel module's header and port declarations and
drops every wire and instance, so a top linked with it has empty
partitions. Flat timing must then refuse to pass.
"""

import re
import sys

text = open(sys.argv[1]).read()
module = re.search(r"^module wdb_subchannel\b.*?^endmodule", text, re.M | re.S)
if not module:
    sys.exit(f"no module wdb_subchannel in {sys.argv[1]}")
header, body = module.group(0).split(";", 1)
ports = [line for line in body.split(";") if re.match(r"\s*(input|output|inout)\b", line)]
if not ports:
    sys.exit(f"no port declarations in wdb_subchannel of {sys.argv[1]}")
with open(sys.argv[2], "w") as stream:
    stream.write(header + ";" + ";".join(ports) + ";\nendmodule\n")
