"""Print the [power] feed points of the top: one point a bump, on its rail's nearest M9 strap."""

die_width = 382.752
die_height = 176.04
bump_pitch = 50.0

# M9 straps of the grid in flow/deskew_station/pdn.tcl, by their centres
strap_pitch = 21.6
strap_count = 18
first_strap = {"VDD": 9.68, "VSS": 6.48}

columns = int(die_width // bump_pitch)
rows = int(die_height // bump_pitch)
x0 = (die_width - (columns - 1) * bump_pitch) / 2
y0 = (die_height - (rows - 1) * bump_pitch) / 2

# checkerboard of VDD and VSS bumps
points = {"VDD": [], "VSS": []}
for row in range(rows):
    for column in range(columns):
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        x = x0 + column * bump_pitch
        y = y0 + row * bump_pitch
        straps = [first_strap[net] + index * strap_pitch for index in range(strap_count)]
        nearest = min(straps, key=lambda strap: abs(strap - x))
        points[net].append((round(nearest, 3), round(y, 3)))

for net, net_points in points.items():
    text = ", ".join(f'["M9", {x}, {y}]' for x, y in net_points)
    print(f"sources.{net} = [{text}]")
