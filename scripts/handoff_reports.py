#!/usr/bin/env python3
# Hand-off constraints, summary and manifest

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("bcr_lane", "bcr_top")


class Incomplete(Exception):
    pass


# Copy a level's constraints with the crossings file written in place of
# its source line, so that each file stands alone but for the sign-off's
# clock arrival procedures
def copy_constraints(source, target):
    lines = []
    for line in Path(source).read_text().splitlines():
        match = re.match(r"\s*source\s+(flow/constraints/\S+\.sdc)\s*$", line)
        if match:
            inner = ROOT / match.group(1)
            lines.append(f"# {match.group(1)}, as it was read here")
            lines.extend(inner.read_text().splitlines())
        else:
            lines.append(line)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"wrote {target}")


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Incomplete(f"{path} is missing or empty")
    return path.read_text(errors="replace")


# Verdict of one of the project's checks, from its log: (the pass and FAIL
# lines, the failed items). A log without a verdict means that the check
# did not run.
def check_verdict(path):
    text = read(path)
    lines = [line for line in text.splitlines() if re.match(r"(pass|FAIL|PASS)  ", line)]
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL)  .*(check|timing|drop)", line)]
    if any("did not run" in line or "was not checked" in line for line in lines) or not verdicts:
        raise Incomplete(f"{path}: the check did not run")
    failed = [line[6:] for line in lines if line.startswith("FAIL") and line not in verdicts]
    if verdicts[-1].startswith("FAIL") and not failed:
        failed = [verdicts[-1][6:]]
    return lines, failed


# Figures of a hand-off timing report
def timing_figures(path):
    text = read(path)
    setup = re.search(r"^setup WNS (\S+) ps TNS (\S+) ps, (\d+) failing", text, re.M)
    hold = re.search(r"^hold WNS (\S+) ps TNS (\S+) ps, (\d+) failing", text, re.M)
    if not setup or not hold:
        raise Incomplete(f"{path} holds no slack figures")
    arrivals = dict(re.findall(r"^mean clock arrival (\S+) (\S+) ps", text, re.M))
    return [float(value) for value in setup.groups() + hold.groups()], arrivals


