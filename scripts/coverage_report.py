#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

PROCESS = re.compile(r"^\s*(always\w*|initial|final)\b", re.MULTILINE)
KNOWN = ("TN:", "FN:", "FNDA:", "FNF:", "FNH:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:")
UNIT = re.compile(r"\b(module|package)\s+(\w+)(.*?)\bend(module|package)\b", re.DOTALL)
ASSIGN = re.compile(r"\bassign\b")
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")
LABEL = re.compile(r"\bbegin\s*:\s*(\w+)")


# SOURCES
def strip_comments(text):
    """Blanks comments and strings, keeping every newline so that line numbers hold."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', blank, text, flags=re.DOTALL)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def assignment_targets(statement):
    """Names on the left of the first plain '=' of a continuous assignment."""
    depth = 0
    for i, char in enumerate(statement):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "=" and depth == 0:
            before = statement[i - 1] if i else ""
            after = statement[i + 1] if i + 1 < len(statement) else ""
            if before not in "=!<>" and after != "=":
                left = statement[:i]
                while True:
                    reduced = re.sub(r"\[[^\[\]]*\]", "", left)
                    if reduced == left:
                        break
                    left = reduced
                return set(IDENTIFIER.findall(left))
    raise ValueError(f"no '=' in: assign{statement}")


def scan(path):
    """Modules of one file with their line ranges and continuous assignments."""
    with open(path) as source:
        text = strip_comments(source.read())
    units = []
    for match in UNIT.finditer(text):
        kind, name, body = match.group(1), match.group(2), match.group(3)
        first = line_of(text, match.start())
        last = line_of(text, match.end())
        assignments = []
        offset = match.start(3)
        for found in ASSIGN.finditer(body):
            end = body.find(";", found.end())
            if end < 0:
                raise ValueError(f"{path}:{line_of(text, offset + found.start())}: unterminated assign")
            targets = assignment_targets(body[found.end():end])
            assignments.append((line_of(text, offset + found.start()), targets))
        units.append({"kind": kind, "name": name, "first": first, "last": last,
                      "assignments": assignments})
    return {"units": units, "process": bool(PROCESS.search(text)), "labels": set(LABEL.findall(text)),
            "functions": bool(re.search(r"\bfunction\b", text))}


# COVERAGE DATA
def parse_info(path):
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


def parse_toggles(path):
    """Toggle counts by file, declaration line and bit name, summed over instances."""
    toggles = defaultdict(lambda: defaultdict(lambda: [0, 0]))
    with open(path, encoding="latin-1") as data:
        for number, line in enumerate(data, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"C '(.*)' (\d+)", line)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
            if fields.get("t") != "toggle":
                continue
            try:
                name, direction = fields["o"].rsplit(":", 1)
                file, lineno = os.path.normpath(fields["f"]), int(fields["l"])
            except (KeyError, ValueError):
                raise ValueError(f"{path}:{number}: toggle point without file, line or name") from None
            pair = toggles[file][(lineno, name)]
            pair[0 if direction == "0->1" else 1] += int(match.group(2))
    return toggles


# COUNTING RULES
def signal_of(name, labels):
    """Declared name of a toggle point, without generate scopes, indices and fields."""
    parts = name.split(".")
    while len(parts) > 1 and re.sub(r"\[\d+\]", "", parts[0]) in labels:
        parts.pop(0)
    return re.match(r"[^\[.]+", ".".join(parts)).group(0)


def signal_hits(points, labels):
    """Signal name to whether one of its bits rose and fell, over one module's points."""
    result = {}
    for (_, name), (rise, fall) in points:
        signal = signal_of(name, labels)
        result[signal] = result.get(signal, False) or (rise > 0 and fall > 0)
    return result


