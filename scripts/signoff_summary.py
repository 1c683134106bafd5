#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# signoff_summary.py
# One table of the sign-off run and own scripts
# ------------------------------------------------------------------------------

"""usage: signoff_summary.py REPORT.json [NAME=FILE ...] [--pending FILE]

REPORT.json is the report that 'signoff run --out DIR' leaves in DIR. Each
FILE holds the output of one of the project's own scripts, and its last line
must be 'exit status N' with the script's exit code. A script passes when it
exited 0 and printed PASS lines and no FAIL line. A failing script that is
listed in the pending FILE under NAME (a key without a colon) is shown as
open.

Exits 0 when the sign-off verdict is PASS and every script passed, 1 when
anything failed or is still open, and 2 when a report or an output is
missing or cannot be parsed.
"""

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

VERDICTS       = {"PASS", "OPEN", "PARTIAL", "FAIL", "ERROR"}
CHECK_STATUSES = {"pass", "fail", "error", "open", "n/a"}
ITEM_STATUSES  = {"pass", "fail", "error", "n/a"}

MAIN_FIGURES = [
    "period_ns", "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
    "clock_slew_ps", "synth_cells", "placed_cells", "utilisation_pct", "wire_length_um", "drc_violations",
    "ir_drop_pct", "power_mw", "lines_percent", "branches_percent", "mutants_percent",
    "bench_compare_bytes_per_cycle",
]

EXIT_LINE   = re.compile(r"exit status (\d+)")
PASS_LINE   = re.compile(r"(\S+: )?PASS\b")
FAIL_LINE   = re.compile(r"(\S+: )?FAIL\b")
DETAIL_SIZE = 70


class Unreadable(Exception):
    pass


def shorten(text, size=DETAIL_SIZE):
    text = " ".join(str(text).split())
    return text if len(text) <= size else text[:size - 3] + "..."


# ==============================================================================
# Sign-off report
# ==============================================================================

def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")

    def require(condition, what):
        if not condition:
            raise Unreadable(f"{path}: {what}")

    require(isinstance(report, dict), "not a JSON object")
    require(report.get("verdict") in VERDICTS, f"verdict {report.get('verdict')!r}")
    require(isinstance(report.get("checks"), dict), "no checks")
    require(isinstance(report.get("figures", {}), dict), "figures are not a table")
    require(isinstance(report.get("not_run", []), list), "not_run is not a list")
    for name, check in report["checks"].items():
        require(isinstance(check, dict) and check.get("status") in CHECK_STATUSES,
                f"check {name} has status {check.get('status') if isinstance(check, dict) else check!r}")
        require(isinstance(check.get("items"), list), f"check {name} has no items")
        for item in check["items"]:
            require(isinstance(item, dict) and item.get("status") in ITEM_STATUSES and "name" in item,
                    f"check {name} has an unreadable item {item!r}")
        require(isinstance(check.get("figures", {}), dict), f"check {name} has unreadable figures")
    return report


def check_rows(report):
    rows = []
    for name, check in report["checks"].items():
        items = check["items"]
        passed = sum(item["status"] == "pass" for item in items)
        missed = [item for item in items if item["status"] not in ("pass", "n/a")]
        missed.sort(key=lambda item: "pending" in item)
        detail = ""
        if missed:
            first = missed[0]
            detail = f"{first['status']} {first['name']}: {first.get('text', '')}"
        elif check["status"] == "n/a":
            detail = "; ".join(check.get("notes", []))
        rows.append((name, check["status"].upper(), f"{passed}/{len(items)}", shorten(detail)))
    return rows


def figure_rows(report):
    figures = report.get("figures", {})
    recorded = [name for check in report["checks"].values()
                for name, figure in check.get("figures", {}).items()
                if isinstance(figure, dict) and figure.get("recorded")]
    names = [name for name in MAIN_FIGURES if name in figures]
    names += [name for name in recorded if name in figures and name not in names]
    rows = []
    for name in names:
        value = figures[name]
        if not isinstance(value, (int, float)):
            raise Unreadable(f"figure {name} is {value!r}")
        rows.append((name, f"{value:.6g}"))
    return rows


