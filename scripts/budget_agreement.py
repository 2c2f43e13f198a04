"""How far the top ECO's own count of each bank port's hold figure lies from the flat run's, at each corner.

    python3 scripts/budget_agreement.py ECO_PORTS.tsv FLAT_DIR

ECO_PORTS.tsv is the ECO's 5_eco_budget_ports.tsv (corner, port, budget, figure); FLAT_DIR holds the flat run's
slow_func/ports.tsv and fast_func/ports.tsv. For each corner and direction it prints the number of ports compared,
the mean and the extremes of ECO minus flat, and the ports that the flat run puts beyond their minimum budget. It
is a report, and judges nothing; it stops on a file it can't read whole.
"""
import csv
import sys


def read_tsv(path, fields):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or any(field not in rows[0] for field in fields):
        sys.exit(f"budget_agreement: {path} has no rows with the fields {', '.join(fields)}")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    eco_path, flat_dir = sys.argv[1:]
    eco = {}
    for row in read_tsv(eco_path, ("corner", "port", "budget_min_ps", "figure_ps")):
        eco[(row["corner"], row["port"])] = row["figure_ps"]
    for corner in ("slow", "fast"):
        flat = read_tsv(f"{flat_dir}/{corner}_func/ports.tsv", ("port", "direction", "budget_min_ps", "flat_min_ps"))
        differences = {"in": [], "out": []}
        beyond = []
        for row in flat:
            port, direction = row["port"], row["direction"]
            if (corner, port) not in eco:
                sys.exit(f"budget_agreement: the ECO's count has no {corner} figure for {port}")
            if row["flat_min_ps"] == "untimed" or eco[(corner, port)] == "untimed":
                continue
            flat_figure = float(row["flat_min_ps"])
            differences[direction].append((float(eco[(corner, port)]) - flat_figure, port))
            if flat_figure < float(row["budget_min_ps"]):
                beyond.append(f"{port} {flat_figure:.1f} against {row['budget_min_ps']}")
        for direction, values in differences.items():
            if not values:
                sys.exit(f"budget_agreement: no {direction} port compared at the {corner} corner")
            values.sort()
            mean = sum(value for value, _ in values) / len(values)
            print(f"{corner} {direction}: {len(values)} ports, ECO minus flat mean {mean:+.1f} ps, "
                  f"from {values[0][0]:+.1f} ({values[0][1]}) to {values[-1][0]:+.1f} ({values[-1][1]})")
        print(f"{corner}: {len(beyond)} ports beyond their minimum budget in the flat run"
              + (": " + "; ".join(beyond) if beyond else ""))


if __name__ == "__main__":
    main()
