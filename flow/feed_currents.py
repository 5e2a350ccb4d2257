"""Current through each supply feed point, from a current file of the IR solver.

  python3 flow/feed_currents.py FEED_POINTS.toml NET CURRENT.csv [--half-width UM]

CURRENT.csv is the file that analyze_power_grid -enable_em -em_outfile writes (one resistor of the grid a line:
node 0 layer, x, y, node 1 layer, x, y, current in A). The solver feeds a net at the pins that stand for the feed
points, squares of 2 x half-width on their layer. A feed point's current is the sum of the currents in the
resistors that join a node inside its square to a node outside it (on another layer, or beyond the square); with
only sinks on the grid, all of it flows out of the square. The total is printed as well, to be held against the
solver's total power over its supply voltage.
"""
import argparse
import csv
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("feed_points")
    parser.add_argument("net")
    parser.add_argument("currents")
    parser.add_argument("--half-width", type=float, default=0.272,
                        help="half the side of the source square in um (0.272: the M7 strap width of 0.544 um)")
    args = parser.parse_args()
    points = tomllib.load(open(args.feed_points, "rb"))["power"]["sources"].get(args.net)
    if not points:
        sys.exit(f"feed-currents: no feed points for {args.net} in {args.feed_points}")
    half = args.half_width + 1e-6
    totals = [0.0] * len(points)

    def inside(layer, x, y):
        for number, (point_layer, px, py) in enumerate(points):
            if layer == point_layer and abs(x - px) <= half and abs(y - py) <= half:
                return number
        return None

    rows = 0
    with open(args.currents) as channel:
        reader = csv.reader(channel)
        header = next(reader)
        if len(header) != 7 or "Current" not in header[6]:
            sys.exit(f"feed-currents: {args.currents} is not a current file of the solver: {header}")
        for row in reader:
            if len(row) != 7:
                sys.exit(f"feed-currents: unparsed line {rows + 2} of {args.currents}: {row}")
            rows += 1
            if row[0] != points[0][0] and row[3] != points[0][0]:
                continue
            a = inside(row[0], float(row[1]), float(row[2]))
            b = inside(row[3], float(row[4]), float(row[5]))
            if a == b:
                continue
            current = abs(float(row[6]))
            for number in (a, b):
                if number is not None:
                    totals[number] += current
    print(f"{'net':4} {'layer':5} {'x_um':>9} {'y_um':>8} {'current_mA':>10}")
    for (layer, x, y), current in zip(points, totals):
        print(f"{args.net:4} {layer:5} {x:9.3f} {y:8.3f} {current * 1e3:10.3f}")
    print(f"total {sum(totals) * 1e3:.3f} mA over {len(points)} feed points, {rows} resistors read")


if __name__ == "__main__":
    main()
