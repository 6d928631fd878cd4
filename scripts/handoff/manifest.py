"""Manifest of the hand-off folder, and the check that sign-off judged the same databases.

Usage: python3 manifest.py   (HANDOFF, CHIP, LANE, CHIP_SIGNOFF, LANE_SIGNOFF, COMMIT, SRAM_LIB,
SRAMS and LATENCY_LOG from the environment)
"""
import glob
import hashlib
import json
import os
import re
import sys
import time

handoff = os.environ["HANDOFF"]
levels = {"kariba_chip": os.environ["CHIP"], "corr_lane": os.environ["LANE"]}
signoff_runs = {"kariba_chip": os.environ["CHIP_SIGNOFF"], "corr_lane": os.environ["LANE_SIGNOFF"]}
commit = os.environ.get("COMMIT", "unknown")
failures = []


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def table(headings, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headings] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return lines


# Sources and their sign-off runs
# Sign-off lists the hash of every file it read, so the hand-off can show that the database it
# copies is the one that was judged.
source_rows = []
for level, folder in levels.items():
    database = os.path.join(folder, "6_final.odb")
    if not os.path.exists(database):
        failures.append(f"{level}: {database} does not exist")
        continue
    database_hash = digest(database)
    report_path = os.path.join(signoff_runs[level], "report.json")
    verdict = "no sign-off run"
    judged = "no"
    if os.path.exists(report_path):
        with open(report_path) as stream:
            report = json.load(stream)
        verdict = report.get("verdict", "unknown")
        seen = {key: value for key, value in report.get("inputs", {}).items()
                if key.endswith(f"{os.path.basename(os.path.normpath(folder))}/6_final.odb")}
        if database_hash in seen.values():
            judged = "yes"
        else:
            judged = "no, it read another database"
            failures.append(f"{level}: sign-off run {signoff_runs[level]} read another 6_final.odb")
    else:
        failures.append(f"{level}: no sign-off report at {report_path}")
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(database)))
    source_rows.append([level, f"``{os.path.basename(folder)}/6_final.odb`` of {stamp} UTC",
                        database_hash[:16], f"SIGNOFF {verdict}", judged])

# Timing against sign-off
# The reports time the handed-over SDC and SPEF. Sign-off extracted its own parasitics, so its
# figures are shown beside them and any difference stays visible.
corner_names = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
chip_figures = {}
chip_report = os.path.join(signoff_runs["kariba_chip"], "report.json")
if os.path.exists(chip_report):
    with open(chip_report) as stream:
        chip_figures = json.load(stream).get("figures", {})
timing_rows = []
for mode in ("func", "scan_shift"):
    for corner, name in corner_names.items():
        path = os.path.join(handoff, "reports", f"timing_{mode}_{corner}.rpt")
        figures = {}
        if os.path.exists(path):
            with open(path) as stream:
                for match in re.finditer(r"^(setup|hold) WNS (\S+) ns", stream.read(), re.M):
                    figures[match.group(1)] = float(match.group(2))
        if len(figures) < 2:
            failures.append(f"timing {mode} {corner}: no summary in {path}")
            continue
        signed = [chip_figures.get(f"{check}_slack_{mode}_{name}_ns") for check in ("setup", "hold")]
        timing_rows.append([mode, corner, f"{figures['setup']:+.3f}", f"{figures['hold']:+.3f}",
                            " / ".join("-" if value is None else f"{value:+.3f}" for value in signed)])
        if min(figures.values()) < 0:
            failures.append(f"timing {mode} {corner}: negative slack")

# SRAM views per corner
srams = os.environ.get("SRAMS", "").split()
sram_lib = os.environ.get("SRAM_LIB", "")
sram_rows = []
for sram in srams:
    found = sorted(re.sub(rf"^{sram}_", "", os.path.basename(path))[:-4]
                   for path in glob.glob(os.path.join(sram_lib, "lib", f"{sram}_*.lib")))
    views = [kind for kind in ("lef", "gds", "verilog", "cdl")
             if glob.glob(os.path.join(sram_lib, kind, f"{sram}.*"))]
    sram_rows.append([sram, ", ".join(found) or "none", ", ".join(views)])
    if len(found) < 3:
        failures.append(f"{sram}: Liberty at {len(found)} corners only")

