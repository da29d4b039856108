#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

DATABASE = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# BANK VOLTAGES
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5"}
SIDE_BANKS = {2, 3, 6, 7}
STANDARD_VCCIO = {"LVDS": "2.5", "LVCMOS33": "3.3"}

# PLAN
# (port, direction, pin, standard, bank, role)
PLAN = []

LEFT_INPUTS = ["H3", "H2", "K2", "K3", "L2", "K1", "N1", "N3", "P4", "P6", "R4", "R6"]
RIGHT_INPUTS = ["H24", "H25", "K25", "K24", "L25", "K26", "N26", "N24", "P23", "P21", "R23", "R21"]
LEFT_OUTPUTS = ["T3", "P2", "V1", "V3"]
RIGHT_OUTPUTS = ["T24", "P25", "V26", "V24"]

for lane, pin in enumerate(LEFT_INPUTS + RIGHT_INPUTS):
    PLAN.append((f"stub_in[{lane}]", "in", pin, "LVDS", 6 if lane < 12 else 3, "lane"))
for lane, pin in enumerate(LEFT_OUTPUTS + RIGHT_OUTPUTS):
    PLAN.append((f"cand_out[{lane}]", "out", pin, "LVDS", 6 if lane < 4 else 3, "lane"))
PLAN += [
    ("bx_clk", "in", "W2", "LVDS", 6, "pll_input"),
    ("xo_clk", "in", "A2", "LVCMOS33", 0, "pll_input"),
    ("spi_sclk", "in", "D13", "LVCMOS33", 1, "pclk"),
    ("spi_cs_n", "in", "C13", "LVCMOS33", 1, "io"),
    ("spi_mosi", "in", "C14", "LVCMOS33", 1, "io"),
    ("spi_miso", "out", "B13", "LVCMOS33", 1, "io"),
    ("board_rst_n", "in", "B14", "LVCMOS33", 1, "io"),
    ("status[0]", "out", "A14", "LVCMOS33", 1, "io"),
    ("status[1]", "out", "A15", "LVCMOS33", 1, "io"),
    ("status[2]", "out", "D16", "LVCMOS33", 1, "io"),
    ("status[3]", "out", "E16", "LVCMOS33", 1, "io"),
]

PORT_WIDTHS = {"stub_in": 24, "cand_out": 8, "bx_clk": 1, "xo_clk": 1, "spi_sclk": 1,
               "spi_cs_n": 1, "spi_mosi": 1, "spi_miso": 1, "board_rst_n": 1, "status": 4}

REQUIRED_FUNCTION = {"bx_clk": "LLC_GPLL0T_IN", "xo_clk": "ULC_GPLL1T_IN"}

# CLOCK CONSTRAINTS
# (kind, name, MHz, group title)
CLOCKS = [
    ("PORT", "bx_clk", 40, "BUNCH CLOCK"),
    ("PORT", "xo_clk", 40, "CRYSTAL"),
    ("NET", "xo_clk_buffered", 40, "CRYSTAL"),
    ("NET", "proc_clk", 80, "PROCESSING CLOCK"),
    ("NET", "eclk_left", 240, "LEFT LANES"),
    ("NET", "sclk_left", 120, "LEFT LANES"),
    ("NET", "eclk_right", 240, "RIGHT LANES"),
    ("NET", "sclk_right", 120, "RIGHT LANES"),
    ("PORT", "spi_sclk", 20, "SPI"),
    ("PORT", "spi_cs_n", 20, "SPI"),
]


