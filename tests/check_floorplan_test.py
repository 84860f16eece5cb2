#!/usr/bin/env python3
"""Tomura-QM floorplan check against a damaged copy of the placed DEF."""
import re
import subprocess
import sys

placed, damaged = sys.argv[1], sys.argv[2]
text = open(placed).read()

# Turn link bank 0 back to R0 and move enq_valid onto the west edge
text, turned = re.subn(r"(- u_link\.u_link_bank\\\[0\\\]\.u_ram\.u_macro fakeram7_2048x39 \+ \w+ \( \S+ \S+ \)) S ", r"\1 N ", text, count=1)
text, moved = re.subn(r"(- enq_valid \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )\S+ \S+( \))", r"\g<1>0 20000\2", text, count=1)
if turned != 1 or moved != 1:
    sys.exit("check_floorplan_test: could not damage the DEF")
open(damaged, "w").write(text)
print(f"check_floorplan_test: wrote {damaged} with link bank 0 at R0 and enq_valid on the west edge")

result = subprocess.run([sys.executable, "scripts/check_floorplan.py", damaged], capture_output=True, text=True)
failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
print("\n".join(failures))
if result.returncode == 0 or len(failures) < 2:
    sys.exit("check_floorplan_test: the check passed a damaged floorplan")
print("check_floorplan_test: 1 passed, 0 failed")
