#!/usr/bin/env python3
# Result summaries for the hand-off

import argparse
import glob
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def bist(arguments):
    """Memory BIST on the final netlists, as sign-off's gate-level runs printed it."""
    failures = []
    lines = []
    for entry in arguments.level:
        level, signoff_dir, layout = entry.split("=")
        report_file = os.path.join(signoff_dir, "report.json")
        print(f"summary: {level}: reading {report_file}")
        with open(report_file, encoding="utf-8") as handle:
            report = json.load(handle)

        # The gate-level runs count only if sign-off read this very layout
        recorded = report.get("inputs", {}).get(layout)
        actual = sha256(layout)
        same = recorded == actual
        failed = sorted(name for name, check in report.get("checks", {}).items() if check.get("status") == "fail")
        lines.append(f"{level}: sign-off report {report_file}, verdict {report.get('verdict')}"
                     + (f" (failing checks: {', '.join(failed)})" if failed else ""))
        lines.append(f"{level}: layout {layout} sha256 {actual}, "
                     f"{'the same as' if same else 'NOT the same as'} the one sign-off read")
        if not same:
            failures.append(f"{level}: sign-off read another {layout}")

        items = [item for item in report.get("checks", {}).get("gatesim", {}).get("items", [])
                 if item["name"] == "final/test=bist"]
        if not items:
            failures.append(f"{level}: sign-off has no gate-level BIST run on the final netlist")
        for item in items:
            lines.append(f"{level}: gatesim {item['name']}: {item['status']}, {item['text']}")
            if item["status"] != "pass":
                failures.append(f"{level}: {item['name']} is {item['status']}")

        logs = sorted(glob.glob(os.path.join(signoff_dir, "gatesim", "final", "run.test=bist.*.log")))
        if not logs:
            failures.append(f"{level}: no gate-level BIST log in {signoff_dir}/gatesim/final")
        for log in logs:
            with open(log, encoding="utf-8", errors="replace") as handle:
                text = handle.read().splitlines()
            picked = [line for line in text if line.startswith("run bist:") and
                      any(word in line for word in ("BIST acknowledged", "March", "errors"))]
            passed = "BENCH PASS" in text
            lines.append(f"{level}: {os.path.basename(log)}: {'BENCH PASS' if passed else 'no BENCH PASS'}")
            lines += [f"{level}:   {line}" for line in picked]
            if not passed:
                failures.append(f"{level}: {log} has no BENCH PASS")
    return lines, failures


def power_cycle(arguments):
    """The power-cycle simulation on the routed netlists."""
    print(f"summary: reading {arguments.log}")
    with open(arguments.log, encoding="utf-8", errors="replace") as handle:
        text = handle.read().splitlines()
    lines = [f"log: {arguments.log}"]
    lines += [line for line in text if line.startswith(("power_cycle:", "BENCH", "POWER CYCLE", "ERROR"))]
    failures = [f"{arguments.log} has no line '{verdict}'" for verdict in ("BENCH PASS", "POWER CYCLE PASS")
                if verdict not in text]
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Writes the summary of a result for the hand-off.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("bist")
    command.add_argument("--level", action="append", required=True, help="LEVEL=SIGNOFF_DIR=LAYOUT_FILE")
    command.add_argument("--out", required=True)
    command = commands.add_parser("power-cycle")
    command.add_argument("log")
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        lines, failures = {"bist": bist, "power-cycle": power_cycle}[arguments.command](arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"summary: ERROR {error}")
        return 2
    lines += [f"FAIL {line}" for line in failures]
    lines.append(f"SUMMARY {'FAIL' if failures else 'PASS'}")
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.split(":", 1)[-1].startswith("   ")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
