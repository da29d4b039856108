#!/usr/bin/env python3
import argparse
import json
import pathlib
import subprocess
import sys

CLOCKS = {
    "proc_clk": 80.0,
    "$glbnet$sclk_left": 120.0,
    "$glbnet$sclk_right": 120.0,
    "xo_clk_buffered": 40.0,
    "$glbnet$spi_sclk$TRELLIS_IO_IN": 20.0,
}

# launch clock, capture clock, driver, net, synchronizer cells with (shortest, longest) arrival
SYNCHRONIZERS = [
    ("$glbnet$sclk_left", "$glbnet$sclk_right", "mark_crossing.relay_a.q_TRELLIS_FF_Q",
     "mark_crossing.relay_level[0]", {"mark_crossing.crossing.sync_a.stage_TRELLIS_FF_Q": (4.10, 4.60)}),
    ("$glbnet$sclk_right", "$glbnet$sclk_left", "mark_left_crossing.relay_b.q_TRELLIS_FF_Q",
     "mark_left_crossing.relay_level[1]",
     {"mark_left_crossing.crossing.sync_b.stage_TRELLIS_FF_Q": (3.90, 5.20)}),
    ("proc_clk", "$glbnet$sclk_left", "control.reference.copy_a.q_TRELLIS_FF_Q",
     "reference_lane_copy[0][0]",
     {"reference_left.lane_crossing.sync_a.stage_TRELLIS_FF_Q": (6.10, 6.40),
      "reference_left.lane_crossing.sync_b.stage_TRELLIS_FF_Q_1": (6.30, 7.20)}),
    ("proc_clk", "$glbnet$sclk_left", "core.frame.seq_vote_LUT4_Z", "fb_seq[0]",
     {"tx_left.core.seq_crossing.sync_a.stage_TRELLIS_FF_Q": (2.60, 3.10)}),
    ("$glbnet$sclk_left", "$glbnet$sclk_right", "tx_loaded_left_TRELLIS_FF_Q", "tx_loaded_left",
     {"loaded_right_crossing.stage_TRELLIS_FF_Q": (9.40, 9.80)}),
    ("$glbnet$sclk_left", "proc_clk", "rx[3].lane_receiver.core.framer.gray_TRELLIS_FF_Q",
     "rx[3].lane_receiver.core.framer.gray[0]",
     {"rx[3].lane_receiver.core.framer.gray_meta_TRELLIS_FF_Q": (1.20, 1.50)}),
    ("$glbnet$sclk_left", "proc_clk", "rx[5].lane_receiver.core.framer.locked_TRELLIS_FF_Q",
     "aligned_left[5]", {"status_lane[5].crossing.stage_TRELLIS_FF_Q": (1.10, 1.40)}),
    ("$glbnet$sclk_right", "proc_clk", "tx_loaded_right_TRELLIS_FF_Q", "tx_loaded_right",
     {"status_right_crossing.stage_TRELLIS_FF_Q_1": (1.90, 2.30)}),
    ("$glbnet$spi_sclk$TRELLIS_IO_IN", "proc_clk", "control.registers.request_TRELLIS_FF_Q",
     "control.registers.request", {"control.registers.request_crossing.sync_a.stage_TRELLIS_FF_Q": (1.40, 1.60)}),
    ("xo_clk_buffered", "proc_clk", "control.monitor.copy_a.present_TRELLIS_FF_Q", "control.present_copy[0]",
     {"control.monitor_crossing.sync_a.stage_TRELLIS_FF_Q": (0.80, 0.90)}),
]

# variant: (cell to move, new arrival or None, text the failure must hold)
VARIANTS = {
    "strobe_late": ("mark_crossing.crossing.sync_a.stage_TRELLIS_FF_Q", (4.10, 7.50), "(strobe) input"),
    "strobe_early": ("mark_left_crossing.crossing.sync_b.stage_TRELLIS_FF_Q", (1.10, 5.20), "(strobe) input"),
    "lane_spread": ("reference_left.lane_crossing.sync_b.stage_TRELLIS_FF_Q_1", (6.30, 14.30),
                    "(reference lane) spread"),
    "page_late": ("tx_left.core.seq_crossing.sync_a.stage_TRELLIS_FF_Q", (2.60, 12.60), "(page count) input"),
    "loaded_late": ("loaded_right_crossing.stage_TRELLIS_FF_Q", (9.40, 16.90), "(loaded flag) input"),
    "status_late": ("status_lane[5].crossing.stage_TRELLIS_FF_Q", (1.10, 4.96), "(level) input"),
    "gray_late": ("rx[3].lane_receiver.core.framer.gray_meta_TRELLIS_FF_Q", (1.20, 4.30), "(Gray count) input"),
    "unknown": ("mystery_crossing.stage_TRELLIS_FF_Q", (1.00, 1.20), "crossing kind unknown"),
    "mixed_launch": ("latency_crossing.stage_TRELLIS_FF_Q", (2.00, 2.40), "several launch clocks"),
}


