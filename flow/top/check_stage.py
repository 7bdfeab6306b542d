# Top stage report check

import re
import sys
from pathlib import Path

CORNERS = ["slow", "fast"]
SLACK_KEYS = ["wns", "tns", "whs", "setup_violators"]
STAGES = {
    "cts": {"slack": ["", "_before_repair"], "clocks": True, "overflow": False, "router": False},
    "route": {"slack": ["_global"], "clocks": False, "overflow": True, "router": True},
    "eco": {"slack": ["", "_before_eco"], "clocks": False, "overflow": False, "router": False},
    "eco_hold": {"slack": ["", "_before_eco"], "clocks": False, "overflow": False, "router": False},
    "eco_clock": {"slack": ["", "_before_eco"], "clocks": False, "overflow": False, "router": False},
    "final": {"slack": [""], "clocks": True, "overflow": False, "router": False},
}


def fail(message):
    print(f"check_stage: FAIL {message}")
    sys.exit(1)


def read(folder, name):
    path = folder / name
    if not path.is_file():
        fail(f"missing report {path}")
    text = path.read_text()
    if not text.strip():
        fail(f"empty report {path}")
    return text


def read_slack(folder, name):
    values = {}
    for line in read(folder, name).splitlines():
        match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
        if not match or match.group(1) not in SLACK_KEYS:
            fail(f"can't parse '{line.strip()}' in {name}")
        values[match.group(1)] = float(match.group(2))
    missing = [key for key in SLACK_KEYS if key not in values]
    if missing:
        fail(f"{name} lacks {' '.join(missing)}")
    return values


def read_clocks(folder):
    rows = read(folder, "clocks.txt").splitlines()
    if not rows[0].split() == ["clock", "corner", "min", "mean", "max", "skew"]:
        fail("clocks.txt has no header")
    seen = set()
    for line in rows[1:]:
        fields = line.split()
        if len(fields) != 6:
            fail(f"can't parse '{line}' in clocks.txt")
        seen.add(fields[0])
        print(f"check_stage: {fields[0]} at {fields[1]}: insertion {fields[3]} ps mean, skew {fields[5]} ps")
    for clock in ["core_clk", "fabric_clk"]:
        if clock not in seen:
            fail(f"clocks.txt has no row for {clock}")


def read_arrivals(folder, name, count):
    rows = read(folder, name).splitlines()
    pins = set()
    for line in rows[1:-1]:
        fields = line.split()
        if len(fields) != 5:
            fail(f"can't parse '{line}' in {name}")
        pins.add(fields[0])
    match = re.fullmatch(r"largest offset (-?\d+\.\d+) ps", rows[-1].strip())
    if not match:
        fail(f"{name} has no largest offset")
    if len(pins) != count:
        fail(f"{name} has {len(pins)} pins, expected {count}")
    print(f"check_stage: {name}: {len(pins)} pins, largest offset from the flops' mean {match.group(1)} ps")


def read_overflow(folder):
    totals = [line for line in read(folder, "global_route.txt").splitlines() if line.startswith("Total")]
    if not totals:
        fail("global_route.txt has no Total line")
    numbers = re.findall(r"\d+", totals[-1].split("%")[-1])
    if len(numbers) != 3:
        fail(f"can't parse '{totals[-1]}' in global_route.txt")
    overflow = int(numbers[2])
    print(f"check_stage: global route overflow {overflow}")
    return overflow


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in STAGES:
        fail(f"usage: check_stage.py {{{','.join(STAGES)}}} REPORT_FOLDER")
    stage = STAGES[sys.argv[1]]
    folder = Path(sys.argv[2])
    misses = []

    # Read the slack of each corner
    for suffix in stage["slack"]:
        for corner in CORNERS:
            values = read_slack(folder, f"slack_{corner}{suffix}.txt")
            label = f"{corner}{suffix.replace('_', ' ')}"
            print(f"check_stage: {label}: WNS {values['wns']:.1f} ps, TNS {values['tns']:.1f} ps, "
                  f"worst hold {values['whs']:.1f} ps, {values['setup_violators']:.0f} setup violators")
            if suffix == stage["slack"][0] and (values["wns"] < 0 or values["whs"] < 0):
                misses.append(f"{label} timing")

    # Check each path report holds paths
    for name in [f"setup_paths_{corner}.txt" for corner in CORNERS] + [f"hold_paths_{corner}.txt" for corner in CORNERS]:
        if not re.search(r"slack \((MET|VIOLATED)\)", read(folder, name)):
            fail(f"{name} has no path")

    if stage["clocks"]:
        read_clocks(folder)
        read_arrivals(folder, "tile_arrivals.txt", 14)
        read_arrivals(folder, "sram_arrivals.txt", 20)
    if stage["overflow"] and read_overflow(folder):
        misses.append("global route overflow")
    if stage["router"]:
        match = re.fullmatch(r"router_violations (\d+)", read(folder, "drc_count.txt").strip())
        if not match:
            fail("can't parse drc_count.txt")
        print(f"check_stage: {match.group(1)} router violations")
        if int(match.group(1)):
            misses.append("router violations")

    electrical = read(folder, "electrical.txt")
    print(f"check_stage: {electrical.splitlines()[0].strip()}")

    if misses:
        print(f"check_stage: misses: {', '.join(misses)}")
    print("check_stage: reports complete")


if __name__ == "__main__":
    main()
