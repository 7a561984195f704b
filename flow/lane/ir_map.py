"""Static drop map of one level from a voltage CSV (sign-off's ir/VDD.voltage.csv)."""

import csv
import subprocess
import sys
import tempfile

voltage_csv, supply, picture = sys.argv[1], float(sys.argv[2]), sys.argv[3]
pixel_um = 0.5

# Columns are found by name, so either sign-off's or analyze_power_grid's file serves.
with open(voltage_csv) as stream:
    rows = list(csv.reader(stream))
header = [name.strip().lower() for name in rows[0]]
x_column = next(i for i, name in enumerate(header) if name.startswith("x"))
y_column = next(i for i, name in enumerate(header) if name.startswith("y"))
v_column = next(i for i, name in enumerate(header) if name.startswith("v"))

points = []
for row in rows[1:]:
    x, y, volts = float(row[x_column]), float(row[y_column]), float(row[v_column])
    points.append((x, y, abs(supply - volts) * 1000.0))

width = int(max(p[0] for p in points) / pixel_um) + 1
height = int(max(p[1] for p in points) / pixel_um) + 1
worst = max(p[2] for p in points) or 1.0

# Worst drop in each pixel, then blue (none) through red (worst)
grid = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column, line = int(x / pixel_um), height - 1 - int(y / pixel_um)
    if grid[line][column] is None or drop > grid[line][column]:
        grid[line][column] = drop


def colour(drop):
    if drop is None:
        return (0, 0, 0)
    level = drop / worst
    return (int(255 * min(1.0, 2 * level)), int(255 * (1 - abs(2 * level - 1))), int(255 * max(0.0, 1 - 2 * level)))


with tempfile.NamedTemporaryFile("w", suffix=".ppm", dir="/tmp") as ppm:
    ppm.write(f"P3\n{width} {height}\n255\n")
    for line in grid:
        ppm.write(" ".join("%d %d %d" % colour(drop) for drop in line) + "\n")
    ppm.flush()
    subprocess.run(["convert", ppm.name, "-scale", "200%", picture], check=True)
print(f"{picture}: worst drop {worst:.3f} mV over {len(points)} points")
