# ============================================================
# ir_map.py
# Picture of a supply net's static drop
# ============================================================

import argparse
import csv
import subprocess
import tempfile

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="sign-off's ir/NET.voltage.csv")
parser.add_argument("image", help="PNG to write")
parser.add_argument("--supply", type=float, default=1.2, help="nominal supply, V")
parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is the rise above 0 V")
parser.add_argument("--pixel", type=float, default=5.0, help="um per pixel")
parser.add_argument("--dot", type=int, default=0, help="pixels drawn round each pin, for nets with few pins")
arguments = parser.parse_args()

# ------------------------------------------------------------
# Worst drop in each pixel
# ------------------------------------------------------------

points = []
with open(arguments.voltages) as table:
    for row in csv.DictReader(table):
        volts = float(row["Voltage"])
        drop = volts if arguments.ground else arguments.supply - volts
        points.append((float(row["X location"]), float(row["Y location"]), drop * 1000.0))
points = numpy.array(points)

# The picture spans the pins' extent, with a margin for the dots
low = points[:, :2].min(axis=0)
high = points[:, :2].max(axis=0)
dot = arguments.dot
width = int((high[0] - low[0]) / arguments.pixel) + 1 + 2 * dot
height = int((high[1] - low[1]) / arguments.pixel) + 1 + 2 * dot
drops = numpy.full((height, width), numpy.nan)
columns = ((points[:, 0] - low[0]) / arguments.pixel).astype(int) + dot
rows = height - 1 - dot - ((points[:, 1] - low[1]) / arguments.pixel).astype(int)
for row, column, drop in zip(rows, columns, points[:, 2]):
    for y in range(row - dot, row + dot + 1):
        for x in range(column - dot, column + dot + 1):
            if numpy.isnan(drops[y, x]) or drop > drops[y, x]:
                drops[y, x] = drop

# ------------------------------------------------------------
# Blue (no drop) to red (worst drop), black where no pin lies
# ------------------------------------------------------------

worst = numpy.nanmax(drops)
scale = numpy.nan_to_num(drops / worst if worst > 0 else drops * 0.0, nan=-1.0)
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
known = scale >= 0
image[..., 0] = numpy.where(known, 255 * numpy.clip(2 * scale, 0, 1), 0)
image[..., 1] = numpy.where(known, 255 * (1 - numpy.abs(2 * scale - 1)), 0)
image[..., 2] = numpy.where(known, 255 * numpy.clip(1 - 2 * scale, 0, 1), 0)

with tempfile.NamedTemporaryFile(suffix=".ppm") as picture:
    picture.write(f"P6 {width} {height} 255\n".encode())
    picture.write(image.tobytes())
    picture.flush()
    subprocess.run(["convert", picture.name, arguments.image], check=True)
print(f"{arguments.image}: worst drop {worst:.3f} mV over {len(points)} pins")
