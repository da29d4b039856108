#!/usr/bin/env python3
import argparse
import os
import re
import sys

PROCESS = re.compile(r"^\s*(always\w*|initial|final)\b", re.MULTILINE)
KNOWN = ("TN:", "FN:", "FNDA:", "FNF:", "FNH:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:")


def parse(path):
    files = {}
    current = None
    with open(path) as info:
        for number, line in enumerate(info, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("SF:"):
                current = files.setdefault(os.path.normpath(line[3:]), {})
            elif line.startswith("DA:"):
                fields = line[3:].split(",")
                if current is None or len(fields) < 2:
                    raise ValueError(f"{path}:{number}: {line}")
                try:
                    lineno, count = int(fields[0]), int(fields[1])
                except ValueError:
                    raise ValueError(f"{path}:{number}: {line}") from None
                current[lineno] = current.get(lineno, 0) + count
            elif line == "end_of_record":
                current = None
            elif not line.startswith(KNOWN):
                raise ValueError(f"{path}:{number}: {line}")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--sources", required=True, help="file list of the RTL")
    parser.add_argument("--threshold", type=float, default=90.0)
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    try:
        files = parse(args.info)
    except (OSError, ValueError) as error:
        print(f"coverage: cannot read the report: {error}")
        return 1

    with open(args.sources) as listing:
        sources = [os.path.normpath(name) for name in listing.read().split()]
    rtl = {name: lines for name, lines in files.items() if name.startswith("rtl" + os.sep)}

    # Verilator places line points in processes only, so a file of continuous
    # assignments and instances has none. A file with a process and no data fails.
    missing = []
    unpointed = []
    for name in sources:
        if name in rtl:
            continue
        with open(name) as source:
            text = source.read()
        if PROCESS.search(text):
            missing.append(name)
        else:
            unpointed.append(name)
    for name in missing:
        print(f"coverage: no line data for {name}")

    rows = []
    for name, lines in rtl.items():
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((hit / len(lines) if lines else 1.0, len(lines) - hit, name, hit, len(lines)))
    total = sum(row[4] for row in rows)
    hit = sum(row[3] for row in rows)
    if total == 0:
        print("coverage: no RTL lines in the report")
        return 1

    rows.sort(key=lambda row: (row[0], -row[1], row[2]))
    print(f"{'file':44} {'lines':>6} {'hit':>6} {'line %':>7}")
    for fraction, _, name, file_hit, file_total in rows[:args.show]:
        print(f"{name:44} {file_total:6} {file_hit:6} {100 * fraction:7.1f}")

    if unpointed:
        print(f"{len(unpointed)} files without processes: {' '.join(sorted(unpointed))}")
    figure = 100.0 * hit / total
    print(f"coverage: {figure:.1f}% of {total} lines in rtl/")
    if missing:
        return 1
    if figure < args.threshold:
        print(f"coverage: below the threshold of {args.threshold:.1f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
