#!/usr/bin/env python3
import argparse
import json
import re
import sys

FMAX_LINE = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock +'(?P<clock>[^']+)': (?P<achieved>[0-9.]+) MHz "
                       r"\((?P<verdict>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)$")
DELAY_LINE = re.compile(r"^Info: Max delay (?P<source>.+?) +-> (?P<sink>.+?) *: (?P<delay>[0-9.]+) ns$")
NO_PATHS_LINE = re.compile(r"^Info: Clock '[^']+' has no interior paths$")
HOLD_HEADER = re.compile(r"^Info: (?P<count>\d+) Hold/min time violations")
HOLD_LINE = re.compile(r"Hold/min time violation for (path|clock) '(?P<name>[^']+)'.*?(?P<slack>-?[0-9.]+) ?ns")
PATH_HEADER = re.compile(r"^Info: Critical path report for (clock '(?P<clock>[^']+)'|cross-domain path "
                         r"'(?P<source>[^']+)' -> '(?P<sink>[^']+)')")
PATH_STEP = re.compile(r"^Info: +(?P<kind>clk-to-q|routing|logic|setup) +(?P<delay>-?[0-9.]+) +(?P<total>-?[0-9.]+) "
                       r"(Source|Net) (?P<name>\S+)")
PATH_SPLIT = re.compile(r"^Info: (?P<logic>[0-9.]+) ns logic, (?P<routing>[0-9.]+) ns routing$")

RESOURCES = {"LUT4": "TRELLIS_COMB", "FF": "TRELLIS_FF", "EBR": "DP16KD", "MULT18X18D": "MULT18X18D"}

# Synchronizer flip-flops, by the names that synthesis gives them
SYNCHRONIZER_STAGE = re.compile(r"(\.stage|\.gray_meta|\.gray_sync|lock_sync|\.holdoff_sample|_crossing\.sync)"
                                r"(\[\d+\])*_TRELLIS_FF_Q")

# SYNCHRONIZER INPUT BOUNDS
# The bounds are derived in the clock and reset plan. Setup and hold are the DI and M
# figures of the speed 8 timing database. nextpnr gives every clock network zero delay,
# so the skew between the two lane clock networks is an assumed figure.
SETUP_NS = 0.0
HOLD_NS = 0.23
LANE_SKEW_NS = 1.0

# Page count change to the transmit pick edge at PHASE_OFFSET 7 on the device, from the
# processing tick budget of the control notes. The count must reach its first stage two
# lane periods before the pick edge.
PICK_MARGIN_NS = 29.167


def strobe_window(launch_period, capture_period):
    """The chains must take the relay's level on the next destination edge, never on the
    launching edge itself, so that the output comes exactly STROBE_TICKS after the pulse."""
    return LANE_SKEW_NS + HOLD_NS, capture_period - SETUP_NS - LANE_SKEW_NS


def lane_number_window(launch_period, capture_period):
    """Spread of the arrivals over every bit and copy: the bits must cross at one
    destination edge or the next, so that two equal samples never show a mixed number."""
    return None, capture_period - SETUP_NS - HOLD_NS


def page_count_window(launch_period, capture_period):
    return None, PICK_MARGIN_NS - 2 * capture_period - SETUP_NS


def loaded_window(launch_period, capture_period):
    return None, 2 * capture_period


def half_period_window(launch_period, capture_period):
    return None, min(launch_period, capture_period) / 2