def flat_figures(path):
    text = read(path)
    setup = re.search(r"setup WNS (\S+) ps, TNS (\S+) ps", text)
    hold = re.search(r"hold WNS (\S+) ps, TNS (\S+) ps", text)
    loops = [float(value) for value in re.findall(r"quadrant-offset loop into \S+: slack (\S+) ps", text)]
    if not setup or not hold or not loops:
        raise Incomplete(f"{path} holds no slack figures")
    return [float(value) for value in setup.groups() + hold.groups()], min(loops)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def commit():
    try:
        return subprocess.run(["git", "-C", str(ROOT), "describe", "--always", "--dirty"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def summarize(folder, corners, modes):
    reports = folder / "reports"
    lines = [f"Pianola-BCR hand-off from commit {commit()}", ""]
    misses = []
    arrivals = {}

    # Timing of each level alone, the top with the partition's views
    rows = []
    for level in LEVELS:
        for mode in modes:
            for corner in corners:
                (setup, setup_total, setup_count, hold, hold_total, hold_count), means = \
                    timing_figures(reports / f"timing_{level}_{mode}_{corner}.rpt")
                arrivals[(level, mode, corner)] = means
                rows.append([level, mode, corner, f"{setup:.1f}", f"{setup_total:.1f}", int(setup_count),
                             f"{hold:.1f}", f"{hold_total:.1f}", int(hold_count)])
                if setup < 0 or hold < 0:
                    misses.append(f"timing {level} {mode} {corner}: setup {setup:.1f} ps, hold {hold:.1f} ps")
    lines += ["Timing of each level (ps), the top with the partition's views. The worst",
              "paths and the port budgets are in reports/timing_LEVEL_MODE_CORNER.rpt.", ""]
    lines += table(["level", "mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"], rows)

    # Flat timing of the top
    rows = []
    for mode in modes:
        for corner in corners:
            log = reports / f"flat_{mode}_{corner}.log"
            _, failed = check_verdict(log)
            (setup, setup_total, hold, hold_total), loop = flat_figures(log)
            rows.append([mode, corner, f"{setup:.1f}", f"{setup_total:.1f}", f"{hold:.1f}", f"{hold_total:.1f}", f"{loop:.1f}"])
            misses += [f"flat {mode} {corner}: {item}" for item in failed]
    lines += ["", "Flat timing of the top with both netlists (ps)", ""]
    lines += table(["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "quadrant loop"], rows)

    # Clock trees, Gray pointers and IR drop, as the checks print them
    for title, pattern in (("Clock trees", "clocks_{level}_{corner}.log"), ("Gray pointer buses", "gray_{level}_{corner}.log")):
        lines += ["", title, ""]
        for level in LEVELS:
            for corner in corners:
                name = pattern.format(level=level, corner=corner)
                found, failed = check_verdict(reports / name)
                lines += [f"{level} at {corner}"] + [f"  {line}" for line in found]
                misses += [f"{name}: {item}" for item in failed]
    found, failed = check_verdict(reports / "ir.log")
    lines += ["", "Static IR drop from the sign-off runs", ""] + [f"  {line}" for line in found]
    misses += [f"ir: {item}" for item in failed]

    # Scan chains
    lines += ["", "Scan chains", ""]
    for level in LEVELS:
        rows = [line.split("\t") for line in read(folder / "scan" / f"{level}_scan_chains.tsv").splitlines()[1:]]
        lengths = sorted({int(row[4]) for row in rows})
        lines.append(f"{level}: {len(rows)} chains of {', '.join(map(str, lengths))} flops, "
                     f"{sum(int(row[4]) for row in rows)} in all")

    lines += ["", "Missed limits", ""] + ([f"  {miss}" for miss in misses] or ["  none"])
    (reports / "summary.txt").write_text("\n".join(lines) + "\n")
    print(f"wrote {reports / 'summary.txt'}")
    return misses, arrivals


def constraints_notes(folder, corners, arrivals):
    clocks = []
    for level in LEVELS:
        for mode in ("func", "shift"):
            text = read(folder / "sdc" / f"{level}.{mode}.sdc")
            for name, period, port in re.findall(r"create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]", text):
                clocks.append([level, mode, name, port, period])
    lines = [
        "Constraints for the chip",
        "",
        "Each file is the level's committed constraints with its crossings file",
        "written in. Times are in ps and loads in fF.",
        "",
        "The files source the sign-off's sdc.tcl, which defines two procedures:",
        "",
        "  at_mean_arrival CLOCK     returns '-clock CLOCK -reference_pin PIN', PIN being",
        "                            the register clock pin nearest the mean arrival of",
        "                            CLOCK at every corner, or '-clock CLOCK' while no",
        "                            clock tree is built (clock_tree_built unset).",
        "  mean_clock_arrival CLOCK  returns that mean arrival in ps, or 0 before the tree.",
        "",
        "Every port budget therefore counts from the mean arrival of its clock at",
        "the level's registers. Where these procedures are not at hand, replace",
        "'{*}$core' and the like by '-clock CLOCK', add the mean arrival below to",
        "each set_input_delay value and take it from each set_output_delay value,",
        "and use the value below for each call of mean_clock_arrival.",
        "",
        "Clocks that the chip must supply at the ports (no source latency is set,",
        "and the clock trees inside are propagated):",
        "",
    ]
    lines += table(["level", "mode", "clock", "port", "period"], clocks)
    rows = []
    for level in LEVELS:
        for corner in corners:
            for clock, value in sorted(arrivals[(level, "func", corner)].items()):
                rows.append([level, clock, corner, value])
    lines += [
        "",
        "Mean clock arrival at the level's registers (ps), as the router reads each",
        "level alone. At the top the lane clocks reach no register of the top",
        "itself, so they read 0 there and the budgets of lane_word0-3 count from",
        "the clock ports. Sign-off reads the top flat, with the partitions'",
        "registers, so there they count from the partition's figure plus the",
        "top's wire to the partition pin (see the clock trees in reports/summary.txt).",
        "",
    ]
    lines += table(["level", "clock", "corner", "mean arrival"], rows)
    lines += [
        "",
        "The chip must also keep to what the constraints assume:",
        "",
        "  - every input is driven by a BUFx4_ASAP7_75t_R or a stronger cell, and",
        "    every output drives at most 4 fF;",
        "  - the clock uncertainty (25 ps setup and 8 ps hold, 150 ps setup on",
        "    apb_clk) covers the chip's jitter, and the 5% derates its OCV;",
        "  - scan_en and test_mode are held at 0 in func and at 1 in shift, and",
        "    every reset is held inactive (1) while scan shifts;",
        "  - the asynchronous resets reach their synchronizers within 700 ps.",
    ]
    (folder / "sdc" / "README.txt").write_text("\n".join(lines) + "\n")
    print(f"wrote {folder / 'sdc' / 'README.txt'}")


def write_manifest(folder):
    manifest = folder / "MANIFEST.txt"
    lines = []
    for path in sorted(folder.rglob("*")):
        if path.is_file() and path != manifest:
            digest = hashlib.sha256()
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
            lines.append(f"{path.stat().st_size:>12}  {digest.hexdigest()}  {path.relative_to(folder)}")
    manifest.write_text("\n".join(lines) + "\n")
    print(f"wrote {manifest}: {len(lines)} files")


def finish(arguments):
    folder = Path(arguments.dir)
    missing = [name for name in arguments.files if not Path(name).is_file() or Path(name).stat().st_size == 0]
    for name in missing:
        print(f"FAIL  {name} is missing or empty")
    if missing:
        raise Incomplete(f"{len(missing)} of {len(arguments.files)} hand-off files are missing or empty")
    print(f"{len(arguments.files)} hand-off files are present")
    misses, arrivals = summarize(folder, arguments.corners, arguments.modes)
    constraints_notes(folder, arguments.corners, arrivals)
    write_manifest(folder)
    if misses:
        print(f"{len(misses)} limits missed, listed in {folder / 'reports' / 'summary.txt'}:")
        for miss in misses:
            print(f"  {miss}")


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off's constraints, summary and manifest.")
    commands = parser.add_subparsers(dest="command", required=True)
    copy = commands.add_parser("constraints", help="copy one SDC with its crossings written in")
    copy.add_argument("source")
    copy.add_argument("target")
    final = commands.add_parser("finish", help="check the files, then write the summary and the manifest")
    final.add_argument("--dir", required=True)
    final.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    final.add_argument("--modes", nargs="+", default=["func", "shift"])
    final.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    try:
        if arguments.command == "constraints":
            copy_constraints(arguments.source, arguments.target)
        else:
            finish(arguments)
    except (Incomplete, OSError) as error:
        print(f"FAIL  {error}")
        print("FAIL  the hand-off is incomplete")
        sys.exit(1)


if __name__ == "__main__":
    main()
