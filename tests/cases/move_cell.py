# A bad input for scripts/check_net_connectivity.py: a copy of a routed database with one cell moved one
# row north and its wires left as they were, so the net that reaches its pins is left open.
# Run with OpenROAD's Python, with DB, OUT_DB and CELL in the environment.
import os

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
inst = block.findInst(os.environ["CELL"])
if inst is None:
    raise SystemExit(f"{os.environ['CELL']}: no such cell")
row_height = block.getRows()[0].getSite().getHeight()
x, y = inst.getLocation()
inst.setDoNotTouch(False)
inst.setLocation(x, y + row_height)
print(f"{inst.getName()} moved from ({x}, {y}) to ({x}, {y + row_height})")
design.writeDb(os.environ["OUT_DB"])
