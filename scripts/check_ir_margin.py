#!/usr/bin/env python3
"""Static drop of the partition and the top added per rail, at 1.25 times the workload's power."""

import argparse
import json
import re
import sys

# The specification's limit, and the power at which it holds
LIMIT_PCT = 3.0
POWER_SCALE = 1.25

# The item reads "0.17014 % (at most 0.3), 1.19 mV at INSTANCE (X, Y)".
DROP_TEXT = re.compile(r"^\s*(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)\s*%\s*\(at most [^)]*\),\s*"
                       r"\d+(?:\.\d+)?(?:[eE][-+]?\d+)?\s*mV\b")


class ReportError(Exception):
    pass


def read_drops(path):
    """Drop in percent of each supply net, from the ir check of a sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: cannot read the report ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise ReportError(f"{path}: no checks in the report")
    if "ir" in (report.get("not_run") or []):
        raise ReportError(f"{path}: the ir check was not run")
    check = report["checks"].get("ir")
    if not isinstance(check, dict):
        raise ReportError(f"{path}: no ir check in the report")
    if check.get("status") not in ("pass", "fail"):
        raise ReportError(f"{path}: the ir check ended as {check.get('status')!r}, so it gave no drop")
    drops = {}
    for item in check.get("items") or []:
        name = str(item.get("name", ""))
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        match = DROP_TEXT.match(str(item.get("text", "")))
        if not match:
            raise ReportError(f"{path}: cannot read the drop of {net}: {item.get('text')!r}")
        if net in drops:
            raise ReportError(f"{path}: {net} is reported twice")
        drops[net] = float(match.group(1))
    if not drops:
        raise ReportError(f"{path}: the ir check lists no drop/NET item")
    return report.get("name", path), drops


def rails(partition_supply):
    """Each rail of the hierarchy with its net in the partition and at the top (None: not on it)."""
    return (("VDD", None, "VDD"), ("VDD_IBC", partition_supply, "VDD_IBC"), ("VSS", "VSS", "VSS"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("partition_report", help="report.json of the partition's sign-off")
    parser.add_argument("top_report", help="report.json of the top's sign-off")
    parser.add_argument("--partition-supply", default="VDD",
                        help="the partition's own name of its supply, which is VDD_IBC at the top (default VDD)")
    arguments = parser.parse_args()

    try:
        partition_name, partition = read_drops(arguments.partition_report)
        top_name, top = read_drops(arguments.top_report)
    except ReportError as error:
        print(f"IR MARGIN FAIL: {error}")
        return 1

    failures = []
    rows = []
    for rail, partition_net, top_net in rails(arguments.partition_supply):
        figures = []
        for level, drops, net in (("partition", partition, partition_net), ("top", top, top_net)):
            if net is None:
                figures.append(None)
            elif net not in drops:
                failures.append(f"{rail}: the {level} report gives no drop for {net} "
                                f"(it gives {', '.join(sorted(drops))})")
                figures.append(None)
            else:
                figures.append(drops[net])
        total = sum(value for value in figures if value is not None)
        scaled = total * POWER_SCALE
        over = scaled > LIMIT_PCT
        if over:
            failures.append(f"{rail}: {scaled:.3f}% at {POWER_SCALE} times the power, over {LIMIT_PCT}%")
        rows.append((rail, figures, total, scaled, "OVER" if over else "ok"))

    print(f"Static drop per rail: {partition_name} from {arguments.partition_report}, "
          f"{top_name} from {arguments.top_report}")
    print(f"{'rail':<9}{'partition %':>13}{'top %':>10}{'sum %':>10}{'x' + str(POWER_SCALE) + ' %':>10}"
          f"{'limit %':>10}  verdict")
    for rail, (partition_drop, top_drop), total, scaled, verdict in rows:
        cells = ["-" if value is None else f"{value:.4f}" for value in (partition_drop, top_drop)]
        print(f"{rail:<9}{cells[0]:>13}{cells[1]:>10}{total:>10.4f}{scaled:>10.4f}{LIMIT_PCT:>10.2f}  {verdict}")

    if failures:
        for failure in failures:
            print(f"IR MARGIN FAIL: {failure}")
        return 1
    print("IR MARGIN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
