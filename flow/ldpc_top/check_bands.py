# Reserved band check

import re
import sys

import klayout.db as db

# Read the reserved bands, the M7 obstructions of the floorplan DEF
floorplan, gds = sys.argv[1], sys.argv[2]
text = open(floorplan).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
bands = [tuple(int(value) / units for value in box)
         for box in re.findall(r"LAYER M7\s*\+?[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages)]
print(f"Bands: {len(bands)} reserved on M7, {sum(box[2] - box[0] for box in bands):.1f} um wide in all", flush=True)
if not bands:
    sys.exit("Bands: the floorplan reserves no band")

# Stop on a band laid twice, or on two that overlap
bands.sort()
for band in bands:
    print(f"Bands: M7 from {band[0]:.3f} to {band[2]:.3f} um", flush=True)
doubled = [(band, following) for band, following in zip(bands, bands[1:]) if following[0] < band[2]]
for band, following in doubled:
    print(f"Bands: {band[0]:.3f} to {band[2]:.3f} um overlaps {following[0]:.3f} to {following[2]:.3f} um")
if doubled:
    sys.exit(f"Bands: {len(doubled)} bands laid over another")

# Gather every M7 shape of the layout, its partitions and cells included
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
metal = db.Region()
for datatype in (0, 251):
    index = layout.find_layer(70, datatype)
    if index is not None:
        metal.insert(db.Region(top.begin_shapes_rec(index)))
print(f"Bands: {metal.count()} shapes on M7 in {gds}", flush=True)

# Stop on any shape that reaches into a band
reserved = db.Region()
for box in bands:
    reserved.insert(db.DBox(*box).to_itype(layout.dbu))
inside = metal & reserved
for polygon in list(inside.each())[:10]:
    print(f"Bands: M7 inside a band at {polygon.bbox().to_dtype(layout.dbu)}")
print(f"Bands: {inside.count()} M7 shapes inside the reserved bands")
sys.exit(1 if inside.count() else 0)