def load_package():
    path = os.path.join(DATABASE, "ECP5", DEVICE, "iodb.json")
    with open(path) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for pin, loc in iodb["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        info = dict(meta[key])
        info["key"] = key
        pins[pin] = info
    by_site = {info["key"]: pin for pin, info in pins.items()}
    return pins, by_site


def complement_of(info, by_site):
    partner = {"A": "B", "C": "D"}[info["pio"]]
    return by_site.get((info["row"], info["col"], partner))


def pair_type(info):
    return "A/B" if info["pio"] in "AB" else "C/D"


def check_plan(pins, by_site):
    errors = []
    used = {}
    bank_standards = {}

    names = [entry[0] for entry in PLAN]
    expected = [f"{port}[{bit}]" if width > 1 else port
                for port, width in PORT_WIDTHS.items() for bit in range(width)]
    for name in sorted(set(expected) - set(names)):
        errors.append(f"{name}: no pin")
    for name in sorted(set(names) - set(expected)):
        errors.append(f"{name}: not a port of the top level")
    for name in sorted({n for n in names if names.count(n) > 1}):
        errors.append(f"{name}: placed more than once")

    for port, direction, pin, standard, bank, role in PLAN:
        info = pins.get(pin)
        if info is None:
            errors.append(f"{port}: pin {pin} is not bonded in {PACKAGE}")
            continue
        if info["bank"] != bank:
            errors.append(f"{port}: pin {pin} is in bank {info['bank']}, plan says {bank}")
        bank_standards.setdefault(info["bank"], set()).add(standard)
        claimed = [pin]

        if standard == "LVDS":
            if info["bank"] not in SIDE_BANKS:
                errors.append(f"{port}: LVDS on {pin} is not on a left or right bank")
            if info["pio"] not in "AC":
                errors.append(f"{port}: {pin} is the complement pin of its pair")
            elif direction == "out" and info["pio"] != "A":
                errors.append(f"{port}: true LVDS output needs an A/B pair, {pin} is C/D")
            else:
                partner = complement_of(info, by_site)
                if partner is None:
                    errors.append(f"{port}: complement of {pin} is not bonded")
                else:
                    claimed.append(partner)
        if port in REQUIRED_FUNCTION and info.get("function") != REQUIRED_FUNCTION[port]:
            errors.append(f"{port}: {pin} is not {REQUIRED_FUNCTION[port]}")
        if role == "pclk" and not info.get("function", "").startswith("PCLKT"):
            errors.append(f"{port}: {pin} is not a PCLK true pin")

        for name in claimed:
            if name in used:
                errors.append(f"{port}: pin {name} already used by {used[name]}")
            used[name] = port

    for bank, standards in bank_standards.items():
        for standard in standards:
            if STANDARD_VCCIO[standard] != BANK_VCCIO.get(bank):
                errors.append(f"bank {bank}: {standard} does not fit VCCIO {BANK_VCCIO.get(bank)} V")
    return errors


def lpf_text(pins, by_site):
    lines = ["# Generated by flow/pin_plan.py from the Trellis package data. Do not edit.", ""]
    groups = [
        ("BUNCH CLOCK", ["bx_clk"]),
        ("CRYSTAL", ["xo_clk"]),
        ("PROCESSING CLOCK", []),
        ("LEFT LANES", [p for p in names_in_plan() if side_of(p) == "left"]),
        ("RIGHT LANES", [p for p in names_in_plan() if side_of(p) == "right"]),
        ("SPI", ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso"]),
        ("BOARD RESET AND STATUS", ["board_rst_n"] + [f"status[{bit}]" for bit in range(4)]),
    ]
    entries = {entry[0]: entry for entry in PLAN}
    for title, ports in groups:
        lines.append(f"# {title}")
        for kind, name, mhz, group in CLOCKS:
            if group == title:
                lines.append(f'FREQUENCY {kind} "{name}" {mhz} MHz;')
        for port in ports:
            _, direction, pin, standard, _, _ = entries[port]
            lines.append(f'LOCATE COMP "{port}" SITE "{pin}";')
            if standard == "LVDS" and direction == "in":
                lines.append(f'IOBUF PORT "{port}" IO_TYPE=LVDS DIFFRESISTOR=100;')
            elif standard == "LVDS":
                lines.append(f'IOBUF PORT "{port}" IO_TYPE=LVDS;')
            elif direction == "in":
                lines.append(f'IOBUF PORT "{port}" IO_TYPE=LVCMOS33 PULLMODE=UP;')
            else:
                lines.append(f'IOBUF PORT "{port}" IO_TYPE=LVCMOS33 DRIVE=8;')
        lines.append("")
    return "\n".join(lines)


def names_in_plan():
    return [entry[0] for entry in PLAN]


def side_of(port):
    match = re.match(r"(stub_in|cand_out)\[(\d+)\]", port)
    if not match:
        return None
    lane = int(match.group(2))
    split = 12 if match.group(1) == "stub_in" else 4
    return "left" if lane < split else "right"


def table_rows(pins, by_site):
    rows = []
    for port, direction, pin, standard, bank, role in PLAN:
        info = pins[pin]
        complement = complement_of(info, by_site) if standard == "LVDS" else ""
        kind = pair_type(info) if standard == "LVDS" else "single"
        function = info.get("function", "")
        rows.append((port, direction, pin, complement or "", str(info["bank"]), standard, kind, function))
    return rows


def doc_rows(path):
    rows = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(".. csv-table::"):
                inside = "Pin plan" in line
                continue
            if inside:
                stripped = line.strip()
                if stripped.startswith(":") or not stripped:
                    if rows and not stripped:
                        inside = False
                    continue
                if not line.startswith("   "):
                    inside = False
                    continue
                cells = [cell.strip().strip("`") for cell in stripped.split(",")]
                rows.append(tuple(cells))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", help="write the LPF to this file")
    parser.add_argument("--check-lpf", help="fail unless this LPF equals the generated one")
    parser.add_argument("--check-doc", help="fail unless the pin plan tables of this document match")
    parser.add_argument("--table", action="store_true", help="print the rows for the document")
    args = parser.parse_args()

    pins, by_site = load_package()
    errors = check_plan(pins, by_site)
    text = lpf_text(pins, by_site) if not errors else ""

    if not errors and args.lpf:
        with open(args.lpf, "w") as handle:
            handle.write(text)
    if not errors and args.check_lpf:
        with open(args.check_lpf) as handle:
            if handle.read() != text:
                errors.append(f"{args.check_lpf} differs from the plan, regenerate it")
    if not errors and args.check_doc:
        wanted = table_rows(pins, by_site)
        found = doc_rows(args.check_doc)
        if not found:
            errors.append(f"{args.check_doc}: no pin plan table found")
        for row in sorted(set(wanted) - set(found)):
            errors.append(f"{args.check_doc}: missing or wrong row {', '.join(row)}")
        for row in sorted(set(found) - set(wanted)):
            errors.append(f"{args.check_doc}: row not in the plan {', '.join(row)}")
    if not errors and args.table:
        for row in table_rows(pins, by_site):
            print("   " + ", ".join(f"``{cell}``" if index == 0 else cell
                                     for index, cell in enumerate(row)))

    for error in errors:
        print(f"pin plan: {error}", file=sys.stderr)
    if errors:
        print(f"pin plan: FAILED with {len(errors)} errors", file=sys.stderr)
        return 1
    print(f"pin plan: {len(PLAN)} pins checked against {DEVICE} {PACKAGE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
