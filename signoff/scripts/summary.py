#!/usr/bin/env python3
"""Summary of a whole sign-off: each level's verdict and open checks, and the project's own checks."""

import argparse
import json
import pathlib
import sys

FIGURES = [
    "setup_slack_ns",
    "hold_slack_ns",
    "clock_latency_ns",
    "clock_skew_ns",
    "clock_slew_ps",
    "power_mw",
    "die_area_um2",
    "logic_cells",
]


def level_lines(report_path):
    """Verdict, figures and every check that did not pass, from one report.json"""
    if not report_path.is_file():
        return [f"{report_path}: missing"], "missing"
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        return [f"{report_path}: unreadable ({error})"], "unreadable"

    name = report.get("name", report_path.parent.name)
    verdict = report.get("verdict", "none")
    lines = [f"{name}: SIGNOFF {verdict}"]
    figures = report.get("figures", {})
    shown = [f"{key} {figures[key]:.4g}" for key in FIGURES if isinstance(figures.get(key), (int, float))]
    if shown:
        lines.append("  " + ", ".join(shown))
    for check_name, check in report.get("checks", {}).items():
        if check.get("status") in ("pass", "n/a"):
            continue
        lines.append(f"  {check.get('status', 'none'):8} {check_name}")
        for item in check.get("items", []):
            if item.get("status") != "pass":
                lines.append(f"           {item.get('name', '')}: {item.get('text', '')}")
    return lines, verdict


def own_check_lines(report_path):
    """Verdict line of one of the project's own reports, the last line that ends in passed or failed"""
    if not report_path.is_file():
        return f"FAIL {report_path.name}: missing", False
    # The flat timing reports put their worst paths after the verdict line
    verdicts = [line.strip() for line in report_path.read_text().splitlines()
                if line.rstrip().endswith(("passed", "failed"))]
    if not verdicts:
        return f"FAIL {report_path.name}: no line that says passed or failed", False
    passed = verdicts[-1].endswith("passed")
    return f"{'PASS' if passed else 'FAIL'} {report_path.name}: {verdicts[-1]}", passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", default=[], help="report.json of a level's sign-off run")
    parser.add_argument("--check", action="append", default=[], help="report of one of the own checks")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = ["Sign-off summary", "", "Levels"]
    verdicts = []
    for path in args.level:
        level, verdict = level_lines(pathlib.Path(path))
        lines += level
        verdicts.append(verdict)
    lines += ["", "Own checks"]
    checks_passed = True
    for path in args.check:
        line, passed = own_check_lines(pathlib.Path(path))
        lines.append(line)
        checks_passed = checks_passed and passed

    # Only a level whose run says PASS is signed off. OPEN means that every failure stands on its pending row.
    signed_off = all(verdict == "PASS" for verdict in verdicts) and checks_passed
    if signed_off:
        outcome = "signed off"
    elif all(verdict in ("PASS", "OPEN") for verdict in verdicts) and checks_passed:
        outcome = "open, every failure on a pending row"
    else:
        outcome = "failed"
    lines += ["", f"sign-off summary: {outcome}"]

    text = "\n".join(lines) + "\n"
    pathlib.Path(args.output).write_text(text)
    sys.stdout.write(text)
    return 0 if signed_off else 1


if __name__ == "__main__":
    sys.exit(main())