def count_file(name, info_lines, toggles, scanned):
    """Process lines, assignments and, for wiring files, signals, each as (total, hit)."""
    counts = {"process": (0, 0), "assign": (0, 0), "signal": (0, 0), "unjudged": 0}
    if info_lines:
        counts["process"] = (len(info_lines), sum(1 for count in info_lines.values() if count > 0))

    file_points = toggles.get(name, {})
    for unit in scanned["units"]:
        if unit["kind"] != "module":
            continue
        points = [(key, value) for key, value in file_points.items()
                  if unit["first"] <= key[0] <= unit["last"]]
        hits = signal_hits(points, scanned["labels"])
        total, hit = counts["assign"]
        for _, targets in unit["assignments"]:
            seen = [hits[target] for target in targets if target in hits]
            total += 1
            if not seen:
                counts["unjudged"] += 1
            elif any(seen):
                hit += 1
        counts["assign"] = (total, hit)

        if not scanned["process"] and not unit["assignments"]:
            total, hit = counts["signal"]
            counts["signal"] = (total + len(hits), hit + sum(hits.values()))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", help="line coverage in lcov form")
    parser.add_argument("--toggles", required=True, help="merged coverage file with toggle points")
    parser.add_argument("--sources", required=True, help="file list of the RTL")
    parser.add_argument("--threshold", type=float, default=90.0)
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    try:
        info = parse_info(args.info)
        toggles = parse_toggles(args.toggles)
        with open(args.sources) as listing:
            sources = [os.path.normpath(name) for name in listing.read().split()]
        scanned = {name: scan(name) for name in sources}
    except (OSError, ValueError) as error:
        print(f"coverage: cannot read the inputs: {error}")
        return 1

    # PER FILE
    rows, outside, failures = [], [], []
    for name in sources:
        file_scan = scanned[name]
        counts = count_file(name, info.get(name), toggles, file_scan)
        modules = [unit for unit in file_scan["units"] if unit["kind"] == "module"]
        if not modules:
            if file_scan["functions"]:
                outside.append((name, "package, its functions are inlined into the lines that call them"))
            else:
                outside.append((name, "package of types and constants only"))
            continue
        if file_scan["process"] and name not in info:
            failures.append(f"no line data for {name}")
        if (counts["assign"][0] or not file_scan["process"]) and name not in toggles:
            failures.append(f"no toggle data for {name}")
        total = sum(counts[kind][0] for kind in ("process", "assign", "signal"))
        hit = sum(counts[kind][1] for kind in ("process", "assign", "signal"))
        if total == 0:
            failures.append(f"nothing to count in {name}")
            continue
        rows.append((hit / total, total - hit, name, counts, hit, total))

    for name in sorted(set(info) - set(sources)):
        if name.startswith("rtl" + os.sep):
            failures.append(f"{name} has line data but is not in {args.sources}")

    # REPORT
    rows.sort(key=lambda row: (row[0], -row[1], row[2]))
    print(f"{'file':36} {'process':>9} {'assign':>9} {'signal':>9} {'line %':>7}")
    for fraction, _, name, counts, _, _ in rows[:args.show]:
        cells = [f"{counts[kind][1]}/{counts[kind][0]}" if counts[kind][0] else "-"
                 for kind in ("process", "assign", "signal")]
        print(f"{name:36} {cells[0]:>9} {cells[1]:>9} {cells[2]:>9} {100 * fraction:7.1f}")
    if len(rows) > args.show:
        print(f"... {len(rows) - args.show} more files, each at {100 * rows[args.show][0]:.1f}% or above")

    unjudged = [(row[2], row[3]["unjudged"]) for row in rows if row[3]["unjudged"]]
    if unjudged:
        print("assignments counted as missed, no toggle point for their target: "
              + ", ".join(f"{name} {count}" for name, count in unjudged))
    for name, reason in outside:
        print(f"outside the figure: {name} ({reason})")
    for failure in failures:
        print(f"coverage: {failure}")

    totals = {kind: [sum(row[3][kind][i] for row in rows) for i in (0, 1)]
              for kind in ("process", "assign", "signal")}
    total = sum(row[5] for row in rows)
    hit = sum(row[4] for row in rows)
    if total == 0:
        print("coverage: nothing counted")
        return 1
    figure = 100.0 * hit / total
    print(f"coverage: {figure:.1f}% of {total} lines in {len(rows)} files of rtl/ "
          f"({totals['process'][0]} in processes, {totals['assign'][0]} assignments, "
          f"{totals['signal'][0]} signals of wiring files)")
    if failures:
        return 1
    if figure < args.threshold:
        print(f"coverage: below the threshold of {args.threshold:.1f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
