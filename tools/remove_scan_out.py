#!/usr/bin/env python3
"""Copy a flat netlist with the scan_out port turned into a plain wire."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, declared = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if declared != 1:
    sys.exit(f"remove_scan_out: no scan_out output in {source}")
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
ports = [port for port in ports if port != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
open(target, "w").write(text)
print(f"remove_scan_out: wrote {target}")
