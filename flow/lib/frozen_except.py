"""The except list of a sign-off's frozen table: the start cells that a round's change list removes or moves."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="a round's change list")
    parser.add_argument("--width", type=int, default=116)
    arguments = parser.parse_args()

    names = []
    with open(arguments.changes) as changes:
        for line in changes:
            words = line.split()
            if words and words[0] in ("remove", "move"):
                names.append(words[2])
    if not names:
        sys.exit(f"frozen_except: {arguments.changes} removes and moves no cell")

    lines, current = [], "except = ["
    for name in sorted(set(names)):
        item = f"'{name}', " if "\\" in name else f'"{name}", '
        if len(current) + len(item) > arguments.width:
            lines.append(current.rstrip())
            current = "  "
        current += item
    lines.append(current.rstrip().rstrip(",") + "]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
