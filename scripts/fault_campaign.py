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
# next transaction, and a read runs every 3 us, so the rounds are 4 us apart.
REGISTER_SPACING_NS = 40.0
ROUND_GAP_NS = 4000.0
TABLE_SPACING_NS = 30.0
STUB_ROUND_NS = 5000.0                 # a page comes back every 4 us, 8 pages of 500 ns
STUB_ARM_STEP_NS = 100.0
DATAPATH_SPACING_NS = 5000.0
EVENT_NS = 500.0
SCRUB_INTERVAL = 6                     # ticks between scrub reads, written at the origin
TABLE_WORDS_SCRUBBED = 4096
PROC_TICK_NS = 12.5
ORIGIN_POSITION = 20                   # input frames sent before the first flip

# A datapath flip may spoil the frames of one event, the one whose output frames start between
# one frame before the flip and the latency plus one frame after it.
IN_FLIGHT_BEFORE_NS = 520.0
IN_FLIGHT_AFTER_NS = 4200.0
FRAME_NS = 500.0

MODES = {
    # registers per copy round, table words, stub rounds, datapath flips per run and runs
    # (every drawn flip when None), and a separate run for the top-level flops
    "ci": dict(registers=100, tables=200, stub_rounds=1, datapath=6, datapath_runs=1,
               top_level=False, scrub_check=False),
    "full": dict(registers=None, tables=None, stub_rounds=8, datapath=None, datapath_runs=4,
                 top_level=True, scrub_check=True),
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


def unpacked_dimensions(memory, name):
    source = memory.get("attributes", {}).get("src", "")
    found = re.match(r"(.+):(\d+)\.", source)
    if not found or not (REPOSITORY / found.group(1)).exists():
        return 0
    line = (REPOSITORY / found.group(1)).read_text().splitlines()[int(found.group(2)) - 1]
    declared = re.search(rf"\b{re.escape(name.split('.')[-1])}\s*((\[[^\]]*\]\s*)+)", line)
    return declared.group(1).count("[") if declared else 0


def read_design(elaborated):
    """Flip-flop variables, tables and stub memories of the elaborated netlist."""
    with open(elaborated) as handle:
        modules = json.load(handle)["modules"]

    registers, tables, stubs = [], [], []
    unnamed = 0
    for module_name, module in modules.items():
        base, path = instance_of(module_name)
        if not path and "top" not in module.get("attributes", {}):
            continue
        prefix = f"{path}." if path else ""
        letter = copy_letter(path)
        leaf = path.rsplit(".", 1)[-1]

        for cell_name, cell in module["cells"].items():
            if cell["type"] not in FF_TYPES:
                continue
            width = len(cell["connections"]["Q"])
            expression = cell_name[len("$driver$"):] if cell_name.startswith("$driver$") else ""
            if not expression or expression.startswith("$"):
                unnamed += width
                continue
            registers.append(dict(path=prefix + expression, width=width, copy=letter,
                                  unit=unit_of(path)))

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
            # Arrays of flip-flops outside the RAM modules. An array with a second unpacked
            # dimension has no vector element to force, so it is left out of the draw.
            if unpacked_dimensions(memory, memory_name) != 1:
                unnamed += memory["width"] * memory["size"]
                continue
            start = memory.get("start_offset", 0)
            for index in range(start, start + memory["size"]):
                registers.append(dict(path=f"{prefix}{memory_name}[{index}]", width=memory["width"],
                                      copy=letter, unit=unit_of(path)))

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
    return registers, tables, stubs, unnamed


def netlist_registers(netlist):
    """Flip-flops of the kept copies in the synthesized netlist, by their netlist instance names."""
    with open(netlist) as handle:
        modules = json.load(handle)["modules"]
    top = next(name for name, module in modules.items()
               if str(module.get("attributes", {}).get("top", "0")).strip("0"))
    found = []

    def escaped(name):
        return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "

    def walk(module_name, prefix, letter):
        for cell_name, cell in modules[module_name]["cells"].items():
            if cell["type"] == "TRELLIS_FF" and letter:
                bit = cell["connections"]["Q"][0]
                names = sorted(f"{name}[{net['bits'].index(bit) + net.get('offset', 0)}]"
                               for name, net in modules[module_name]["netnames"].items()
                               if bit in net["bits"] and not net.get("hide_name"))
                instance = prefix.replace("\\", "").replace(" ", "").lstrip(".")
                found.append(dict(path=f"{prefix}.{escaped(cell_name)}.Q", width=1, copy=letter,
                                  unit=unit_of(instance),
                                  source=f"{instance}.{names[0] if names else '?'}"))
            elif cell["type"] in modules and "blackbox" not in modules[cell["type"]].get(
                    "attributes", {}):
                walk(cell["type"], f"{prefix}.{escaped(cell_name)}",
                     letter or copy_letter(cell_name))

    walk(top, "", None)
    for item in found:
        item["path"] = item["path"].lstrip(".")
    return found


# GENERATED TESTBENCH PART
def write_targets(path, registers, tables, stubs, plants):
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
    """The two planted faults: one voter bypassed and one table decoder without correction."""
    voter = next((item for item in registers if item["copy"] == "a" and
                  item["path"].endswith("rinv_max_reg.value.copy_a.q")), None)
    decoder_table = next((index for index, item in enumerate(tables)
                          if item["path"].endswith("seed[5].engine.invdr_table.mem")), None)
    if voter is None or decoder_table is None:
        fail("the planted faults have no target in the design")
    cell = f"{DUT}.{voter['path'][:-2]}"
    decoder = f"{DUT}.core.seed[5].engine.invdr_decode"
    raw = ", ".join(f"{decoder}.code[{p}]" for p in reversed(secded_data_positions(12)))
    plants = {
        "voter": f"force {cell}.voted = {cell}.q;",
        "secded": f"force {decoder}.data = {{{raw}}};",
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
        now = max(now, last_table + TABLE_WORDS_SCRUBBED * SCRUB_INTERVAL * PROC_TICK_NS + 2000.0)
    return actions, now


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
        if fields and fields[0] in ("R", "T", "S"):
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


# CASE, BUILD AND RUN
def write_case(directory, window):
    sys.path.insert(0, str(REPOSITORY / "model"))
    from extender_model.cases import EventGenerator, case_info, load_config, run_case
    from extender_model.vectors import write_case as write_vectors

    events = ORIGIN_POSITION + int(math.ceil((window + 6000.0) / EVENT_NS))
    config = load_config(REPOSITORY / "rtl" / "tables")
    generator = EventGenerator(2027, tracks_per_event=2, pileup_mean=12.0, first_bx=0)
    chosen = generator.events(events)
    results = run_case(chosen, config)
    info = case_info("campaign", 2027, chosen, results, config, {})
    write_vectors(directory, chosen, results, info)
    return events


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
VERILATE = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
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
               f"+campaign_schedule={schedule}", f"+campaign_trace={trace}", *extra]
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


def compare_protected(golden, faulted, actions, verdict, golden_verdict):
    problems = []
    check_applied(faulted, actions, problems)
    differences = frame_differences(golden, faulted)
    if differences:
        lane, kind, start, bx = differences[0]
        kinds = Counter(item[1] for item in differences)
        problems.append(f"{len(differences)} output frames differ "
                        f"({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
                        f"the first on lane {lane} at {start:.1f} ns (BX {bx})")
    if golden["status"] != faulted["status"]:
        problems.append("status pins differ")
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


def compare_datapath(golden, faulted, actions, registers):
    """Every flip may spoil the frames of one event in flight. A flip is judged on the frames
    from its own window up to the next flip's. A flip whose differences reach the last event
    before the next flip may have changed the output for good, so the flips after it are counted
    as not judged."""
    problems = []
    check_applied(faulted, actions, problems)
    origin = faulted["origin"] or 0.0
    flips = sorted((origin + action[1], number) for number, action in actions.items())
    differences = frame_differences(golden, faulted)
    counts = Counter()

    def name(number):
        action = actions[number]
        return f"flip {number} ({registers[action[2]]['path']} bit {action[4]})"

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
    registers, tables, stubs, unnamed = read_design(elaborated)
    problem = list_problem(registers, tables, stubs)
    if problem:
        fail(problem)
    protected = [item for item in registers if item["copy"]]
    datapath_bits = sum(item["width"] for item in registers if not item["copy"])

    # The datapath sample is drawn once, so that the short form is a subset of the full one.
    sample, unit_bits = draw_datapath(registers, random.Random(args.seed + 1), DATAPATH_SAMPLE)
    used = {index for index, item in enumerate(registers) if item["copy"]}
    used |= {index for index, _ in sample}
    index_map = {old: new for new, old in enumerate(sorted(used))}
    targets = [registers[old] for old in sorted(used)]
    sample = [(index_map[index], bit) for index, bit in sample]
    plants, voter, decoder_table = plant_statements(targets, tables)
    write_targets(folder / "campaign_targets.svh", targets, tables, stubs, plants)

    counts = Counter(item["copy"] for item in protected for _ in range(item["width"]))
    print(f"fault list: {sum(counts.values())} protected flip-flops ({len(protected)} variables), "
          f"{sum(t['words'] for t in tables)} table words in {len(tables)} tables, "
          f"{len(stubs)} stub memories, {datapath_bits} datapath flip-flops in {len(unit_bits)} "
          f"units "
          f"({unnamed} bits without a forceable name left out), datapath sample {len(sample)}")
    write_fault_list(folder / "faults.tsv", targets, tables, stubs, sample)

    # Schedules
    schedules = {}
    actions, window = protected_schedule(targets, tables, stubs, rng, settings)
    schedules["protected"] = actions
    # The flops of the top level (reset synchronizers, clock switch, reference strobe crossing)
    # get a run of their own. A flip there can change the output for good, which would leave
    # the later flips of a shared run unjudged.
    top_level = [flip for flip in sample if targets[flip[0]]["unit"] == "top"]
    units = [flip for flip in sample if targets[flip[0]]["unit"] != "top"]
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
    for name, actions in schedules.items():
        write_schedule(folder / f"{name}.schedule", actions, window)
    write_schedule(folder / "golden.schedule", [], window)

    case = folder / "case"
    binary = folder / "obj" / "Vtb_extender"
    lint = unresolved_name_lint(folder, targets, tables, stubs, plants)
    jobs = [("golden", folder / "golden.schedule", ["+campaign_dry"])]
    jobs += [(name, folder / f"{name}.schedule", []) for name in schedules
             if not name.startswith("plant")]
    jobs += [("plant_voter", folder / "plant_voter.schedule", ["+campaign_plant=voter"]),
             ("plant_secded", folder / "plant_secded.schedule", ["+campaign_plant=secded"])]
    if args.compare_only:
        results = {name: dict(name=name, status=0, trace=folder / f"{name}.trace",
                              log=folder / f"{name}.log", seconds=0.0) for name, _, _ in jobs}
    else:
        events = write_case(case, window)
        print(f"case: {events} events, window {window / 1000.0:.1f} us after input frame "
              f"{ORIGIN_POSITION}")
        build_seconds = build(folder, rtl_files())
        print(f"build: {build_seconds:.0f} s")
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda job: simulate(binary, folder, job[0], case, job[1],
                                                         job[2]), jobs))
        results = {item["name"]: item for item in results}

    golden = read_trace(results["golden"]["trace"])
    verdict = testbench_verdict(results["golden"]["log"])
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
            if faulted is None:
                problems, extra = [unparsed], {}
            elif name.startswith("datapath"):
                problems, extra = compare_datapath(golden, faulted, actions, targets)
            else:
                problems, _ = compare_protected(golden, faulted, actions,
                                                testbench_verdict(item["log"]), verdict)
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
                caught = any("differ" in p for p in problems)
                verdict_text = "caught" if caught else "NOT CAUGHT"
                if not caught:
                    failures.append(f"{name}: planted fault not caught")
            else:
                verdict_text = "pass" if not problems else "FAIL"
                if problems:
                    failures.append(f"{name}: {problems[0]}")
            rows.append((name, len(actions), verdict_text, item["seconds"], problems, extra))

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
    command = [item for item in VERILATE if item not in ("--binary", "-j", "4")]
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


