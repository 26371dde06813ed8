"""Print the [power] feed points of signoff/bev_fuser.toml for the bump array.

Pads of 12 um sit on a 20 um pitch in six rows 21 um apart, the rows alternating
VDD and VSS. A pad lies over two M9 straps of its own supply (the top's M9 pitch is
10 um a supply), and each strap under it takes five feed points 3 um apart.
"""
import argparse

ROWS = [(10.5, "VDD"), (31.5, "VSS"), (52.5, "VDD"), (73.5, "VSS"), (94.5, "VDD"), (115.5, "VSS")]
FIRST_PAD_X = {"VDD": 14.2, "VSS": 19.2}
PAD_PITCH = 20.0
PAD_HALF = 6.0
STRAP_OFFSETS = (-5.0, 5.0)
POINT_OFFSETS = (-6.0, -3.0, 0.0, 3.0, 6.0)


def feed_points(die_width):
    points = {"VDD": [], "VSS": []}
    for y, net in ROWS:
        x = FIRST_PAD_X[net]
        while x + PAD_HALF <= die_width:
            for dx in STRAP_OFFSETS:
                for dy in POINT_OFFSETS:
                    points[net].append((x + dx, y + dy))
            x += PAD_PITCH
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("die_width", type=float)
    args = parser.parse_args()
    points = feed_points(args.die_width)
    print(f"# written by flow/top/bumps.py {args.die_width}")
    print("[power]")
    for net in ("VDD", "VSS"):
        text = ", ".join(f'["M9", {x:.1f}, {y:.2f}]' for x, y in points[net])
        print(f"sources.{net} = [{text}]")


if __name__ == "__main__":
    main()
