"""Print the [power] feed points of the top: points 4 um apart on each of a bump's rail straps under its pad."""

die_width = 384.48
die_height = 178.2
bump_pitch = 50.0
pad = 16.0
point_pitch = 4.0

# M9 straps of the grid in flow/deskew_station/pdn.tcl and flow/deskew_station/mesh.tcl, by their centres
strap_pitch = 21.6
strap_count = 18
first_straps = {"VDD": (9.68, 20.88), "VSS": (6.48, 17.28)}

columns = int(die_width // bump_pitch)
rows = int(die_height // bump_pitch)
x0 = (die_width - (columns - 1) * bump_pitch) / 2
y0 = (die_height - (rows - 1) * bump_pitch) / 2
steps = int(pad // point_pitch)

# checkerboard of VDD and VSS bumps
points = {"VDD": [], "VSS": []}
for row in range(rows):
    for column in range(columns):
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        x = x0 + column * bump_pitch
        y = y0 + row * bump_pitch
        straps = [first + index * strap_pitch for first in first_straps[net] for index in range(strap_count)]
        under = sorted(strap for strap in straps if abs(strap - x) <= pad / 2)
        if not under:
            under = [min(straps, key=lambda strap: abs(strap - x))]
        for strap in under:
            for step in range(steps + 1):
                points[net].append((round(strap, 3), round(y - pad / 2 + step * point_pitch, 3)))

for net, net_points in points.items():
    text = ", ".join(f'["M9", {x}, {y}]' for x, y in net_points)
    print(f"sources.{net} = [{text}]")