# Crossing kinds by synchronizer name, with or without the hierarchy above the unit. A
# synchronizer of no kind fails the check, because no bound has been derived for it.
CROSSING_KINDS = (
    ("strobe", "arrival", strobe_window,
     re.compile(r"(?:^|\.)(?:mark|mark_left|mark_right|reference_left|reference_right)_crossing\.crossing"
                r"\.sync_[abc]\.stage$")),
    ("reference lane", "spread", lane_number_window,
     re.compile(r"(?:^|\.)reference_(?:left|right)\.lane_crossing\.sync_[abc]\.stage$")),
    ("page count", "arrival", page_count_window, re.compile(r"(?:^|\.)seq_crossing\.sync_[abc]\.stage$")),
    ("loaded flag", "arrival", loaded_window, re.compile(r"(?:^|\.)loaded_(?:left|right)_crossing\.stage$")),
    ("Gray count", "arrival", half_period_window,
     re.compile(r"(?:^|\.)(?:framer\.gray_meta|monitor\.copy_[abc]\.gray_sync)$")),
    ("toggle", "arrival", half_period_window,
     re.compile(r"(?:^|\.)(?:latency_crossing\.stage|registers\.request_crossing\.sync_[abc]\.stage"
                r"|spi\.proc_sync\.sync_[abc]\.stage)$")),
    ("level", "arrival", half_period_window,
     re.compile(r"(?:^|\.)(?:status_lane\[(?:\d+|\*)\]\.crossing\.stage|status_(?:left|right)_crossing\.stage"
                r"|monitor_crossing\.sync_[abc]\.stage"
                r"|monitor\.copy_[abc]\.holdoff_sample)$")),
)


def crossing_kind(name):
    for kind, measure, window, pattern in CROSSING_KINDS:
        if pattern.search(name):
            return kind, measure, window
    return None


def window_text(low, high):
    return f"below {high:.3f} ns" if low is None else f"{low:.3f} to {high:.3f} ns"


def inside(low, high, shortest, longest):
    return longest < high and (low is None or shortest > low)

# Clocks of the image, each of which must be timed as a clock of its own. The two lane
# clocks come from separate dividers, and a single lane clock here means they were merged.
IMAGE_CLOCKS = ("proc_clk", "sclk_left", "sclk_right", "xo_clk_buffered", "spi_sclk")

# Set and reset inputs, which the reset plan covers rather than the synchronizer rule
ASYNCHRONOUS_PORTS = ("LSR",)


class ReportError(Exception):
    pass