def write(folder, variant):
    moved = VARIANTS.get(variant)
    timings = []
    for launch, capture, driver, net, cells in SYNCHRONIZERS:
        cells = dict(cells)
        if moved and moved[0] in cells:
            cells[moved[0]] = moved[1]
        endpoints = [{"cell": cell, "port": "DI", "event": f"posedge {capture}", "delay": list(arrival)}
                     for cell, arrival in cells.items()]
        timings.append({"driver": driver, "port": "Q", "event": f"posedge {launch}", "net": net,
                        "endpoints": endpoints, "sources": []})
    if variant == "mixed_launch":
        # one endpoint with an entry per launch clock, as behind a LUT with inputs from two clocks
        endpoints = [{"cell": moved[0], "port": "DI", "event": "posedge proc_clk", "delay": list(moved[1])}
                     for _ in range(2)]
        timings.append({"driver": "mixed_LUT4_Z", "port": "F", "event": "posedge $glbnet$sclk_left",
                        "net": "mixed", "sources": [], "endpoints": endpoints})
    if variant == "unknown":
        timings.append({"driver": "mystery_TRELLIS_FF_Q", "port": "Q", "event": "posedge $glbnet$sclk_left",
                        "net": "mystery", "sources": [],
                        "endpoints": [{"cell": moved[0], "port": "DI", "event": "posedge proc_clk",
                                       "delay": list(moved[1])}]})

    report = {
        "utilization": {cell: {"used": 100, "available": 1000}
                        for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")},
        "fmax": {clock: {"achieved": target * 1.2, "constraint": target} for clock, target in CLOCKS.items()},
        "critical_paths": [],
        "detailed_net_timings": timings,
    }
    log = ["Info: Routing complete."]
    for clock, target in CLOCKS.items():
        log.append(f"Info: Max frequency for clock '{clock}': {target * 1.2:.2f} MHz (PASS at {target:.2f} MHz)")
    log.append("")
    pairs = sorted({(launch, capture) for launch, capture, *rest in SYNCHRONIZERS})
    for launch, capture in pairs:
        longest = max(arrival[1] for source, sink, driver, net, cells in SYNCHRONIZERS
                      if (source, sink) == (launch, capture) for arrival in cells.values())
        log.append(f"Info: Max delay posedge {launch} -> posedge {capture}: {longest:.2f} ns")
    log += ["", "Info: Slack histogram:", "Info: Program finished normally."]

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    (folder / "pnr.log").write_text("\n".join(log) + "\n")


def check(folder, script):
    failures = 0
    for variant in ["nominal", *VARIANTS]:
        write(folder / variant, variant)
        result = subprocess.run([sys.executable, str(script), str(folder / variant / "report.json"),
                                 str(folder / variant / "pnr.log")], capture_output=True, text=True)
        if variant == "nominal":
            good = result.returncode == 0 and "report: all clocks met" in result.stdout
            expected = "pass"
        else:
            text = VARIANTS[variant][2]
            good = result.returncode != 0 and any(text in line for line in result.stderr.splitlines()
                                                  if line.startswith("report: synchronizer"))
            expected = f"fail with '{text}'"
        print(f"{'ok' if good else 'WRONG':<6}{variant:<14}expected to {expected}")
        if not good:
            failures += 1
            print(result.stdout[-2000:] + result.stderr[-2000:])
    print(f"crossing report: {failures} wrong of {len(VARIANTS) + 1}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(
        description="Write small routed reports with one synchronizer input of every crossing kind and check "
                    "that flow/report.py passes the nominal one and fails each moved input.")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--variant", choices=["nominal", *VARIANTS], help="write one variant only")
    parser.add_argument("--script", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parents[2] / "flow" / "report.py")
    args = parser.parse_args()
    if args.variant:
        write(args.folder, args.variant)
        return 0
    return check(args.folder, args.script)


if __name__ == "__main__":
    sys.exit(main())
