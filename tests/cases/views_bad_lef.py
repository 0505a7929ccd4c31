#!/usr/bin/env python3
"""Abstract with one pin removed and one moved to the west edge."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: views_bad_lef.py LEF OUTPUT")
with open(sys.argv[1]) as text:
    lef = text.read()

# Remove the release strobe's pin
lef, removed = re.subn(r"^\s*PIN rast_release\n.*?^\s*END rast_release\n", "", lef, flags=re.M | re.S)

# Move the AXI read-last pin from the north edge to the west edge on met3
pin = re.search(r"^\s*PIN m_axi_rlast\n.*?^\s*END m_axi_rlast\n", lef, flags=re.M | re.S)
if removed != 1 or not pin:
    sys.exit("views_bad_lef.py: rast_release or m_axi_rlast not found in the LEF")
moved = re.sub(r"LAYER \S+ ;(\s*)RECT [^;]*;", r"LAYER met3 ;\1RECT 0 1500 0.8 1500.3 ;", pin.group(0))
lef = lef.replace(pin.group(0), moved)

with open(sys.argv[2], "w") as text:
    text.write(lef)
print(f"views_bad_lef.py: wrote {sys.argv[2]} without rast_release and with m_axi_rlast on the west edge")
