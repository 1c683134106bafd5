#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_figures.py
# Clock latency, IR drop and sign-off state for integration
# ------------------------------------------------------------------------------

"""usage: handoff_figures.py --views DIR --odb ODB --report REPORT.json --pending FILE
                          --own DIR --rst DOC --run NAME [--commit HASH]

Reads the Liberty models in DIR, the sign-off report of the same database
and the outputs of the project's own scripts, and rewrites the regions
clock-latency, ir-drop and signoff-state of DOC. Prints PASS or FAIL lines
and exits 1 when an input is missing, unreadable or from another database.
"""

import argparse
import hashlib
import json
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rst_tables import commit, literal, paragraph, replace_region, table  # noqa: E402

TOP = "fce"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CORNER_LABELS = {"ss_100C_1v60": "ss", "tt_025C_1v80": "tt", "ff_n40C_1v95": "ff"}
CLOCKS = ["clk_core", "clk_cfg", "clk_fe"]
EXIT_LINE = re.compile(r"^exit status (\d+)$")


class Unreadable(Exception):
    pass


# ==============================================================================
# Liberty models
# ==============================================================================

def clock_tree_paths(path):
    """{clock: {min, max}} from the rising clock tree arcs of a model."""
    found = {}
    pin = None
    kind = None
    in_rise = False
    for line in Path(path).read_text().splitlines():
        match = re.match(r'^\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            kind = None
            continue
        match = re.match(r"^\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;", line)
        if match:
            kind = match.group(1)
            continue
        if re.match(r"^\s*cell_rise\s*\(", line):
            in_rise = True
            continue
        match = re.match(r'^\s*values\s*\(\s*"([-\d.eE]+)"\s*\)\s*;', line)
        if match and in_rise and kind and pin in CLOCKS:
            found.setdefault(pin, {})[kind] = float(match.group(1))
        if re.match(r"^\s*\}", line):
            in_rise = False
    return found


# ==============================================================================
# Sign-off report
# ==============================================================================

def read_report(path, odb):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if report.get("verdict") not in {"PASS", "OPEN", "PARTIAL", "FAIL", "ERROR"} or not isinstance(
            report.get("checks"), dict):
        raise Unreadable(f"{path}: no verdict or no checks")
    digest = hashlib.sha256(Path(odb).read_bytes()).hexdigest()
    judged = [value for name, value in report.get("inputs", {}).items() if name.endswith(".odb")]
    if digest not in judged:
        raise Unreadable(f"{path} judged another database than {odb}")
    return report


def pending_rows(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = " ".join(reason.split())
    return rows


def own_results(folder):
    results = {}
    if not Path(folder).is_dir():
        raise Unreadable(f"{folder} holds no outputs of the project's own scripts")
    for path in sorted(Path(folder).glob("*.txt")):
        if path.stem == Path(__file__).stem:
            continue
        lines = path.read_text().strip().splitlines()
        match = EXIT_LINE.match(lines[-1]) if lines else None
        if not match:
            raise Unreadable(f"{path} has no exit status line")
        results[path.stem] = int(match.group(1))
    if not results:
        raise Unreadable(f"{folder} holds no outputs of the project's own scripts")
    return results


# ==============================================================================
# Document
# ==============================================================================

def latency_region(models, figures, source):
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            arcs = models[corner][clock]
            mean = figures.get(f"clock_arrival_{clock}_func_{corner}_ns")
            rows.append([clock, CORNER_LABELS[corner], f"{arcs['min']:.3f}",
                         f"{mean:.3f}" if isinstance(mean, (int, float)) else "not reported", f"{arcs['max']:.3f}"])
    return "\n".join([
        paragraph(source),
        "",
        paragraph("The latency from each clock pin to the clock pins of the registers is given below in ns for a "
                  "rising edge. Minimum and maximum are the clock tree arcs of the Liberty model of each corner, "
                  "which carry no derate. The mean is the reference of the port budgets, as the sign-off run "
                  "measured it with its derates."),
        "",
        table(["Clock", "Corner", "Minimum", "Mean", "Maximum"], rows),
    ])


def ir_region(report, source):
    check = report["checks"].get("ir")
    if not check or not check.get("items"):
        raise Unreadable("the sign-off report has no ir check")
    rows = []
    shares = []
    for item in check["items"]:
        match = re.match(r"^drop/(\S+)$", item["name"])
        figures = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                           item.get("text", ""))
        if not match or not figures:
            raise Unreadable(f"ir item not understood: {item}")
        rows.append([literal(match.group(1)), f"{float(figures.group(3)):.2f}", f"{float(figures.group(1)):.3f}%",
                     f"{float(figures.group(2)):g}%", literal(figures.group(4)),
                     f"({figures.group(5)}, {figures.group(6)})"])
        shares.append((match.group(1), float(figures.group(1)), float(figures.group(2))))
    power = report.get("figures", {}).get("power_mw")
    macro = report.get("figures", {}).get("macro_power_mw")
    notes = [note.rstrip(".") + "." for note in check.get("notes", [])]
    lines = [
        paragraph(source),
        "",
        "The static IR drop inside the block is given below for each rail.",
        "",
        table(["Rail", "Drop (mV)", "Drop", "Limit", "Worst at", "Place (um)"], rows),
        "",
        paragraph("The sign-off tool notes: " + " ".join(notes)),
        "",
        paragraph("The block takes " + " and ".join(f"{drop:.3f}% on {rail}" for rail, drop, _ in shares)
                  + f" of the {shares[0][2]:g}% that the specification allows, which leaves "
                  f"{min(limit - drop for _, drop, limit in shares):.2f}% for the chip grid up to the straps."),
    ]
    if isinstance(power, (int, float)) and isinstance(macro, (int, float)):
        lines += ["", paragraph(f"The drop was computed for {power:.1f} mW at tt in the workload run. Of this, "
                                f"{macro:.1f} mW is the power that the sign-off run gives the six SRAMs, from "
                                "their Liberty views and the 10 mW each that the specification assigns, so the "
                                "drop is an estimate.")]
    return "\n".join(lines)


def bullet(text):
    return textwrap.fill(" ".join(text.split()), width=78, initial_indent="- ", subsequent_indent="  ",
                         break_long_words=False, break_on_hyphens=False)


def sentence(text):
    text = " ".join(text.split())
    return text[:1].upper() + text[1:] + ("" if text.endswith(".") else ".")


def state_region(report, pending, own, run, source):
    checks = report["checks"]
    passed = [name for name, check in checks.items() if check["status"] == "pass"]
    failed = [name for name, check in checks.items() if check["status"] not in ("pass", "n/a")]
    verdict = f"Run {run} gave SIGNOFF {report['verdict']}: {len(passed)} checks passed and {len(failed)} failed."
    if report["verdict"] != "PASS":
        verdict = "The block is not signed off. " + verdict
    lines = [paragraph(source), "", paragraph(verdict)]
    if failed:
        lines += ["", paragraph("The checks that failed are listed below with their entry in the pending list "
                                "of the repository (signoff/pending)."), ""]
        for name in failed:
            reason = pending.get(f"{TOP}:{name}")
            if not reason:
                missed = [item for item in checks[name]["items"] if item["status"] not in ("pass", "n/a")]
                reason = (missed[0].get("text", "") + ". " if missed else "") + "Not in the pending list"
            lines.append(bullet(f"``{name}``: " + sentence(reason)))
    failing_own = [name for name, status in own.items() if status != 0]
    if failing_own:
        lines += ["", paragraph("The project's own scripts below failed on the same database."), ""]
        for name in failing_own:
            lines.append(bullet(f"``{name}``: " + sentence(pending.get(name, "Not in the pending list"))))
    if passed:
        lines += ["", paragraph("The checks that passed are " + ", ".join(f"``{name}``" for name in passed) + ".")]
    return "\n".join(lines)


# ==============================================================================
# Main
# ==============================================================================

def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    for name in ("--views", "--odb", "--report", "--pending", "--own", "--rst", "--run"):
        parser.add_argument(name, required=True)
    parser.add_argument("--commit")
    args = parser.parse_args(argv)

    try:
        models = {}
        for corner in CORNERS:
            path = Path(args.views) / f"{TOP}_{corner}.lib"
            if not path.is_file():
                raise Unreadable(f"{path} missing")
            models[corner] = clock_tree_paths(path)
            for clock in CLOCKS:
                arcs = models[corner].get(clock, {})
                if set(arcs) != {"min", "max"} or not 0.0 < arcs["min"] <= arcs["max"]:
                    raise Unreadable(f"{path}: clock tree arcs of {clock} are {arcs}")
        print(f"PASS  clock tree arcs of {', '.join(CLOCKS)} read from the models at {', '.join(CORNERS)}")

        report = read_report(args.report, args.odb)
        print(f"PASS  {args.report} judged {args.odb} (SIGNOFF {report['verdict']})")
        pending = pending_rows(args.pending)
        own = own_results(args.own)

        source = (f"Generated by ``scripts/handoff_figures.py`` from the views and the sign-off run of run {args.run} "
                  f"(commit {args.commit or commit()}).")
        replace_region(args.rst, "clock-latency", latency_region(models, report.get("figures", {}), source))
        replace_region(args.rst, "ir-drop", ir_region(report, source))
        replace_region(args.rst, "signoff-state", state_region(report, pending, own, args.run, source))
        print(f"PASS  regions clock-latency, ir-drop and signoff-state written to {args.rst}")
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
