#!/usr/bin/env python3
import argparse
import bisect
import json
import math
import random
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
BUILD = REPOSITORY / "build" / "campaign"

# CLASSIFICATION
# A flip-flop is protected when one of its enclosing instances is a kept copy (copy_a to copy_c)
# or a kept synchronizer chain (sync_a to sync_c). A memory word is protected when its instance is
# a table or a stub memory. Every other flip-flop is datapath. Memories of the RAM modules that are
# neither tables nor stub memories are outside the campaign.
PROTECTED_INSTANCE = re.compile(r"^(copy|sync)_([abc])$")
TABLE_MEMORY = re.compile(r"^(bend_table|invdr_table|window_table)$")
STUB_MEMORY = re.compile(r"^(inner_memory|outer_memory|stub_memory_low)$")
STUB_MEMORY_PARTNER = {"stub_memory_low": "stub_memory_high"}     # one codeword in two RAMs
RAM_MODULES = {"ram_tdp", "ram_sdp", "ram_lut", "back_ram", "ram_dual_clock"}

UNITS = [
    ("receive lane", re.compile(r"^rx\[")),
    ("router", re.compile(r"^core\.router\b")),
    ("seed engine", re.compile(r"^core\.seed\[")),
    ("projection unit", re.compile(r"^core\.projection\[")),
    ("match engine", re.compile(r"^core\.layers\[")),
    ("ranker", re.compile(r"^core\.ranker\b")),
    ("frame builder", re.compile(r"^core\.frame_builder\b")),
    ("transmit side", re.compile(r"^tx_(left|right)\b")),
    ("control", re.compile(r"^control\b")),
]

FF_TYPES = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
            "$dffsr", "$dffsre"}
DUT = "tb_extender.dut"

# SCHEDULE
# Protected flops are flipped in three rounds, one per copy, 40 ns apart, which is longer than one
# period of the slowest clock that repairs a copy (the crystal). SPI copies are repaired by the
# next transaction. A read runs every 3 us, but the testbench holds the bus for 4 us before each
# CONTROL write of a window set change, so up to 7 us can pass without a transaction, and the
# rounds are 8 us apart.
REGISTER_SPACING_NS = 40.0
ROUND_GAP_NS = 8000.0
TABLE_SPACING_NS = 30.0
STUB_ROUND_NS = 5000.0                 # a page comes back every 4 us, 8 pages of 500 ns
STUB_ARM_STEP_NS = 100.0
DATAPATH_SPACING_NS = 5000.0
EVENT_NS = 500.0
SCRUB_INTERVAL = 6                     # ticks between scrub reads, written at the origin
PROC_TICK_NS = 12.5
ORIGIN_POSITION = 20                   # input frames sent before the first flip

# WINDOW SETS
# The case selects window set 1 from its first event and changes set every SET_SPAN_EVENTS events
# from the origin on, so that every round of flips meets both sets and events of both sets are in
# flight around each change. The testbench times each CONTROL write from the router start
# SET_LEAD_EVENTS earlier, which leaves room to hold the bus for 4 us against the campaign's reads.
SET_SPAN_EVENTS = 24
SET_LEAD_EVENTS = 16
LOW_QOVERPT = 0.625                    # tracks down to 1.6 GeV, so that the sets differ

# A datapath flip may spoil the frames of one event, the one whose output frames start between
# one frame before the flip and the latency plus one frame after it.
IN_FLIGHT_BEFORE_NS = 520.0
IN_FLIGHT_AFTER_NS = 4200.0
FRAME_NS = 500.0

MODES = {
    # registers per copy round, table words, stub rounds, datapath flips per run and runs
    # (every drawn flip when None), a separate run for the top-level flops, the scrub and window
    # set checks, and the timed flips of each group (all when None, none when 0)
    "ci": dict(registers=100, tables=200, stub_rounds=1, datapath=6, datapath_runs=1,
               top_level=False, scrub_check=False, set_check=False,
               timed=dict(strobe_ticks=36, crossings=24, crossings_datapath=0)),
    "full": dict(registers=None, tables=None, stub_rounds=8, datapath=None, datapath_runs=4,
                 top_level=True, scrub_check=True, set_check=True,
                 timed=dict(strobe_ticks=None, crossings=None, crossings_datapath=None)),
}
DATAPATH_SAMPLE = 520
DATAPATH_UNIT_MINIMUM = 24


def fail(message):
    print(f"fault_campaign: FAIL {message}")
    sys.exit(1)


# DESIGN
def instance_of(module_name):
    base, _, path = module_name.partition("$")
    return base, path.split(".", 1)[1] if "." in path else ""


def components(path):
    return re.findall(r"[^.\[\]]+(?:\[[^\]]*\])*", path)


def copy_letter(path):
    for part in components(path):
        found = PROTECTED_INSTANCE.match(part)
        if found:
            return found.group(2)
    return None


def unit_of(path):
    for name, pattern in UNITS:
        if pattern.search(path):
            return name
    return "top"


def declaration(memory, name):
    """Source file text and the unpacked dimensions of an array, as written."""
    source = memory.get("attributes", {}).get("src", "")
    found = re.match(r"(.+):(\d+)\.", source)
    if not found or not (REPOSITORY / found.group(1)).exists():
        return None, []
    text = (REPOSITORY / found.group(1)).read_text()
    line = text.splitlines()[int(found.group(2)) - 1]
    declared = re.search(rf"\b{re.escape(name.split('.')[-1])}\s*((\[[^\]]*\]\s*)+)", line)
    return text, re.findall(r"\[([^\]]*)\]", declared.group(1)) if declared else []


def dimension_size(text, dimension):
    """Size of one unpacked dimension ([N] or [A:B]), each bound a number or a localparam of the
    same file. None for anything else."""
    values = {name: int(value) for name, value in
              re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}

    def value(expression):
        expression = expression.strip()
        return int(expression) if expression.isdigit() else values.get(expression)

    if ":" in dimension:
        high, low = (value(part) for part in dimension.split(":"))
        return None if high is None or low is None else abs(high - low) + 1
    return value(dimension)


def clock_tracer(modules):
    """Name of the top-level net that drives a clock bit of any instance."""
    parent = {}
    for name, module in modules.items():
        for cell_name, cell in module["cells"].items():
            if cell["type"] in modules:
                parent[cell["type"]] = (name, cell_name)
    cache = {}

    def trace(module_name, bit):
        key = (module_name, bit)
        while module_name in parent:
            ports = modules[module_name]["ports"]
            port = next(((name, item["bits"].index(bit)) for name, item in ports.items()
                         if bit in item["bits"]), None)
            if port is None:
                break
            module_name, cell_name = parent[module_name]
            bit = modules[module_name]["cells"][cell_name]["connections"][port[0]][port[1]]
        if key not in cache:
            names = sorted(name for name, net in modules[module_name]["netnames"].items()
                           if bit in net["bits"] and not net.get("hide_name"))
            path = instance_of(module_name)[1]
            cache[key] = (f"{path}." if path and names else "") + (names[0] if names else "?")
        return cache[key]

    return trace


