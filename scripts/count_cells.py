# Cell counts of a database and the SLVT share against its limit
# openroad -python -exit scripts/count_cells.py DATABASE.odb [SLVT_LIMIT_PCT]
import collections
import sys

import odb

limit = float(sys.argv[2]) if len(sys.argv) > 2 else 32.0
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
microns = block.getDbUnitsPerMicron()

cells = 0
flops = 0
area = 0.0
physical = 0
flavours = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = master.getName()
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        physical += 1
        continue
    cells += 1
    area += master.getWidth() * master.getHeight() / microns / microns
    flavours[name.rsplit("_", 1)[-1]] += 1
    if name.startswith(("DFF", "SDF")):
        flops += 1

if cells == 0:
    print("FAIL no standard cells in", sys.argv[1])
    sys.exit(1)
share = 100.0 * flavours["SL"] / cells
print(f"cells {cells}, flops {flops}, cell area {area:.0f} um2, taps and fill {physical}")
print("flavours " + ", ".join(f"{name} {count}" for name, count in sorted(flavours.items())))
verdict = "PASS" if share <= limit else "FAIL"
print(f"{verdict} SLVT share {share:.1f}% of cells, limit {limit:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