def write_fault_list(path, targets, tables, stubs, sample):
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


def netlist(args):
    folder = BUILD / "netlist"
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed + 2)
    started = time.time()

    found = netlist_registers(args.netlist)
    if not found:
        fail("no flip-flops of kept copies in the netlist")
    sample = rng.sample(found, min(args.netlist_flips, len(found)))
    sample.sort(key=lambda item: "abc".index(item["copy"]))
    write_targets(folder / "campaign_targets.svh", sample, [], [], {})
    print(f"netlist: {len(found)} flip-flops in kept copies, {len(sample)} drawn")

    actions = []
    now = 1000.0
    for letter in "abc":
        for index, item in enumerate(sample):
            if item["copy"] == letter:
                actions.append(("R", now + rng.uniform(0.0, 10.0), index, 0, 0))
                now += REGISTER_SPACING_NS
        now += ROUND_GAP_NS
    window = now + 6000.0
    write_schedule(folder / "faulted.schedule", actions, window)
    write_schedule(folder / "golden.schedule", [], window)
    with open(folder / "faults.tsv", "w") as handle:
        handle.write("# generated by scripts/fault_campaign.py\n# copy\tnetlist flip-flop\tnet\n")
        for item in sample:
            handle.write(f"copy_{item['copy']}\t{item['path']}\t{item['source']}\n")

    case = folder / "case"
    events = write_case(case, window)
    print(f"case: {events} events, window {window / 1000.0:.1f} us")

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
            ("faulted", folder / "faulted.schedule", [])]
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda job: simulate(binary, folder, job[0], case, job[1], job[2],
                                                     timeout=14400), jobs))
    golden, faulted = (read_trace(item["trace"]) for item in results)
    verdict = testbench_verdict(results[0]["log"])
    if golden is None or verdict is None:
        fail(f"golden netlist run failed: {verdict}, see {results[0]['log']}")
    if verdict[1] != 0:
        print(f"fault_campaign: FAIL golden netlist run fails {verdict[1]} testbench checks")
    if faulted is None:
        fail(f"faulted netlist run left no trace, see {results[1]['log']}")
    problems, _ = compare_protected(golden, faulted, read_schedule(folder / "faulted.schedule"),
                                    testbench_verdict(results[1]["log"]), verdict)
    print(f"netlist runs: golden {results[0]['seconds']:.0f} s, faulted "
          f"{results[1]['seconds']:.0f} s, {len(faulted['applied'])} of {len(actions)} "
          f"flips applied")
    for problem in problems[:20]:
        print(f"fault_campaign: FAIL netlist {problem}")
    print(f"campaign netlist: {time.time() - started:.0f} s in all")
    if problems or verdict[1] != 0:
        return 1
    print("fault_campaign: PASS netlist")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Fault campaign of the whole image.")
    parser.add_argument("mode", choices=["ci", "full", "netlist"])
    parser.add_argument("--elaborated",
                        help="elaborated netlist, written by the script when not given")
    parser.add_argument("--netlist", default=str(REPOSITORY / "build/synth/extender_top.json"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3,
                        help="simulations side by side, besides one lint")
    parser.add_argument("--netlist-flips", type=int, default=240)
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