# Notes for each kind of file
notes = [
    (r"^gds/", "copy of the sign-off GDS (``6_final_filled.gds``), with seal ring and fill"),
    (r"^lef/corr_lane", "abstract, written from the routed lane by ``make lane-views``"),
    (r"^lef/kariba_chip", "abstract of the die: pins on the bond pads, every layer blocked"),
    (r"^lib/corr_lane", "abstract timing model of the routed lane in the func mode, from its extraction "
                        "at that corner"),
    (r"^lib/kariba_chip", "abstract timing model of the routed chip in the func mode, scan pins without "
                          "arcs; it rests on the lanes' own abstract models"),
    (r"^netlist/.*_power", "with supply pins, physical-only cells left out"),
    (r"^netlist/", "without supply pins, physical-only cells left out"),
    (r"^spef/.*_typ", "the kit's nominal extraction rules"),
    (r"^spef/", "estimate: nominal extraction with every capacitance scaled by 1.12 (slow) or 0.88 (fast), "
                "because the kit gives nominal rules only"),
    (r"^sdc/", "sign-off's effective constraints of that mode and corner, in the libraries' units"),
    (r"^reports/timing", "summary, worst path of each group and every port's budget"),
    (r"^reports/ir_.*\.png", "map of sign-off's static IR drop"),
    (r"^reports/ir_", "sign-off's static IR drop on the bench's workload, per rail"),
    (r"^reports/em_", "grid electromigration from the currents of the same IR run"),
    (r"^reports/bonding", "bond wires and pad order against the bonding table"),
    (r"^reports/bus_plan", "bus plan at slow and fast, as included by the specification"),
    (r"^reports/latency", "lane-latency simulation of the routed netlists, zero-delay (see below)"),
]
file_rows = []
for root, folders, files in os.walk(handoff):
    folders.sort()
    relative_root = os.path.relpath(root, handoff)
    if relative_root.split(os.sep)[0] == "logs":
        continue
    for name in sorted(files):
        relative = os.path.normpath(os.path.join(relative_root, name))
        if relative == "MANIFEST.rst":
            continue
        level = "corr_lane" if "corr_lane" in name else "kariba_chip"
        note = next((text for pattern, text in notes if re.search(pattern, relative)), "")
        size = os.path.getsize(os.path.join(root, name))
        file_rows.append([f"``{relative}``", f"{size / 1e6:.2f} MB" if size > 1e5 else f"{size / 1e3:.1f} kB",
                          level, note])
if not file_rows:
    failures.append(f"{handoff} holds no file")

# Lane latency
latency = os.environ.get("LATENCY_LOG", "")
latency_line = "not run"
if latency and os.path.exists(latency):
    with open(latency) as stream:
        verdicts = [line.strip() for line in stream if line.startswith("LATENCY")]
    latency_line = verdicts[-1] if verdicts else "no verdict in the log"
    if latency_line != "LATENCY PASS":
        failures.append(f"lane latency: {latency_line}")
else:
    failures.append("lane latency: no log of the run")

lines = ["Kariba-COR hand-off", "===================", "",
         ".. Generated by scripts/handoff/manifest.py (make handoff). Do not edit.", "",
         f"Every file below was written by ``make handoff`` at commit {commit} from the routed "
         "databases in the first table. The GDS and the lane's LEF and Liberty are copies of what "
         "the flow wrote. The SDC, the IR drop and the electromigration figures come from the "
         "sign-off runs in the same table, and the rest was written from the databases by the "
         "hand-off scripts.", ""]
lines += table(["level", "database", "sha256 (first 16)", "sign-off", "judged by that sign-off run"],
               source_rows)
lines += ["", "Timing of the chip in the reports (worst slack in ns), and sign-off's own figures:", ""]
lines += table(["mode", "corner", "setup", "hold", "sign-off setup / hold"], timing_rows)
lines += ["", "Files", "-----", ""]
lines += table(["file", "size", "level", "what it is"], file_rows)
lines += ["", "Abstract and estimated views", "----------------------------", "",
          "The LEF and Liberty views are abstracts. The slow and fast parasitics are estimates, "
          "scaled from the nominal extraction, and sign-off extracts its own. Each SRAM has Liberty "
          "at the three corners, so no figure here rests on a typical-only SRAM view, but every SRAM "
          "is an abstract (LEF and Liberty) in placement, routing and timing, and its Verilog model is "
          "behavioural. The SRAMs' fast corner is the kit's -55 C view against -40 C for the "
          "standard and I/O cells.", ""]
lines += table(["SRAM", "Liberty corners", "other views"], sram_rows)
lines += ["", "Lane latency", "------------", "",
          f"Last line of the lane-latency simulation: ``{latency_line}``. It runs on the routed "
          "netlists with zero delay, except 0.1 ns from clock to output on every register and the "
          "SRAM model's own 1 ns, because the simulator cannot take the delays that OpenSTA writes "
          "(*Kariba-COR integration notes*, section What was not run). Static timing covers the delays.", ""]
if failures:
    lines += ["Failures", "--------", ""] + [f"* {failure}" for failure in failures] + [""]
with open(os.path.join(handoff, "MANIFEST.rst"), "w") as stream:
    stream.write("\n".join(lines))
for failure in failures:
    print(f"FAIL {failure}")
print(f"MANIFEST {'FAIL' if failures else 'PASS'}: {len(file_rows)} files, {len(failures)} failure(s)")
sys.exit(1 if failures else 0)
