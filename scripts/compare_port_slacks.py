import argparse
import sys

HEADER = ["corner", "port", "direction", "setup_ps", "hold_ps"]


def read_slacks(path, corner):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"compare_port_slacks: {path} does not start with the header {' '.join(HEADER)}")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            sys.exit(f"compare_port_slacks: {path}:{number}: unparsed line '{line}'")
        if fields[0] != corner:
            continue
        port = fields[1]
        for check, text in zip(("setup", "hold"), fields[3:]):
            if (port, check) in slacks:
                sys.exit(f"compare_port_slacks: {path}:{number}: {port} listed twice")
            try:
                slacks[(port, check)] = None if text == "none" else float(text)
            except ValueError:
                sys.exit(f"compare_port_slacks: {path}:{number}: unparsed slack '{text}'")
    if not any(value is not None for value in slacks.values()):
        sys.exit(f"compare_port_slacks: {path} has no constrained port at the {corner} corner")
    return slacks


def compare(reference, candidate, tolerance):
    if reference.keys() != candidate.keys():
        missing = sorted({port for port, _ in reference.keys() ^ candidate.keys()})
        return f"the port lists differ ({', '.join(missing[:5])})", False
    constrained = {key for key, value in reference.items() if value is not None}
    other = {key for key, value in candidate.items() if value is not None}
    only = sorted(f"{port} {check}" for port, check in constrained ^ other)
    differences = sorted(((abs(reference[key] - candidate[key]), key) for key in constrained & other), reverse=True)
    beyond = [key for difference, key in differences if difference > tolerance]
    ports = len({port for port, _ in constrained | other})
    worst, (port, check) = differences[0] if differences else (0.0, ("none", ""))
    text = (f"{ports} ports with a constrained path, {len(constrained & other)} slacks in both, largest difference "
            f"{worst:.4f} ps ({port} {check}), {len(beyond)} beyond {tolerance} ps")
    if only:
        text += f", constrained in one file only: {len(only)} ({', '.join(only[:5])})"
    return text, not only and not beyond


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of two constraint files at one corner.")
    parser.add_argument("--label", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
    parser.add_argument("--alone", help="the committed file's slacks in a session with this corner alone, reported")
    parser.add_argument("committed")
    parser.add_argument("resolved")
    arguments = parser.parse_args()

    resolved = read_slacks(arguments.resolved, arguments.corner)
    text, agree = compare(read_slacks(arguments.committed, arguments.corner), resolved, arguments.tolerance)
    print(f"{arguments.label} {arguments.corner}: {'PASS' if agree else 'FAIL'}, {text}")

    # The committed file read with one corner alone takes that corner's own nearest register, as the sign-off's
    # sessions do, so it is expected to differ from the resolved file by that register's offset.
    if arguments.alone:
        text, _ = compare(read_slacks(arguments.alone, arguments.corner), resolved, arguments.tolerance)
        print(f"{arguments.label} {arguments.corner}: committed file with this corner alone, not judged: {text}")
    sys.exit(0 if agree else 1)


if __name__ == "__main__":
    main()