# ==============================================================================
# Own scripts
# ==============================================================================

def read_pending(path):
    """Rows whose key has no colon, which belong to the project's own scripts."""
    if path is None:
        return {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    rows = {}
    for line in text.splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def judge_script(name, path, pending):
    try:
        lines = [line.rstrip() for line in Path(path).read_text(errors="replace").splitlines()]
    except OSError as error:
        raise Unreadable(f"{name}: {error}")
    lines = [line for line in lines if line.strip()]
    if not lines or not (match := EXIT_LINE.fullmatch(lines[-1].strip())):
        raise Unreadable(f"{name}: {path} does not end with its exit status")
    status = int(match[1])
    body = lines[:-1]
    passes = [line for line in body if PASS_LINE.match(line)]
    fails = [line for line in body if FAIL_LINE.match(line)]

    if fails:
        verdict, detail = "FAIL", fails[0] if status else f"exit 0 but {fails[0]}"
    elif status:
        verdict, detail = "FAIL", f"exit {status} without a FAIL line: {body[-1] if body else 'no output'}"
    elif passes:
        verdict, detail = "PASS", body[-1]
    else:
        raise Unreadable(f"{name}: {path} exited 0 without a PASS or FAIL line")
    if verdict == "FAIL" and name in pending:
        verdict, detail = "OPEN", f"[open: {pending[name]}] {detail}"
    return (name, verdict, str(status), str(len(passes)), str(len(fails)), shorten(detail))


# ==============================================================================
# Table
# ==============================================================================

def table(header, rows):
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *rows]]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("outputs", nargs="*", metavar="NAME=FILE")
    parser.add_argument("--pending")
    args = parser.parse_intermixed_args(argv)

    problems = []
    lines = []

    report = None
    try:
        report = read_report(args.report)
    except Unreadable as error:
        problems.append(str(error))

    if report is not None:
        lines.append(f"signoff {report.get('version', '?')}, {report.get('name', '?')}: {args.report}")
        lines.append("")
        lines += table(("check", "status", "items", "first miss"), check_rows(report))
        if report.get("not_run"):
            lines += textwrap.wrap(f"not run: {', '.join(report['not_run'])}", 100, subsequent_indent="  ")
        lines.append("")
        try:
            figures = figure_rows(report)
            if figures:
                lines += table(("figure", "value"), figures)
                lines.append("")
        except Unreadable as error:
            problems.append(f"{args.report}: {error}")

    try:
        pending = read_pending(args.pending)
    except Unreadable as error:
        problems.append(str(error))
        pending = {}

    scripts = []
    for pair in args.outputs:
        name, separator, path = pair.partition("=")
        if not separator or not name or not path:
            problems.append(f"{pair}: not NAME=FILE")
            continue
        try:
            scripts.append(judge_script(name, path, pending))
        except Unreadable as error:
            problems.append(str(error))
    if scripts:
        lines += table(("script", "verdict", "exit", "PASS lines", "FAIL lines", "first FAIL line or last line"), scripts)
        lines.append("")

    for problem in problems:
        lines.append(f"ERROR {shorten(problem, 200)}")

    verdict = report["verdict"] if report else "ERROR"
    scripts_passed = sum(row[1] == "PASS" for row in scripts)
    passed = verdict == "PASS" and scripts_passed == len(args.outputs) and not problems
    closing = f"SIGNOFF {verdict}, own scripts {scripts_passed} of {len(args.outputs)} passed"
    if problems:
        closing += f", {len(problems)} unreadable input{'s' if len(problems) > 1 else ''}"
    lines.append(f"summary: {'PASS' if passed else 'FAIL'} ({closing})")
    print("\n".join(lines))

    if problems:
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