def read_design(elaborated):
    """Flip-flop variables, tables and stub memories of the elaborated netlist."""
    with open(elaborated) as handle:
        modules = json.load(handle)["modules"]
    clock_of = clock_tracer(modules)

    registers, tables, stubs, temporaries = [], [], [], []
    instances = {}
    for module_name, module in modules.items():
        base, path = instance_of(module_name)
        if not path and "top" not in module.get("attributes", {}):
            continue
        instances[path] = base
        prefix = f"{path}." if path else ""
        letter = copy_letter(path)
        leaf = path.rsplit(".", 1)[-1]

        for cell_name, cell in module["cells"].items():
            if cell["type"] not in FF_TYPES:
                continue
            width = len(cell["connections"]["Q"])
            expression = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else ""
            # A variable declared inside a process block is written before every read, but
            # the front end still gives it a flip-flop, whose output nothing reads.
            if not expression or expression.startswith("$"):
                output = set(cell["connections"]["Q"])
                readers = [name for name, other in module["cells"].items()
                           for port, bits in other["connections"].items()
                           if other.get("port_directions", {}).get(port) == "input"
                           and output & set(bits)]
                readers += [name for name, port in module["ports"].items()
                            if output & set(port["bits"])]
                if readers:
                    fail(f"unnamed flip-flop {cell_name} in {path or 'the top level'} is read by "
                         f"{readers[0]}, so it is state that the campaign cannot name")
                temporaries.append(dict(path=prefix + expression.split(".")[-1], width=width,
                                        unit=unit_of(path), base=base))
                continue
            clock = cell["connections"].get("CLK", [None])[0]
            edge = cell["parameters"].get("CLK_POLARITY", "1")
            registers.append(dict(path=prefix + expression, width=width, copy=letter,
                                  unit=unit_of(path), base=base,
                                  clock=clock_of(module_name, clock) if clock is not None else None,
                                  rising=int(edge, 2) == 1 if edge else True))

        for memory_name, memory in (module.get("memories") or {}).items():
            if memory.get("hide_name"):
                continue
            if base in RAM_MODULES:
                if TABLE_MEMORY.match(leaf):
                    words = [int(c["parameters"]["WORDS"], 2) for c in module["cells"].values()
                             if c["type"] == "$meminit_v2"]
                    tables.append(dict(path=f"{path}.{memory_name}", width=memory["width"],
                                       words=sum(words)))
                elif STUB_MEMORY.match(leaf):
                    partner = STUB_MEMORY_PARTNER.get(leaf)
                    stubs.append(dict(path=path, memory=memory_name, width=memory["width"],
                                      partner=path.rsplit(".", 1)[0] + "." + partner if partner
                                      else None))
                continue

            # Arrays of flip-flops outside the RAM modules. The front end folds the second
            # unpacked dimension into the word, so its size is read from the declaration.
            text, dimensions = declaration(memory, memory_name)
            sizes = [dimension_size(text, item) for item in dimensions] if text else []
            start = memory.get("start_offset", 0)
            writers = [c for c in module["cells"].values() if c["type"] == "$memwr_v2"
                       and c["parameters"]["MEMID"] == f"\\{memory_name}"]
            clock = writers[0]["connections"]["CLK"][0] if writers else None
            common = dict(copy=letter, unit=unit_of(path), base=base,
                          clock=clock_of(module_name, clock) if clock is not None else None,
                          rising=True)
            if len(sizes) == 1:
                for index in range(start, start + memory["size"]):
                    registers.append(dict(common, path=f"{prefix}{memory_name}[{index}]",
                                          width=memory["width"]))
            elif (len(sizes) == 2 and sizes[1] and sizes[0] in (None, memory["size"])
                  and start == 0 and memory["width"] % sizes[1] == 0):
                sizes[0] = memory["size"]
                for outer in range(sizes[0]):
                    for inner in range(sizes[1]):
                        registers.append(dict(common, path=f"{prefix}{memory_name}[{outer}][{inner}]",
                                              width=memory["width"] // sizes[1], array=2))
            else:
                fail(f"array {prefix}{memory_name}: dimensions {dimensions} of its declaration do "
                     f"not match {memory['size']} words of {memory['width']} bits")

    partner_widths = {}
    for module_name, module in modules.items():
        base, path = instance_of(module_name)
        for memory_name, memory in (module.get("memories") or {}).items():
            if base in RAM_MODULES:
                partner_widths[path] = memory["width"]
    for stub in stubs:
        if stub["partner"]:
            if stub["partner"] not in partner_widths:
                fail(f"stub memory {stub['path']}: partner {stub['partner']} not in the design")
            stub["partner_width"] = partner_widths[stub["partner"]]
        else:
            stub["partner_width"] = 0

    registers.sort(key=lambda item: item["path"])
    tables.sort(key=lambda item: item["path"])
    stubs.sort(key=lambda item: item["path"])
    return registers, tables, stubs, temporaries, instances


def netlist_registers(netlist):
    """Flip-flops of the synthesized netlist by their netlist instance names, with the copy that
    holds them and the net that their output drives."""
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    top = next(name for name, module in modules.items()
               if str(module.get("attributes", {}).get("top", "0")).strip("0"))
    found = []
    nets = {}

    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "

    def net_of(module_name, bit):
        if module_name not in nets:
            nets[module_name] = defaultdict(list)
            for name, net in modules[module_name]["netnames"].items():
                if not net.get("hide_name"):
                    for position, item in enumerate(net["bits"]):
                        nets[module_name][item].append(f"{name}[{position + net.get('offset', 0)}]")
        return sorted(nets[module_name][bit]) or ["?"]

    def walk(module_name, prefix, letter):
        for cell_name, cell in modules[module_name]["cells"].items():
            if cell["type"] == "TRELLIS_FF":
                instance = prefix.replace("\\", "").replace(" ", "").lstrip(".")
                names = [f"{instance}.{name}" if instance else name
                         for name in net_of(module_name, cell["connections"]["Q"][0])]
                found.append(dict(path=f"{prefix}.{escaped(cell_name)}.Q", width=1, copy=letter,
                                  unit=unit_of(instance or names[0]), source=names[0],
                                  names=names))
            elif cell["type"] in modules and "blackbox" not in modules[cell["type"]].get(
                    "attributes", {}):
                walk(cell["type"], f"{prefix}.{escaped(cell_name)}",
                     letter or copy_letter(cell_name))

    walk(top, "", None)
    for item in found:
        item["path"] = item["path"].lstrip(".")
    return found


# GENERATED TESTBENCH PART
def write_targets(path, registers, tables, stubs, plants, triggers=()):
    lines = ["// Generated by scripts/fault_campaign.py from the design netlist. Do not edit.", ""]

    # Every write into the image is a blocking write from a process woken only by its own
    # strobe. Force and release, or a write from a process that waits on delays, make Verilator
    # evaluate the logic behind the variable at every time step, which ran the image twenty to
    # thirty times slower. A nonblocking write from the testbench gives the variable a second
    # nonblocking driver, and Verilator 5.046 then lost writes and changed the fault-free
    # results of the image.
    # Verilator 5.046 also runs an always block without an edge once at time zero, after the
    # initial blocks, as if its strobe had changed. The targets start at -1 so that this run
    # takes the default branch. With target 0 it cleared word 0 of the first window table.
    lines += ["int  register_target = -1, register_position;",
              "bit  register_strobe = 1'b0;",
              "",
              "always @(register_strobe)",
              "  case (register_target)"]
    for index, item in enumerate(registers):
        target = f"{DUT}.{item['path']}"
        mask = f"({item['width']}'(1) << register_position)"
        lines.append(f"    {index}: {target} = {target} ^ {mask};")
    lines += ["    default: ;", "  endcase", ""]

    lines.append("function automatic logic [255:0] read_register(input int target);")
    lines.append("  case (target)")
    for index, item in enumerate(registers):
        lines.append(f"    {index}: return 256'({{{DUT}.{item['path']}}});")
    lines += ["    default: return 'x;", "  endcase", "endfunction", ""]

    lines.append("function automatic logic [17:0] read_table(input int target, input int address);")
    lines.append("  case (target)")
    for index, item in enumerate(tables):
        lines.append(f"    {index}: return {DUT}.{item['path']}[address];")
    lines += ["    default: return 'x;", "  endcase", "endfunction", ""]

    lines += ["int          table_target = -1, table_address;",
              "logic [17:0] table_value;",
              "bit          table_strobe = 1'b0;",
              "",
              "always @(table_strobe)",
              "  case (table_target)"]
    for index, item in enumerate(tables):
        lines.append(f"    {index}: {DUT}.{item['path']}[table_address] = table_value;")
    lines += ["    default: ;", "  endcase", ""]

    # Stub pages: every word written into an armed page in its next router window gets one bit
    # flipped on the falling clock edge after its write, before any reader can see it. A page
    # stays armed until a window writes at least one word into it.
    count = max(len(stubs), 1)
    lines += [f"int  stub_id [{count}][8] = '{{default: '{{default: -1}}}};",
              f"int  stub_bit [{count}][8];",
              f"int  stub_words [{count}][8];",
              f"real stub_first [{count}][8];",
              f"int  stub_pending [{count}] = '{{default: -1}};",
              "",
              "task automatic arm_stub_page(input int target, input int page, input int first_bit,",
              "                             input int id, output bit done);",
              "  if (stub_id[target][page] >= 0)",
              "    record($sformatf(\"U %0d %.3f\", stub_id[target][page], $realtime));",
              "  stub_id[target][page] = id;",
              "  stub_bit[target][page] = first_bit;",
              "  stub_words[target][page] = 0;",
              "  stub_first[target][page] = -1.0;",
              "  done = 1'b1;",
              "endtask",
              ""]
    for index, item in enumerate(stubs):
        memory = f"{DUT}.{item['path']}"
        total = item["width"] + item["partner_width"]
        lines += [f"always @(posedge {DUT}.proc_clk) begin",
                  "  for (int page = 0; page < 8; page++)",
                  f"    if (stub_id[{index}][page] >= 0 && stub_first[{index}][page] >= 0.0 &&",
                  f"        $realtime - stub_first[{index}][page] > 400.0) begin",
                  f"      record($sformatf(\"X %0d %.3f %0d\", stub_id[{index}][page], $realtime,",
                  f"                       stub_words[{index}][page]));",
                  "      applied++;",
                  f"      stub_id[{index}][page] = -1;",
                  "    end",
                  f"  if ({memory}.we && stub_id[{index}][{memory}.waddr[8:6]] >= 0) begin",
                  f"    if (stub_first[{index}][{memory}.waddr[8:6]] < 0.0)",
                  f"      stub_first[{index}][{memory}.waddr[8:6]] = $realtime;",
                  f"    stub_pending[{index}] = int'({memory}.waddr);",
                  "  end",
                  "end",
                  "",
                  f"always @(negedge {DUT}.proc_clk)",
                  f"  if (stub_pending[{index}] >= 0) begin",
                  f"    automatic int address = stub_pending[{index}];",
                  f"    automatic int page = address / 64;",
                  f"    automatic int position = (stub_bit[{index}][page] + 7 * address) "
                  f"% {total};"]
        word = f"{memory}.{item['memory']}[address]"
        if item["partner"]:
            partner = f"{DUT}.{item['partner']}.{item['memory']}[address]"
            lines += [f"    if (position < {item['width']})",
                      f"      {word} = {word} ^ ({item['width']}'d1 << position);",
                      "    else",
                      f"      {partner} = {partner} ^ "
                      f"({item['partner_width']}'d1 << (position - {item['width']}));"]
        else:
            lines.append(f"    {word} = {word} ^ ({item['width']}'d1 << position);")
        lines += [f"    stub_words[{index}][page]++;", f"    stub_pending[{index}] = -1;", "  end",
                  ""]

    # The same register in the next copy, for the double plant
    paths = {item["path"]: number for number, item in enumerate(registers)}
    lines += ["function automatic int partner(input int target);", "  case (target)"]
    for number, item in enumerate(registers):
        rotated = re.sub(r"\b(copy|trees|sync|relay)_([abc])\b",
                         lambda m: f"{m.group(1)}_{'bca'['abc'.index(m.group(2))]}", item["path"],
                         count=1)
        if rotated != item["path"] and rotated in paths:
            lines.append(f"    {number}: return {paths[rotated]};")
    lines += ["    default: return -1;", "  endcase", "endfunction", ""]

    # Triggers of the timed flips
    clocks = sorted({trigger[0] for trigger in triggers})
    lines += ["task automatic wait_clock(input int trigger);", "  case (trigger)"]
    for clock in clocks:
        numbers = [str(k) for k, trigger in enumerate(triggers) if trigger[0] == clock]
        for first in range(0, len(numbers), 16):
            lines.append(f"    {', '.join(numbers[first:first + 16])}: @(posedge {DUT}.{clock});")
    lines += ["    default: #(1.0);", "  endcase", "endtask", ""]
    # Each trigger reads its register directly. With a call of read_register in every branch
    # the Verilator build of the full form grew past 28 GB of memory.
    lines += ["function automatic bit trigger_level(input int trigger);", "  case (trigger)"]
    for number, (_, watch, mask, value, _) in enumerate(triggers):
        register = f"256'({{{DUT}.{registers[watch]['path']}}})"
        lines.append(f"    {number}: return ({register} & 256'h{mask:x}) == 256'h{value:x};")
    lines += ["    default: return 1'b0;", "  endcase", "endfunction", ""]
    rising = [str(k) for k, trigger in enumerate(triggers) if trigger[2]]
    lines += ["function automatic bit trigger_rising(input int trigger);", "  case (trigger)"]
    for first in range(0, len(rising), 16):
        lines.append(f"    {', '.join(rising[first:first + 16])}: return 1'b1;")
    lines += ["    default: return 1'b0;", "  endcase", "endfunction", ""]

    lines.append("task automatic plant_fault(input string kind, output bit known);")
    lines.append("  known = 1'b0;")
    for kind, statement in plants.items():
        lines.append(f"  if (kind == \"{kind}\") begin")
        lines.append(f"    {statement}")
        lines.append("    known = 1'b1;")
        lines.append("  end")
    lines += ["endtask", ""]

    counter = "control.registers.corrected_counter.count.q"
    lines.append("function automatic int corrected_count();")
    lines.append(f"  return int'({DUT}.{counter});" if plants else "  return -1;")
    lines += ["endfunction", ""]

    Path(path).write_text("\n".join(lines))


def secded_data_positions(data_bits):
    positions, position = [], 1
    while len(positions) < data_bits:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


def plant_statements(registers, tables):
    """The planted faults: one voter bypassed, one table decoder without correction, and timed
    flips written into two copies at once."""
    voter = next((item for item in registers if item["copy"] == "a" and
                  item["path"].endswith("rinv_max_reg.value.copy_a.q")), None)
    decoder_table = next((index for index, item in enumerate(tables)
                          if item["path"].endswith("seed[5].engine.invdr_table.mem")), None)
    if voter is None or decoder_table is None:
        fail("the planted faults have no target in the design")
    cell = f"{DUT}.{voter['path'][:-2]}"
    decoder = f"{DUT}.core.seed[5].engine.invdr_decode"
    raw = ", ".join(f"{decoder}.code[{p}]" for p in reversed(secded_data_positions(12)))
    # The double plant needs no force. The injector writes every timed flip into the next copy
    # as well, in the same tick, which no vote can mask.
    plants = {
        "voter": f"force {cell}.voted = {cell}.q;",
        "secded": f"force {decoder}.data = {{{raw}}};",
        "double": ";",
    }
    return plants, voter, decoder_table


# SCHEDULES
def draw_registers(registers, rng, per_round):
    rounds = []
    for letter in "abc":
        flips = [(index, bit) for index, item in enumerate(registers) if item["copy"] == letter
                 for bit in range(item["width"])]
        rng.shuffle(flips)
        rounds.append(flips[:per_round] if per_round else flips)
    return rounds


def protected_schedule(registers, tables, stubs, rng, settings):
    actions = []
    now = 1000.0
    for flips in draw_registers(registers, rng, settings["registers"]):
        for index, bit in flips:
            actions.append(("R", now + rng.uniform(0.0, 10.0), index, 0, bit))
            now += REGISTER_SPACING_NS
        now += ROUND_GAP_NS

    # Stub pages stay armed until their memory is written, which can take several events.
    for page_round in range(settings["stub_rounds"]):
        for index, _ in enumerate(stubs):
            actions.append(("S", now, index, (index + page_round) % 8, rng.randrange(50)))
            now += STUB_ARM_STEP_NS

    words = [(index, address) for index, item in enumerate(tables)
             for address in range(item["words"])]
    rng.shuffle(words)
    if settings["tables"]:
        words = words[:settings["tables"]]
    for index, address in words:
        actions.append(("T", now + rng.uniform(0.0, 10.0), index, address,
                        rng.randrange(tables[index]["width"])))
        now += TABLE_SPACING_NS
    last_table = now
    now += STUB_ROUND_NS

    if settings["scrub_check"]:
        now = max(now, last_table + scrub_pass_ns(tables) + 2000.0)
    return actions, now


def scrub_pass_ns(tables):
    """One scrub pass over every table word that the netlist initializes."""
    return sum(item["words"] for item in tables) * SCRUB_INTERVAL * PROC_TICK_NS


def draw_datapath(registers, rng, total):
    by_unit = defaultdict(list)
    for index, item in enumerate(registers):
        if item["copy"] is None:
            by_unit[item["unit"]] += [(index, bit) for bit in range(item["width"])]
    bits = sum(len(items) for items in by_unit.values())
    drawn = []
    for unit in sorted(by_unit):
        share = max(DATAPATH_UNIT_MINIMUM, math.ceil(total * len(by_unit[unit]) / bits))
        drawn += rng.sample(by_unit[unit], min(share, len(by_unit[unit])))
    rng.shuffle(drawn)
    return drawn, {unit: len(items) for unit, items in by_unit.items()}


def datapath_schedule(flips, rng):
    actions = []
    now = 1000.0
    for index, bit in flips:
        actions.append(("R", now + rng.uniform(0.0, 100.0), index, 0, bit))
        now += DATAPATH_SPACING_NS
    return actions, now + DATAPATH_SPACING_NS


def write_schedule(path, actions, window):
    with open(path, "w") as handle:
        handle.write(f"origin {ORIGIN_POSITION}\nwindow {window:.3f}\nscrub {SCRUB_INTERVAL}\n")
        for number, (kind, offset, target, address, position) in enumerate(
                sorted(actions, key=lambda item: item[1])):
            handle.write(f"{kind} {number} {offset:.3f} {target} {address} {position}\n")


def read_schedule(path):
    actions = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("R", "W", "T", "S"):
            actions[int(fields[1])] = (fields[0], float(fields[2]), int(fields[3]), int(fields[4]),
                                       int(fields[5]))
    return actions


def list_problem(registers, tables, stubs):
    protected = sum(1 for item in registers if item["copy"])
    datapath = sum(1 for item in registers if not item["copy"])
    if not protected or not datapath or not tables or not stubs:
        return (f"empty fault list: {protected} protected and {datapath} datapath variables, "
                f"{len(tables)} tables, {len(stubs)} stub memories")
    return None


# TIMED FLIPS
# A timed flip waits for the first edge of its register's clock at which its trigger, a masked
# value of one register, turns true (or for any edge when the mask is empty), and is written
# 1 ns after that edge.
STAGE_STARTS = [("router", "ROUTER_START"), ("match", "MATCH_START"), ("rank", "RANK_START"),
                ("frame", "FRAME_READY"), ("seed", "SEED_START"), ("projection", "PROJ_START")]
SEQUENCER_COPY = re.compile(r"^control\.sequencer\.copy_([abc])\.q$")
SEQUENCER_FIELDS = ("phase", "event_number", "valid_history", "set_history")
TREE_NODE = re.compile(r"^control\.sequencer\.trees_([abc])\.(\w+?)_(?:tree\..+|extra\[\d+\]\.node)"
                       r"\.q\.(start|valid|event_number|window_set)$")
LOADED_FLAG = re.compile(r"^(tx_loaded_\w+|loaded_\w+_crossing\.stage\[\d+\])$")
# The campaign's events keep the reference lane on lane 0, so the right side's reference strobe
# never pulses, and its crossing is flipped after a clock edge, idle.
IDLE_CROSSINGS = {"reference_left_crossing"}
TREE_EVENT_BITS = 2                    # event number bits flipped in each tree node
TIMED_SPACING_NS = 50.0
CROSSING_WAIT_NS = 2000.0              # mean wait for a pulse, the lane timer mark every 8.5 us


def package_constants(path):
    text = (REPOSITORY / path).read_text()
    return {name: int(value) for name, value in
            re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


def struct_fields(path, name):
    """Bit ranges of the fields of a packed struct, the first field at the top."""
    text = (REPOSITORY / path).read_text()
    body = re.search(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*" + name + r"\s*;", text, re.S)
    if not body:
        fail(f"no packed struct {name} in {path}")
    fields = []
    for declared in re.finditer(r"logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body.group(1)):
        high, low, field = declared.groups()
        fields.append((field, int(high) - int(low) + 1 if high else 1))
    ranges, low = {}, 0
    for field, width in reversed(fields):
        ranges[field] = (low, width)
        low += width
    return ranges, low


def timed_flips(registers, instances):
    """Strobe-tick flips of the sequencer copies and their trees, and pulse-timed flips of the
    crossings. Each flip is (register index, bit, trigger), a trigger being (clock, watched
    register index, mask, value, label)."""
    index = {item["path"]: number for number, item in enumerate(registers)}
    constants = package_constants("rtl/common/extender_pkg.sv")
    ticks = constants["EVENT_TICKS"]
    issue = {stage: constants[name] % ticks for stage, name in STAGE_STARTS}
    fields, state_width = struct_fields("rtl/control/control_pkg.sv", "sequencer_state_t")
    phase_low, phase_width = fields["phase"]
    phase_mask = ((1 << phase_width) - 1) << phase_low

    def edge(number):
        item = registers[number]
        if not item["clock"] or not item["rising"]:
            fail(f"timed flip of {item['path']}: no rising clock edge ({item['clock']})")
        return item["clock"]

    strobe, crossing, crossing_datapath = [], [], []
    for number, item in enumerate(registers):
        path = item["path"]
        found = SEQUENCER_COPY.match(path)
        if found:
            if item["width"] != state_width:
                fail(f"{path} has {item['width']} bits, sequencer_state_t {state_width}")
            bits = [low + bit for field in SEQUENCER_FIELDS
                    for low, width in [fields[field]] for bit in range(width)]
            for stage, _ in STAGE_STARTS:
                trigger = (edge(number), number, phase_mask, issue[stage] << phase_low,
                           f"{stage} strobe tick of copy {found.group(1)}")
                strobe += [(number, bit, trigger) for bit in bits]
            continue
        found = TREE_NODE.match(path)
        if found:
            watch = index.get(path.rsplit(".", 1)[0] + ".start")
            if watch is None:
                fail(f"{path}: no start bit beside it")
            trigger = (edge(number), watch, 1, 1, f"{found.group(2)} strobe in this node")
            bits = range(item["width"])
            if found.group(3) == "event_number":
                bits = sorted(random.Random(path).sample(bits, TREE_EVENT_BITS))
            strobe += [(number, bit, trigger) for bit in bits]
            continue

        owner = next((name for name in instances if path.startswith(name + ".")
                      and instances[name] in ("reset_sync", "strobe_sync")), None)
        if owner and instances[owner] == "reset_sync":
            trigger = (edge(number), number, 0, 0, "after a clock edge")
            crossing += [(number, bit, trigger) for bit in range(item["width"])]
        elif owner in IDLE_CROSSINGS:
            trigger = (edge(number), number, 0, 0, "after a clock edge, idle")
            group = crossing_datapath if path == f"{owner}.settled" else crossing
            group += [(number, bit, trigger) for bit in range(item["width"])]
        elif owner and path == f"{owner}.settled":
            last = max((name for name in index if name.startswith(f"{owner}.crossing.sync_a.stage[")),
                       key=lambda name: int(re.search(r"\[(\d+)\]$", name).group(1)), default=None)
            if last is None:
                fail(f"{owner}: no synchronizer chain to time its settled flags by")
            trigger = (edge(number), index[last], 1, 1, "in the tick of the output pulse")
            crossing_datapath += [(number, bit, trigger) for bit in range(item["width"])]
        elif owner:
            for bit in range(item["width"]):
                trigger = (edge(number), number, 1 << bit, 1 << bit, "while it holds the pulse")
                crossing.append((number, bit, trigger))
        elif LOADED_FLAG.match(path):
            trigger = (edge(number), number, 0, 0, "after a clock edge")
            crossing_datapath += [(number, bit, trigger) for bit in range(item["width"])]

    missing = IDLE_CROSSINGS - set(instances)
    if missing:
        fail(f"idle crossings {sorted(missing)} not in the design")
    groups = dict(strobe_ticks=strobe, crossings=crossing, crossings_datapath=crossing_datapath)
    for name, flips in groups.items():
        if not flips:
            fail(f"no timed flips of the group {name} in the design")
    return groups


def interleave_stages(flips, rng):
    """Orders strobe-tick flips so that the next one waits for the next stage of the event."""
    queues = defaultdict(list)
    for flip in flips:
        queues[flip[2][4].split(" strobe")[0]].append(flip)
    for queue in queues.values():
        rng.shuffle(queue)
    order = [stage for stage, _ in STAGE_STARTS if stage in queues]
    ordered = []
    while any(queues.values()):
        for stage in order:
            if queues[stage]:
                ordered.append(queues[stage].pop())
    return ordered


def timed_schedule(flips, triggers, spacing, duration):
    """Timed flips in order, each scheduled no earlier than the spacing after the one before.
    The run takes about the given duration, because each flip waits for its trigger."""
    actions = []
    now = 1000.0
    for number, bit, trigger in flips:
        actions.append(("W", now, number, triggers.index(trigger), bit))
        now += spacing
    return actions, max(now, 1000.0 + duration) + DATAPATH_SPACING_NS


# CASE, BUILD AND RUN
def window_sets(count, changes=True):
    """Set 1 from the first event, and without changes set 1 throughout."""
    if not changes:
        return [1] * count
    return [1 - (max(number - ORIGIN_POSITION, 0) // SET_SPAN_EVENTS) % 2 for number in range(count)]


def write_case(directory, window, changes=True):
    sys.path.insert(0, str(REPOSITORY / "model"))
    from extender_model.cases import EventGenerator, case_info, load_config
    from extender_model.model import run_event
    from extender_model.vectors import write_case as write_vectors

    events = ORIGIN_POSITION + int(math.ceil((window + 6000.0) / EVENT_NS))
    config = load_config(REPOSITORY / "rtl" / "tables")
    generator = EventGenerator(2027, tracks_per_event=3, pileup_mean=12.0, first_bx=0,
                               qoverpt_max=LOW_QOVERPT)
    chosen = generator.events(events)
    sets = window_sets(events, changes)
    results = [run_event(number, event.bx, event.frames, config, window_set=sets[number])
               for number, event in enumerate(chosen)]
    info = case_info("campaign", 2027, chosen, results, config,
                     {"qoverpt_max": LOW_QOVERPT, "tracks_per_event": 3, "pileup_mean": 12.0})
    for item, window_set in zip(info["per_event"], sets):
        item["window_set"] = window_set
    write_vectors(directory, chosen, results, info)
    with open(Path(directory) / "window_set.txt", "w") as handle:
        handle.write("# generated by scripts/fault_campaign.py\n# event, window set\n")
        handle.writelines(f"{number} {window_set}\n" for number, window_set in enumerate(sets))
    differ = sum(1 for number, event in enumerate(chosen)
                 if run_event(number, event.bx, event.frames, config,
                              window_set=1 - sets[number]).out_frames != results[number].out_frames)
    return events, sum(sets), differ


def elaborate(folder):
    """The netlist right after elaboration, written with the front end of flow/synth.sh."""
    output = folder / "elaborated.json"
    sources = (REPOSITORY / "rtl" / "files.f").read_text().split()
    newest = max((REPOSITORY / name).stat().st_mtime for name in sources)
    if output.exists() and output.stat().st_mtime > newest:
        return output
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True,
                           text=True).stdout.strip()
    script = (f"read_slang --keep-hierarchy --top extender_top -v {cells}/ecp5/cells_bb.v "
              f"{' '.join(sources)}; hierarchy -check -top extender_top; proc; write_json {output}")
    if run(["yosys", "-q", "-p", script], folder / "elaborate.log") != 0:
        fail(f"elaboration failed, see {folder / 'elaborate.log'}")
    return output


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPOSITORY,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write("\nTIMEOUT\n")
            return -1


def rtl_files():
    files = sorted(str(p.relative_to(REPOSITORY)) for p in (REPOSITORY / "rtl").rglob("*_pkg.sv"))
    files += sorted(str(p.relative_to(REPOSITORY)) for p in (REPOSITORY / "rtl").rglob("*.sv")
                    if not p.name.endswith("_pkg.sv"))
    files += sorted(str(p.relative_to(REPOSITORY))
                    for p in (REPOSITORY / "sim" / "ecp5").glob("*.sv"))
    return files


TESTBENCH = ["tb/top/tb_codec_pkg.sv", "tb/top/tb_report_pkg.sv", "tb/top/tb_case_pkg.sv",
             "tb/top/tb_clock_source.sv", "tb/top/tb_stub_source.sv", "tb/top/tb_lane_receiver.sv",
             "tb/top/tb_latency_monitor.sv", "tb/top/tb_spi_master.sv",
             "tb/top/tb_fault_injector.sv", "tb/top/tb_page_checker.sv", "tb/top/tb_extender.sv"]
VERILATE = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "-Wno-ENUMVALUE", "--timescale", "1ns/1ps", "-Itb/top", "+define+TB_FAULT_CAMPAIGN",
            "--top-module", "tb_extender"]


def build(folder, sources, extra=()):
    start = time.time()
    command = VERILATE + [f"-I{folder}", "-Mdir", str(folder / "obj"), *extra, *sources, *TESTBENCH]
    if run(command, folder / "build.log") != 0:
        print((folder / "build.log").read_text()[-3000:])
        fail(f"build failed, see {folder / 'build.log'}")
    return time.time() - start


def simulate(binary, folder, name, case, schedule, extra=(), timeout=3600):
    trace = folder / f"{name}.trace"
    log = folder / f"{name}.log"
    command = [str(binary), "+scenario=nominal", f"+case={case}", "+timeout_us=20000",
               f"+set_lead={SET_LEAD_EVENTS}", f"+campaign_schedule={schedule}",
               f"+campaign_trace={trace}", *extra]
    start = time.time()
    status = run(command, log, timeout)
    return dict(name=name, status=status, trace=trace, log=log, seconds=time.time() - start)


# COMPARISON
def read_trace(path):
    trace = dict(frames=defaultdict(list), status=[], miso=[], applied={}, unapplied=set(),
                 tables={}, corrected=None, origin=None, end=None)
    if not Path(path).exists():
        return None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "F":
            trace["frames"][int(fields[1])].append((float(fields[2]), fields[3], fields[4]))
        elif kind == "S":
            trace["status"].append((float(fields[1]), fields[2]))
        elif kind == "M":
            trace["miso"].append((float(fields[1]), fields[2]))
        elif kind == "X":
            trace["applied"][int(fields[1])] = (float(fields[2]),
                                                int(fields[3]) if len(fields) > 3 else 1)
        elif kind == "U":
            trace["unapplied"].add(int(fields[1]))
        elif kind == "Q":
            trace["tables"][int(fields[1])] = fields[2] == "1"
        elif kind == "C":
            trace["corrected"] = int(fields[1])
        elif kind == "O":
            trace["origin"] = float(fields[1])
        elif kind == "E":
            trace["end"] = float(fields[1])
        else:
            raise ValueError(f"{path}: unparsed trace line: {line}")
    return trace


def testbench_verdict(log):
    found = re.findall(r"^(\d+) passed, (\d+) failed$", Path(log).read_text(), re.M)
    return (int(found[-1][0]), int(found[-1][1])) if found else None


def check_applied(trace, actions, problems):
    if trace["origin"] is None or trace["end"] is None:
        problems.append("the campaign did not start or did not end inside the run")
    for number in sorted(actions):
        if number not in trace["applied"]:
            problems.append(f"flip {number} never applied")
        elif actions[number][0] == "S" and trace["applied"][number][1] == 0:
            problems.append(f"stub page flip {number} found no word written")
    for number in sorted(trace["unapplied"]):
        problems.append(f"flip {number} reported as not applied")


def frame_bx(frame):
    return int(frame[2][:3], 16)


def pair_frames(expected, seen):
    """Pairs the frames of one lane by event. A frame is known by the BX of its header and its
    start to within half a frame, and a frame whose header is spoiled by its start alone. Returns
    (expected, seen) pairs with None for a frame missing on one side."""
    pairs = []
    free = set(range(len(seen)))
    by_bx = defaultdict(list)
    for index, frame in enumerate(seen):
        by_bx[frame_bx(frame)].append(index)
    starts = [frame[0] for frame in seen]
    unpaired = []
    for frame in expected:
        near = [index for index in by_bx[frame_bx(frame)]
                if index in free and abs(seen[index][0] - frame[0]) < FRAME_NS / 2]
        if near:
            index = min(near, key=lambda k: abs(seen[k][0] - frame[0]))
            free.discard(index)
            pairs.append((frame, seen[index]))
        else:
            unpaired.append(frame)
    for frame in unpaired:
        low = bisect.bisect_left(starts, frame[0] - FRAME_NS / 2)
        high = bisect.bisect_right(starts, frame[0] + FRAME_NS / 2)
        near = [index for index in range(low, high) if index in free]
        if near:
            index = min(near, key=lambda k: abs(seen[k][0] - frame[0]))
            free.discard(index)
            pairs.append((frame, seen[index]))
        else:
            pairs.append((frame, None))
    pairs += [(None, seen[index]) for index in sorted(free)]
    return pairs


def frame_differences(golden, faulted):
    """Frames that are changed, missing or extra, each as (lane, kind, start, BX of its event).
    An extra frame belongs to the event of the fault-free frame nearest in time."""
    differences = []
    for lane in range(8):
        expected, seen = golden["frames"][lane], faulted["frames"][lane]
        expected_starts = [frame[0] for frame in expected]
        for reference, frame in pair_frames(expected, seen):
            if reference is None:
                place = bisect.bisect_left(expected_starts, frame[0])
                near = [expected[k] for k in (place - 1, place) if 0 <= k < len(expected)]
                owner = min(near, key=lambda item: abs(item[0] - frame[0])) if near else frame
                differences.append((lane, "extra", frame[0], frame_bx(owner)))
            elif frame is None:
                differences.append((lane, "missing", reference[0], frame_bx(reference)))
            elif reference != frame:
                differences.append((lane, "changed", reference[0], frame_bx(reference)))
    differences.sort(key=lambda item: item[2])
    return differences


def describer(targets, triggers=()):
    """Names a flip of a schedule by its register, bit and trigger."""
    def describe(action):
        kind, _, target, address, position = action
        if kind in ("R", "W"):
            text = f"{targets[target]['path']} bit {position}"
            return text + (f", {triggers[address][4]}" if kind == "W" else "")
        if kind == "T":
            return f"table {target} word {address} bit {position}"
        return f"stub memory {target} page {address}"
    return describe


def flip_times(trace, actions):
    """Time of every flip, as applied when the trace reports it and as scheduled otherwise."""
    origin = trace["origin"] or 0.0
    return sorted((trace["applied"].get(number, (origin + action[1],))[0], number)
                  for number, action in actions.items())


def suspects(trace, actions, describe, moment):
    """The flips that can have caused a difference at a moment: those applied up to the latency
    and one frame before it."""
    near = [number for flip_time, number in flip_times(trace, actions)
            if moment - IN_FLIGHT_AFTER_NS <= flip_time <= moment]
    return "; ".join(f"flip {number} ({describe(actions[number])}, at "
                     f"{trace['applied'].get(number, (0.0,))[0]:.1f} ns)" for number in near[-3:])


def compare_protected(golden, faulted, actions, verdict, golden_verdict, describe=None):
    problems = []
    check_applied(faulted, actions, problems)
    differences = frame_differences(golden, faulted)
    if differences:
        lane, kind, start, bx = differences[0]
        kinds = Counter(item[1] for item in differences)
        problems.append(f"{len(differences)} output frames differ "
                        f"({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
                        f"the first on lane {lane} at {start:.1f} ns (BX {bx})")
        if describe:
            problems[-1] += f" after {suspects(faulted, actions, describe, start) or 'no flip'}"
    if golden["status"] != faulted["status"]:
        changed = next((a[0] for a, b in zip(golden["status"], faulted["status"]) if a != b),
                       min(len(golden["status"]), len(faulted["status"])))
        problems.append("status pins differ")
        if describe and isinstance(changed, float):
            problems[-1] += (f" at {changed:.1f} ns, after "
                             f"{suspects(faulted, actions, describe, changed) or 'no flip'}")
    if golden["miso"] != faulted["miso"]:
        changed = sum(1 for a, b in zip(golden["miso"], faulted["miso"]) if a != b)
        problems.append(f"MISO differs ({changed} samples, {len(golden['miso'])} against "
                        f"{len(faulted['miso'])})")
    if verdict is None:
        problems.append("no testbench summary line")
    elif verdict[1] != golden_verdict[1]:
        problems.append(f"testbench reports {verdict[1]} failed checks, the fault-free run "
                        f"{golden_verdict[1]}")
    return problems, differences


def control_changes(log):
    """(time, set) at which CONTROL takes each window set, from the testbench notes of a run."""
    text = Path(log).read_text()
    first = re.search(r"window set (\d) from event 0", text)
    if not first:
        return []
    changes = [(0.0, int(first.group(1)))]
    changes += [(float(moment), int(value)) for value, moment in
                re.findall(r"CONTROL <= (\d) for event \d+, edge 40 at ([\d.]+) ns", text)]
    return changes


def set_one_flips(folder, results, targets, tables, settings):
    """Flips of the window set 1 state, counted by group as applied and as applied while CONTROL
    selects set 1. The full form fails on a group with none in set 1, and every form fails on
    traffic that never selected both sets."""
    changes = control_changes(results["golden"]["log"])
    problems = []
    if len({value for _, value in changes}) < 2:
        problems.append(f"window sets: the traffic selected {sorted({v for _, v in changes})} "
                        f"alone, both sets needed")
    fields, _ = struct_fields("rtl/control/control_pkg.sv", "sequencer_state_t")
    history_low, history_width = fields["set_history"]
    halves = {"bend_table", "window_table"}           # the set is the top address bit

    def group(kind, target, address, position):
        if kind in ("R", "W"):
            path = targets[target]["path"]
            if "rinv_max_set1_reg" in path:
                return "RINV_MAX_SET1"
            if SEQUENCER_COPY.match(path) and history_low <= position < history_low + history_width:
                return "set history"
            if TREE_NODE.match(path) and path.endswith(".window_set"):
                return "tree set bits"
        elif kind == "T":
            table = tables[target]
            if table["path"].split(".")[-2] in halves and address >= table["words"] // 2:
                return "set 1 table words"
        return None

    def selected(moment):
        place = bisect.bisect_right([when for when, _ in changes], moment) - 1
        return place >= 0 and changes[place][1] == 1

    counts = defaultdict(lambda: [0, 0])
    for name in ("protected", "strobe_ticks"):
        if name not in results:
            continue
        trace = read_trace(results[name]["trace"])
        if trace is None:
            continue
        for number, action in read_schedule(folder / f"{name}.schedule").items():
            kind = group(*action[:1], *action[2:])
            if kind and number in trace["applied"]:
                counts[kind][0] += 1
                counts[kind][1] += selected(trace["applied"][number][0])
    kinds = ("RINV_MAX_SET1", "set history", "tree set bits", "set 1 table words")
    for kind in kinds:
        if settings["set_check"] and counts[kind][1] == 0:
            problems.append(f"window sets: no flip of {kind} while CONTROL selects set 1")
    summary = ", ".join(f"{kind} {counts[kind][1]} of {counts[kind][0]}" for kind in kinds)
    return summary, problems


def compare_datapath(golden, faulted, actions, describe):
    """Every flip may spoil the frames of one event in flight. A flip is judged on the frames
    from its own window up to the next flip's. A flip whose differences reach the last event
    before the next flip may have changed the output for good, so the flips after it are counted
    as not judged."""
    problems = []
    check_applied(faulted, actions, problems)
    flips = flip_times(faulted, actions)
    differences = frame_differences(golden, faulted)
    counts = Counter()

    def name(number):
        return f"flip {number} ({describe(actions[number])})"

    for position, (flip_time, number) in enumerate(flips):
        following = flips[position + 1][0] if position + 1 < len(flips) else float("inf")
        frames = [(start, bx) for _, _, start, bx in differences
                  if flip_time - IN_FLIGHT_BEFORE_NS <= start < following - IN_FLIGHT_BEFORE_NS]
        if position == 0:
            early = [item for item in differences if item[2] < flip_time - IN_FLIGHT_BEFORE_NS]
            if early:
                problems.append(f"{len(early)} frames differ before the first flip")
                counts["not judged"] = len(flips)
                break
        events = sorted({bx for _, bx in frames})
        late = [start for start, _ in frames if start > flip_time + IN_FLIGHT_AFTER_NS]
        if len(events) <= 1 and not late:
            counts["one event" if events else "no change"] += 1
            continue
        counts["beyond the event in flight"] += 1
        span = (max(start for start, _ in frames) - flip_time) / 1000.0
        problems.append(f"{name(number)} spoils {len(events)} events up to {span:.1f} us after "
                        f"it (BX {', '.join(str(bx) for bx in events[:6])})")
        lasting = [start for start, _ in frames
                   if start >= following - IN_FLIGHT_BEFORE_NS - FRAME_NS]
        if lasting:
            problems[-1] += f"; {len(flips) - position - 1} later flips not judged"
            counts["not judged"] = len(flips) - position - 1
            break

    def lower(status):
        result = []
        for time_ns, bits in status:
            if not result or result[-1][1] != bits[1:]:
                result.append((time_ns, bits[1:]))
        return result

    # Status pins 2:0 are compared at every change of either run, and each difference is
    # charged to the last flip before it.
    expected, seen = lower(golden["status"]), lower(faulted["status"])
    if expected != seen:
        moments = sorted({time_ns for time_ns, _ in expected + seen})
        charged = []
        for moment in moments:
            levels = []
            for steps in (expected, seen):
                place = bisect.bisect_right([time_ns for time_ns, _ in steps], moment) - 1
                levels.append(steps[place][1] if place >= 0 else None)
            if levels[0] != levels[1]:
                after = [number for flip_time, number in flips if flip_time <= moment]
                owner = after[-1] if after else None
                if not charged or charged[-1][0] != owner:
                    charged.append((owner, moment))
        counts["status pins changed"] = len(charged)
        problems.append(f"status pins 2:0 differ after {len(charged)} flips: " + "; ".join(
            f"{moment:.1f} ns after {name(owner) if owner is not None else 'no flip'}"
            for owner, moment in charged[:8]))
    if golden["miso"] != faulted["miso"]:
        problems.append("MISO differs")
    return problems, dict(counts)


# MODES
def campaign(args):
    settings = MODES[args.mode]
    folder = BUILD / args.mode
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    started = time.time()

    elaborated = Path(args.elaborated) if args.elaborated else elaborate(folder)
    registers, tables, stubs, temporaries, instances = read_design(elaborated)
    problem = list_problem(registers, tables, stubs)
    if problem:
        fail(problem)
    protected = [item for item in registers if item["copy"]]
    datapath_bits = sum(item["width"] for item in registers if not item["copy"])

    # The datapath sample is drawn once, so that the short form is a subset of the full one.
    sample, unit_bits = draw_datapath(registers, random.Random(args.seed + 1), DATAPATH_SAMPLE)
    timed_rng = random.Random(args.seed + 3)
    timed = {}
    for name, flips in timed_flips(registers, instances).items():
        count = settings["timed"][name]
        if count != 0:
            timed[name] = timed_rng.sample(flips, count) if count else flips
    used = {index for index, item in enumerate(registers) if item["copy"]}
    used |= {index for index, _ in sample}
    used |= {number for flips in timed.values() for flip in flips for number in (flip[0], flip[2][1])}
    index_map = {old: new for new, old in enumerate(sorted(used))}
    targets = [registers[old] for old in sorted(used)]
    sample = [(index_map[index], bit) for index, bit in sample]
    timed = {name: [(index_map[number], bit, (trigger[0], index_map[trigger[1]]) + trigger[2:])
                    for number, bit, trigger in flips] for name, flips in timed.items()}
    triggers = sorted({flip[2] for flips in timed.values() for flip in flips},
                      key=lambda trigger: (trigger[1], trigger[2], trigger[3], trigger[4]))
    plants, voter, decoder_table = plant_statements(targets, tables)
    write_targets(folder / "campaign_targets.svh", targets, tables, stubs, plants, triggers)

    counts = Counter(item["copy"] for item in protected for _ in range(item["width"]))
    arrays = [item for item in registers if item.get("array") == 2]
    drawn_arrays = sum(1 for index, _ in sample if targets[index].get("array") == 2)
    print(f"fault list: {sum(counts.values())} protected flip-flops ({len(protected)} variables), "
          f"{sum(t['words'] for t in tables)} table words in {len(tables)} tables "
          f"(scrub pass {scrub_pass_ns(tables) / 1000.0:.0f} us), "
          f"{len(stubs)} stub memories, {datapath_bits} datapath flip-flops in {len(unit_bits)} "
          f"units, of them {sum(item['width'] for item in arrays)} in {len(arrays)} elements of "
          f"arrays with two unpacked dimensions; datapath sample {len(sample)} "
          f"({drawn_arrays} in those arrays); "
          f"{sum(item['width'] for item in temporaries)} bits of {len(temporaries)} unread "
          f"block variables left out")
    print("timed flips: " + ", ".join(f"{name} {len(flips)}" for name, flips in timed.items())
          + f", {len(triggers)} triggers")
    write_fault_list(folder / "faults.tsv", targets, tables, stubs, sample, timed, temporaries)

    # Schedules
    schedules = {}
    actions, window = protected_schedule(targets, tables, stubs, rng, settings)
    schedules["protected"] = actions
    # The flops of the top level (reset synchronizers, clock switch, reference strobe crossing)
    # get a run of their own. A flip there can change the output for good, which would leave
    # the later flips of a shared run unjudged.
    top_level = [flip for flip in sample if targets[flip[0]]["unit"] == "top"]
    units = [flip for flip in sample if targets[flip[0]]["unit"] != "top"]
    # One flip of an array with two unpacked dimensions leads, so that the short form has one.
    first_array = next((flip for flip in units if targets[flip[0]].get("array") == 2), None)
    if first_array:
        units.remove(first_array)
        units.insert(0, first_array)
    per_run = settings["datapath"] or math.ceil(len(units) / settings["datapath_runs"])
    parts = {f"datapath_{k}": units[k * per_run:(k + 1) * per_run]
             for k in range(settings["datapath_runs"])}
    if settings["top_level"]:
        parts["datapath_top"] = top_level
    for name, part in parts.items():
        actions, length = datapath_schedule(part, rng)
        schedules[name] = actions
        window = max(window, length)
    voter_index = targets.index(voter)
    schedules["plant_voter"] = [("R", 1000.0 + REGISTER_SPACING_NS * bit, voter_index, 0, bit)
                                for bit in range(voter["width"])]
    schedules["plant_secded"] = [("T", 1000.0 + TABLE_SPACING_NS * address, decoder_table, address,
                                  rng.randrange(18))
                                 for address in range(tables[decoder_table]["words"])]
    # A strobe-tick flip waits for the next tick of its stage, and the stage with the most flips
    # sets the length, at about one flip of it per event and a half. A crossing flip waits for
    # the next pulse. Crossing flips under the datapath rule are 10 us apart, so that a wait for
    # the lane timer mark never brings two of them within one latency of each other.
    for name, flips in timed.items():
        spacing = TIMED_SPACING_NS
        if name == "strobe_ticks":
            flips = interleave_stages(flips, timed_rng)
            busiest = max(Counter(flip[2][4].split(" strobe")[0] for flip in flips).values())
            duration = 1.5 * busiest * EVENT_NS
        else:
            timed_rng.shuffle(flips)
            duration = len(flips) * CROSSING_WAIT_NS
            if "datapath" in name:
                spacing = 2 * DATAPATH_SPACING_NS
        actions, length = timed_schedule(flips, triggers, spacing, duration)
        schedules[name] = actions
        window = max(window, length)
    if settings["timed"]["strobe_ticks"] is None:
        schedules["plant_double"] = schedules["strobe_ticks"]
    for name, actions in schedules.items():
        write_schedule(folder / f"{name}.schedule", actions, window)
    write_schedule(folder / "golden.schedule", [], window)

    case = folder / "case"
    binary = folder / "obj" / "Vtb_extender"
    jobs = [("golden", folder / "golden.schedule", ["+campaign_dry"])]
    jobs += [(name, folder / f"{name}.schedule", []) for name in schedules
             if not name.startswith("plant")]
    jobs += [(name, folder / f"{name}.schedule", [f"+campaign_plant={name[len('plant_'):]}"])
             for name in schedules if name.startswith("plant")]
    if args.compare_only:
        lint = unresolved_name_lint(folder, targets, tables, stubs, plants)
        results = {name: dict(name=name, status=0, trace=folder / f"{name}.trace",
                              log=folder / f"{name}.log", seconds=0.0) for name, _, _ in jobs}
    else:
        events, set_one, differ = write_case(case, window)
        print(f"case: {events} events, window {window / 1000.0:.1f} us after input frame "
              f"{ORIGIN_POSITION}; {set_one} events in window set 1, set changes every "
              f"{SET_SPAN_EVENTS} events from the origin; {differ} events differ between the sets")
        build_seconds = build(folder, rtl_files())
        print(f"build: {build_seconds:.0f} s")
        # The lint runs alone, so that it never adds a fourth core to the simulations.
        lint = unresolved_name_lint(folder, targets, tables, stubs, plants)
        lint[0].wait()
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda job: simulate(binary, folder, job[0], case, job[1],
                                                         job[2]), jobs))
        results = {item["name"]: item for item in results}

    golden = read_trace(results["golden"]["trace"])
    verdict = testbench_verdict(results["golden"]["log"])
    describe = describer(targets, triggers)
    failures = []
    rows = []
    # A fault-free run that disagrees with the model is a finding of its own. The flipped runs
    # are still compared with it, and must show the same testbench failures and nothing else.
    if golden is not None and verdict is not None and verdict[1] != 0:
        errors = re.findall(r"ERROR (.*)", Path(results["golden"]["log"]).read_text())
        failures.append(f"golden: the fault-free run fails {verdict[1]} testbench checks, "
                        f"first: {errors[0] if errors else '?'}")
        rows.append(("golden", 0, "FAIL", results["golden"]["seconds"], errors[:4], {}))
    if golden is None or verdict is None or not golden["frames"][0]:
        failures.append(f"golden run failed: {verdict}, see {results['golden']['log']}")
    else:
        for name in results:
            if name == "golden":
                continue
            item = results[name]
            try:
                faulted = read_trace(item["trace"])
            except ValueError as error:
                faulted, unparsed = None, str(error)
            else:
                unparsed = f"no trace, run status {item['status']}"
            actions = read_schedule(folder / f"{name}.schedule")
            differences = []
            if faulted is None:
                problems, extra = [unparsed], {}
            elif "datapath" in name:
                problems, extra = compare_datapath(golden, faulted, actions, describe)
            else:
                problems, differences = compare_protected(golden, faulted, actions,
                                                          testbench_verdict(item["log"]), verdict,
                                                          describe)
                extra = {}
                if faulted is not None and name == "protected":
                    extra = dict(corrected=faulted["corrected"],
                                 tables_repaired=sum(faulted["tables"].values()),
                                 tables_flipped=len(faulted["tables"]))
                    left = extra["tables_flipped"] - extra["tables_repaired"]
                    if settings["scrub_check"] and left:
                        problems.append(f"{left} flipped table words not restored by the scrubber")
            expect_fail = name.startswith("plant")
            if expect_fail:
                # A plant counts only when its run differs after its first flip, not before.
                caught = any("differ" in p for p in problems)
                first_flip = min((value[0] for value in faulted["applied"].values()),
                                 default=None) if faulted else None
                if caught and differences and first_flip is not None \
                        and differences[0][2] < first_flip - IN_FLIGHT_BEFORE_NS:
                    caught = False
                    problems.insert(0, f"frames differ from {differences[0][2]:.1f} ns, before "
                                       f"the first flip at {first_flip:.1f} ns")
                verdict_text = "caught" if caught else "NOT CAUGHT"
                if not caught:
                    failures.append(f"{name}: planted fault not caught")
            else:
                verdict_text = "pass" if not problems else "FAIL"
                if problems:
                    failures.append(f"{name}: {problems[0]}")
            rows.append((name, len(actions), verdict_text, item["seconds"], problems, extra))

    # Window set 1 state must be flipped while CONTROL selects set 1.
    if golden is not None:
        summary, problems = set_one_flips(folder, results, targets, tables, settings)
        print(f"window set 1 state flipped while CONTROL selects set 1: {summary}")
        failures += problems

    # The checks of the campaign itself must fail on bad input.
    checks = self_checks(folder, results, lint)
    failures += [f"{row[0]}: bad input not caught" for row in checks if row[2] != "caught"]
    rows += checks

    print(f"{'run':<14} {'flips':>6} {'verdict':<11} {'time':>6}  notes")
    for name, flips, verdict_text, seconds, problems, extra in rows:
        notes = "; ".join(problems[:3]) if problems else ""
        if extra:
            notes = (notes + " " if notes else "") + ", ".join(f"{k} {v}" for k, v in extra.items())
        print(f"{name:<14} {flips:>6} {verdict_text:<11} {seconds:5.0f}s  {notes}")
        for problem in problems[3:12]:
            print(f"{'':<40}{problem}")
    print(f"campaign {args.mode}: {time.time() - started:.0f} s in all")
    if failures:
        for failure in failures:
            print(f"fault_campaign: FAIL {failure}")
        return 1
    print(f"fault_campaign: PASS {args.mode}")
    return 0


def unresolved_name_lint(folder, targets, tables, stubs, plants):
    """Starts a lint of the testbench with one target renamed, which must not resolve."""
    bad = folder / "unresolved"
    bad.mkdir(exist_ok=True)
    renamed = [dict(item) for item in targets[:1]]
    renamed[0]["path"] += "_renamed"
    write_targets(bad / "campaign_targets.svh", renamed, tables[:1], [], plants)
    command = [item for item in VERILATE if item not in ("--binary", "-j", "3")]
    command = ["verilator", "--lint-only"] + command[1:] + [f"-I{bad}", *rtl_files(), *TESTBENCH]
    log = open(bad / "lint.log", "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=REPOSITORY), bad


def self_checks(folder, results, lint):
    rows = []
    process, bad = lint
    status = process.wait()
    text = (bad / "lint.log").read_text()
    caught = status != 0 and "_renamed" in text
    rows.append(("bad_name", 1, "caught" if caught else "NOT CAUGHT", 0.0,
                 [] if caught else [f"lint status {status} on a renamed target"], {}))

    empty = list_problem([], [], [])
    rows.append(("empty_list", 0, "caught" if empty else "NOT CAUGHT", 0.0, [], {}))

    golden = read_trace(results["golden"]["trace"])
    faulted = read_trace(results["protected"]["trace"])
    actions = read_schedule(folder / "protected.schedule")
    actions[max(actions) + 1] = ("R", 0.0, 0, 0, 0)
    problems = []
    if golden and faulted:
        check_applied(faulted, actions, problems)
    caught = any("never applied" in problem for problem in problems)
    rows.append(("never_applied", 1, "caught" if caught else "NOT CAUGHT", 0.0, [], {}))

    # A copy of the fault-free trace with one frame dropped, one header spoiled and one frame
    # added between two others must differ in exactly those three events.
    problems = ["no fault-free trace"]
    if golden:
        frames = defaultdict(list, {lane: list(items) for lane, items in golden["frames"].items()})
        middle = {lane: len(frames[lane]) // 2 for lane in (3, 5, 6)}
        dropped = frames[3].pop(middle[3])
        start, flags, data = frames[5][middle[5] + 7]
        spoiled = f"{(int(data[:3], 16) + 1) % 4096:03x}" + data[3:]
        frames[5][middle[5] + 7] = (start, flags, spoiled)
        before, after = frames[6][middle[6] + 20], frames[6][middle[6] + 21]
        frames[6].insert(middle[6] + 21, ((2 * before[0] + after[0]) / 3, before[1], before[2]))
        expected = [(3, "missing", dropped[0], frame_bx(dropped)),
                    (5, "changed", start, int(data[:3], 16)),
                    (6, "extra", (2 * before[0] + after[0]) / 3, frame_bx(before))]
        found = frame_differences(golden, dict(golden, frames=frames))
        problems = [] if sorted(found) == sorted(expected) else [f"found {found[:4]}"]
    rows.append(("moved_frames", 3, "caught" if not problems else "NOT CAUGHT", 0.0, problems, {}))
    return rows


def write_fault_list(path, targets, tables, stubs, sample, timed, temporaries):
    drawn = Counter(index for index, _ in sample)
    with open(path, "w") as handle:
        handle.write("# generated by scripts/fault_campaign.py\n# class\tunit\ttarget\twidth\n")
        for index, item in enumerate(targets):
            kind = f"copy_{item['copy']}" if item["copy"] else f"datapath ({drawn[index]} drawn)"
            handle.write(f"{kind}\t{item['unit']}\t{item['path']}\t{item['width']}\n")
        for item in tables:
            handle.write(f"table\t-\t{item['path']}\t{item['words']} words\n")
        for item in stubs:
            handle.write(f"stub memory\t-\t{item['path']}\t8 pages\n")
        for name, flips in timed.items():
            for number, bit, trigger in flips:
                handle.write(f"timed ({name})\t{targets[number]['unit']}\t"
                             f"{targets[number]['path']} bit {bit}\t{trigger[4]}\n")
        for item in temporaries:
            handle.write(f"left out (unread block variable)\t{item['unit']}\t{item['path']}\t"
                         f"{item['width']}\n")


def netlist(args):
    folder = BUILD / "netlist"
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed + 2)
    started = time.time()

    everything = netlist_registers(args.netlist)
    found = [item for item in everything if item["copy"]]
    if not found:
        fail("no flip-flops of kept copies in the netlist")
    sample = rng.sample(found, min(args.netlist_flips, len(found)))
    sample.sort(key=lambda item: "abc".index(item["copy"]))

    # Arrays with two unpacked dimensions are flattened into single flip-flops by synthesis, and
    # their names come from the elaborated netlist beside the synthesized one.
    elaborated = Path(args.elaborated or str(args.netlist).replace(".json", "_elaborated.json"))
    if not elaborated.exists():
        fail(f"missing elaborated netlist {elaborated}")
    arrays = sorted({item["path"].rsplit("[", 2)[0] for item in read_design(elaborated)[0]
                     if item.get("array") == 2 and not item["copy"]})
    flattened = []
    for item in everything:
        named = [name for name in item["names"] for array in arrays if name.startswith(array + "[")]
        if named and not item["copy"]:
            flattened.append(dict(item, source=named[0], unit=unit_of(named[0])))
    if not arrays or not flattened:
        fail(f"no flip-flops of the arrays {arrays} in the netlist")
    array_sample = rng.sample(flattened, min(args.netlist_array_flips, len(flattened)))
    write_targets(folder / "campaign_targets.svh", sample + array_sample, [], [], {})
    print(f"netlist: {len(found)} flip-flops in kept copies, {len(sample)} drawn; "
          f"{len(flattened)} flip-flops of {len(arrays)} arrays with two unpacked dimensions, "
          f"{len(array_sample)} drawn")

    actions = []
    now = 1000.0
    for letter in "abc":
        for index, item in enumerate(sample):
            if item["copy"] == letter:
                actions.append(("R", now + rng.uniform(0.0, 10.0), index, 0, 0))
                now += REGISTER_SPACING_NS
        now += ROUND_GAP_NS
    window = now + 6000.0
    array_actions, length = datapath_schedule([(len(sample) + k, 0)
                                               for k in range(len(array_sample))], rng)
    window = max(window, length)
    write_schedule(folder / "faulted.schedule", actions, window)
    write_schedule(folder / "datapath.schedule", array_actions, window)
    write_schedule(folder / "golden.schedule", [], window)
    with open(folder / "faults.tsv", "w") as handle:
        handle.write("# generated by scripts/fault_campaign.py\n# class\tnetlist flip-flop\tnet\n")
        for item in sample:
            handle.write(f"copy_{item['copy']}\t{item['path']}\t{item['source']}\n")
        for item in array_sample:
            handle.write(f"datapath\t{item['path']}\t{item['source']}\n")

    # The netlist has no router strobe path for timing a CONTROL write, so its case stays in set 1.
    case = folder / "case"
    events, set_one, differ = write_case(case, window, changes=False)
    print(f"case: {events} events, window {window / 1000.0:.1f} us, all in window set 1, "
          f"{differ} of them differ from set 0")

    verilog = folder / "extender_top.v"
    if not verilog.exists() or verilog.stat().st_mtime < Path(args.netlist).stat().st_mtime:
        script = (f"read_json {args.netlist}; techmap -map +/simcells.v t:$_TBUF_; "
                  f"write_verilog -noattr {verilog}")
        if run(["yosys", "-q", "-p", script], folder / "convert.log") != 0:
            fail(f"netlist conversion failed, see {folder / 'convert.log'}")
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True,
                           text=True).stdout.strip()
    models = [str(p.relative_to(REPOSITORY)) for folder_name in ("sim/ecp5/netlist", "sim/ecp5")
              for p in sorted((REPOSITORY / folder_name).glob("*.sv"))]
    # As in the smoke test, the C++ is compiled at -O0, which builds in minutes instead of an hour.
    build_seconds = build(folder, models + [f"{cells}/ecp5/cells_sim.v", str(verilog)],
                          ["-MAKEFLAGS", "OPT_FAST=-O0", "-Wno-MODDUP", f"-I{cells}/ecp5",
                           "+define+TB_NETLIST"])
    print(f"build: {build_seconds:.0f} s")

    binary = folder / "obj" / "Vtb_extender"
    jobs = [("golden", folder / "golden.schedule", ["+campaign_dry"]),
            ("faulted", folder / "faulted.schedule", []),
            ("datapath", folder / "datapath.schedule", [])]
    with ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda job: simulate(binary, folder, job[0], case, job[1], job[2],
                                                     timeout=14400), jobs))
    golden, faulted, datapath = (read_trace(item["trace"]) for item in results)
    verdict = testbench_verdict(results[0]["log"])
    if golden is None or verdict is None:
        fail(f"golden netlist run failed: {verdict}, see {results[0]['log']}")
    if verdict[1] != 0:
        print(f"fault_campaign: FAIL golden netlist run fails {verdict[1]} testbench checks")
    if faulted is None or datapath is None:
        fail(f"a flipped netlist run left no trace, see {results[1]['log']} and {results[2]['log']}")
    describe = describer(sample + array_sample)
    problems, _ = compare_protected(golden, faulted, read_schedule(folder / "faulted.schedule"),
                                    testbench_verdict(results[1]["log"]), verdict, describe)
    array_problems, counts = compare_datapath(golden, datapath,
                                              read_schedule(folder / "datapath.schedule"), describe)
    print(f"netlist runs: golden {results[0]['seconds']:.0f} s, faulted "
          f"{results[1]['seconds']:.0f} s, {len(faulted['applied'])} of {len(actions)} "
          f"flips applied; datapath {results[2]['seconds']:.0f} s, "
          f"{len(datapath['applied'])} of {len(array_actions)} applied, "
          + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    for problem in problems[:20]:
        print(f"fault_campaign: FAIL netlist {problem}")
    for problem in array_problems[:20]:
        print(f"fault_campaign: FAIL netlist datapath {problem}")
    print(f"campaign netlist: {time.time() - started:.0f} s in all")
    if problems or array_problems or verdict[1] != 0:
        return 1
    print("fault_campaign: PASS netlist")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Fault campaign of the whole image.")
    parser.add_argument("mode", choices=["ci", "full", "netlist"])
    parser.add_argument("--elaborated",
                        help="elaborated netlist, written by the script when not given, and "
                             "beside the synthesized one in the netlist form")
    parser.add_argument("--netlist", default=str(REPOSITORY / "build/synth/extender_top.json"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3,
                        help="simulations side by side")
    parser.add_argument("--netlist-flips", type=int, default=240)
    parser.add_argument("--netlist-array-flips", type=int, default=6)
    parser.add_argument("--compare-only", action="store_true",
                        help="compare the traces of the last runs again without running")
    args = parser.parse_args()
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            fail(f"missing tool: {tool}")
    source = args.netlist if args.mode == "netlist" else args.elaborated
    if source and not Path(source).exists():
        fail(f"missing netlist {source}")
    return netlist(args) if args.mode == "netlist" else campaign(args)


if __name__ == "__main__":
    sys.exit(main())