def read_log(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not any(line.strip() == "Info: Program finished normally." for line in lines):
        raise ReportError(f"{path}: nextpnr did not finish normally")

    # Only the timing report after routing counts, the earlier ones are estimates.
    routed = [index for index, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not routed:
        raise ReportError(f"{path}: routing did not complete")
    histograms = [index for index, line in enumerate(lines) if line.startswith("Info: Slack histogram")]
    histograms = [index for index in histograms if index > routed[-1]]
    if not histograms:
        raise ReportError(f"{path}: no slack histogram after routing, timing analysis did not complete")
    final = lines[routed[-1]:histograms[0]]

    fmax_starts = [index for index, line in enumerate(final) if FMAX_LINE.match(line)]
    if not fmax_starts:
        raise ReportError(f"{path}: no Fmax section after routing")
    fmax = {}
    delays = []
    for offset, line in enumerate(final[fmax_starts[0]:]):
        if not line.strip() or NO_PATHS_LINE.match(line):
            continue
        match = FMAX_LINE.match(line)
        if match:
            fmax[match["clock"]] = (float(match["achieved"]), float(match["target"]), match["verdict"])
            continue
        match = DELAY_LINE.match(line)
        if not match:
            raise ReportError(f"{path}:{routed[-1] + fmax_starts[0] + offset + 1}: cannot parse '{line}'")
        delays.append((match["source"].strip(), match["sink"].strip(), float(match["delay"])))

    # CRITICAL PATHS
    paths = []
    current = None
    for line in final[:fmax_starts[0]]:
        header = PATH_HEADER.match(line)
        if header:
            name = header["clock"] or f"{header['source']} -> {header['sink']}"
            current = {"name": name, "start": None, "end": None, "total": None, "split": None}
            paths.append(current)
            continue
        if current is None:
            continue
        step = PATH_STEP.match(line)
        if step:
            if current["start"] is None:
                current["start"] = step["name"]
            current["end"] = step["name"]
            current["total"] = float(step["total"])
            continue
        split = PATH_SPLIT.match(line)
        if split:
            current["split"] = (float(split["logic"]), float(split["routing"]))
    for entry in paths:
        if entry["total"] is None or entry["split"] is None:
            raise ReportError(f"{path}: critical path report for {entry['name']} is incomplete")

    holds = []
    for number, line in enumerate(lines):
        header = HOLD_HEADER.match(line)
        if header:
            holds.append(("violations", int(header["count"])))
        elif "Hold/min time violation for" in line:
            match = HOLD_LINE.search(line)
            if not match:
                raise ReportError(f"{path}:{number + 1}: cannot parse '{line}'")
            holds.append((match["name"], float(match["slack"])))
    return fmax, delays, holds, paths


def read_json(path):
    with open(path) as handle:
        report = json.load(handle)
    for section in ("utilization", "fmax", "detailed_net_timings"):
        if section not in report:
            raise ReportError(f"{path}: no '{section}' section")
    usage = {}
    for name, cell in RESOURCES.items():
        if cell not in report["utilization"]:
            raise ReportError(f"{path}: no utilisation entry for {cell}")
        entry = report["utilization"][cell]
        usage[name] = (int(entry["used"]), int(entry["available"]))
    fmax = {}
    for clock, entry in report["fmax"].items():
        fmax[clock] = (float(entry["achieved"]), float(entry["constraint"]))
    if not fmax:
        raise ReportError(f"{path}: no constrained clock")
    timings = report["detailed_net_timings"]
    return (usage, fmax, direct_crossings(timings), logic_fed_synchronizers(timings),
            asynchronous_resets(timings), shortest_arrivals(timings))


def clock_of(event):
    return None if event == "<async>" else event.split(" ", 1)[1]


def launch_known(net):
    """A register output or its global buffer has one launch clock. Otherwise every
    endpoint lists one entry per launch clock of the net's fan-in, so a net whose
    endpoints have one entry each has one launch clock, the one the report gives."""
    if net["port"] in ("Q", "CLKO"):
        return True
    endpoints = [(endpoint["cell"], endpoint["port"]) for endpoint in net["endpoints"]]
    return len(endpoints) == len(set(endpoints))


def crossing_endpoints(timings):
    """Endpoints clocked by another clock than the known launch clock of their net."""
    for net in timings:
        launch = clock_of(net["event"])
        if launch is None or not launch_known(net):
            continue
        for endpoint in net["endpoints"]:
            capture = clock_of(endpoint["event"])
            if capture is not None and capture != launch:
                yield launch, capture, endpoint, net


def direct_crossings(timings):
    return [(launch, capture, endpoint["cell"], net["net"], float(endpoint["delay"][0]), float(endpoint["delay"][1]))
            for launch, capture, endpoint, net in crossing_endpoints(timings)
            if endpoint["port"] not in ASYNCHRONOUS_PORTS]


def logic_fed_synchronizers(timings):
    """Synchronizer flip-flops on nets with several launch clocks."""
    found = []
    for net in timings:
        if launch_known(net):
            continue
        for endpoint in net["endpoints"]:
            if endpoint["port"] not in ASYNCHRONOUS_PORTS and SYNCHRONIZER_STAGE.search(endpoint["cell"]):
                found.append((endpoint["cell"], net["net"], float(endpoint["delay"][1])))
    return found


def asynchronous_resets(timings):
    """Reset inputs reached from another clock, counted per clock pair."""
    counts = {}
    for launch, capture, endpoint, net in crossing_endpoints(timings):
        if endpoint["port"] in ASYNCHRONOUS_PORTS:
            count, worst = counts.get((launch, capture), (0, 0.0))
            counts[(launch, capture)] = (count + 1, max(worst, float(endpoint["delay"][1])))
    return counts


def shortest_arrivals(timings):
    """Least arrival time at a register input from its own clock, per clock."""
    shortest = {}
    for net in timings:
        launch = clock_of(net["event"])
        if launch is None or not launch_known(net):
            continue
        for endpoint in net["endpoints"]:
            if clock_of(endpoint["event"]) == launch and endpoint["port"] not in ASYNCHRONOUS_PORTS:
                arrival = float(endpoint["delay"][0])
                if launch not in shortest or arrival < shortest[launch][0]:
                    shortest[launch] = (arrival, endpoint["cell"])
    return shortest


def net_of(clock):
    """Net name of a timed clock, without the global buffer and input buffer decoration."""
    return re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$glbnet\$", "", clock))


def group_name(cell):
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", re.sub(r"\[\d+\]", "[*]", cell))


def summarise(json_path, log_path, clocks=IMAGE_CLOCKS):
    usage, fmax_json, direct, logic_fed, resets, shortest = read_json(json_path)
    fmax_log, delays, holds, paths = read_log(log_path)
    failures = []

    if set(fmax_json) != set(fmax_log):
        failures.append(f"clocks differ between report ({sorted(fmax_json)}) and log ({sorted(fmax_log)})")
    for clock in clocks:
        found = [name for name in fmax_json if net_of(name) == clock]
        if len(found) != 1:
            failures.append(f"clock {clock} timed {len(found)} times, expected once")

    lines = ["Utilisation", ""]
    lines.append(f"  {'resource':<12}{'used':>8}{'available':>11}")
    for name, (used, available) in usage.items():
        lines.append(f"  {name:<12}{used:>8}{available:>11}")

    lines += ["", "Clocks (setup)", ""]
    lines.append(f"  {'clock':<36}{'target MHz':>11}{'Fmax MHz':>10}{'slack ns':>10}")
    for clock in sorted(fmax_json):
        achieved, target = fmax_json[clock]
        slack = 1000.0 / target - 1000.0 / achieved
        lines.append(f"  {clock:<36}{target:>11.2f}{achieved:>10.2f}{slack:>10.3f}")
        if slack < 0 or fmax_log.get(clock, (0, 0, "FAIL"))[2] != "PASS":
            failures.append(f"clock {clock} fails setup at {target:.2f} MHz (Fmax {achieved:.2f} MHz)")

    lines += ["", "Hold", ""]
    violations = [entry for entry in holds if entry[0] != "violations"]
    counts = [count for name, count in holds if name == "violations"]
    if counts and max(counts) > 0:
        for name, slack in violations:
            lines.append(f"  {name}: {slack:.3f} ns")
        failures.append(f"{max(counts)} hold violations")
    else:
        lines.append("  no hold violation reported (nextpnr lists only violating paths)")
    lines.append("  shortest arrival at a register input from its own clock, before hold time and skew:")
    for clock, (arrival, cell) in sorted(shortest.items()):
        lines.append(f"    {clock}: {arrival:.2f} ns at {cell}")

    # CROSSINGS
    period = {clock: 1000.0 / target for clock, (achieved, target) in fmax_json.items()}
    lines += ["", "Synchronizer inputs (register to register, arrival from the launching edge, bound by crossing kind)", ""]
    groups, held = {}, {}
    for launch, capture, cell, net, shortest, longest in direct:
        table = groups if SYNCHRONIZER_STAGE.search(cell) else held
        key = (launch, capture, group_name(cell))
        count, low, high = table.get(key, (0, shortest, longest))
        table[key] = (count + 1, min(low, shortest), max(high, longest))
    between_clocks = [1 for source, sink, delay in delays
                      if clock_of(source) and clock_of(sink) and clock_of(source) != clock_of(sink)]
    if between_clocks and not groups:
        failures.append("paths between clocks but no synchronizer input found in the detailed net timings")
    spreads = {}
    for (launch, capture, name), (count, shortest, longest) in sorted(groups.items()):
        figure = f"{launch} -> {capture}: {name} ({count} bits) {shortest:.3f} to {longest:.3f} ns"
        found = crossing_kind(name)
        if found is None:
            lines.append(f"  {figure}, kind unknown, NO BOUND")
            failures.append(f"synchronizer {name}: crossing kind unknown, no bound derived")
            continue
        kind, measure, window = found
        if launch not in period or capture not in period:
            lines.append(f"  {figure}, {kind}, clock not constrained")
            failures.append(f"synchronizer {name}: clock {launch} or {capture} is not constrained")
            continue
        low, high = window(period[launch], period[capture])
        if measure == "spread":
            instance = re.sub(r"\.sync_[abc]\.stage$", "", name)
            entry = spreads.setdefault((launch, capture, instance), [kind, low, high, 0, shortest, longest])
            entry[3:] = [entry[3] + count, min(entry[4], shortest), max(entry[5], longest)]
            lines.append(f"  {figure}, {kind}, judged by the spread below")
            continue
        verdict = "ok" if inside(low, high, shortest, longest) else "OUTSIDE"
        lines.append(f"  {figure}, {kind} window {window_text(low, high)} {verdict}")
        if verdict != "ok":
            failures.append(f"synchronizer {name} ({kind}) input {shortest:.3f} to {longest:.3f} ns, "
                            f"window {window_text(low, high)}")
    for (launch, capture, instance), (kind, low, high, count, shortest, longest) in sorted(spreads.items()):
        spread = longest - shortest
        verdict = "ok" if inside(low, high, 0.0, spread) else "OUTSIDE"
        lines.append(f"  {launch} -> {capture}: {instance} ({count} bits) spread {spread:.3f} ns, "
                     f"{kind} window {window_text(low, high)} {verdict}")
        if verdict != "ok":
            failures.append(f"synchronizer {instance} ({kind}) spread {spread:.3f} ns, window {window_text(low, high)}")

    # The arrival from each launch clock is not known apart on such a net, so no window can be judged.
    for cell, net, delay in logic_fed:
        lines.append(f"  {cell} from {net}: several launch clocks, at most {delay:.3f} ns, NOT JUDGED")
        failures.append(f"synchronizer {cell} from {net}: several launch clocks, window not judged")

    lines += ["", "Other nets between clocks with one launch clock (held words, block RAM port resets)", ""]
    for (launch, capture, name), (count, shortest, worst) in sorted(held.items()):
        lines.append(f"  {launch} -> {capture}: {name} ({count} bits) {worst:.2f} ns")
    if not held:
        lines.append("  none")

    lines += ["", "Reset inputs reached from another clock (reset plan, not the synchronizer rule)", ""]
    for (launch, capture), (count, worst) in sorted(resets.items()):
        lines.append(f"  {launch} -> {capture}: {count} inputs, at most {worst:.2f} ns")
    if not resets:
        lines.append("  none")

    lines += ["", "Every path between clocks (routed maximum, limit two periods of the destination clock)", ""]
    for source, sink, delay in delays:
        launch, capture = clock_of(source), clock_of(sink)
        if launch is None or capture is None:
            lines.append(f"  {source} -> {sink}: {delay:.2f} ns (port or asynchronous path)")
            continue
        if launch == capture:
            lines.append(f"  {source} -> {sink}: {delay:.2f} ns (one clock, both edges, timed with its Fmax)")
            continue
        if capture not in period:
            failures.append(f"crossing {source} -> {sink}: clock {capture} is not constrained")
            continue
        limit = 2 * period[capture]
        verdict = "ok" if delay < limit else "ABOVE"
        lines.append(f"  {source} -> {sink}: {delay:.2f} ns, limit {limit:.2f} ns {verdict}")
        if delay >= limit:
            failures.append(f"crossing {source} -> {sink} {delay:.2f} ns, limit {limit:.2f} ns")

    lines += ["", "Critical paths (routed)", ""]
    for entry in paths:
        logic, routing = entry["split"]
        lines.append(f"  {entry['name']}: {entry['total']:.2f} ns ({logic:.2f} logic, {routing:.2f} routing)")
        lines.append(f"    from {entry['start']}")
        lines.append(f"    to   {entry['end']}")

    return "\n".join(lines), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="JSON written by nextpnr --report")
    parser.add_argument("log", help="log written by nextpnr --log")
    parser.add_argument("--output", help="write the summary to this file as well")
    parser.add_argument("--unit", action="store_true",
                        help="a unit out of context, which need not have every clock of the image")
    args = parser.parse_args()
    try:
        text, failures = summarise(args.report, args.log, () if args.unit else IMAGE_CLOCKS)
    except (OSError, ValueError, KeyError, ReportError) as error:
        print(f"report: FAILED: {error}", file=sys.stderr)
        return 1
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")
    for failure in failures:
        print(f"report: {failure}", file=sys.stderr)
    if failures:
        print("report: FAILED", file=sys.stderr)
        return 1
    print("report: all clocks met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
