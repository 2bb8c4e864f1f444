#!/usr/bin/env python3
"""Prints the supply figures of a sign-off run for the hand-off folder: peak power with its workload
window, and the static IR drop of each rail. A figure missing from the run's report fails."""

import json
import sys


def item_text(report, check, name):
    for item in report["checks"][check]["items"]:
        if item["name"] == name:
            return f'{item["status"]}: {item["text"]}'
    raise KeyError(f"{check}/{name}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_summary.py REPORT_JSON")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    try:
        figures = report["figures"]
        start = figures["bench_power_window_start_ns"]
        end = figures["bench_power_window_end_ns"]
        lines = [
            f'sign-off run: {report["name"]}, verdict {report["verdict"]}',
            f'peak power: {figures["power_mw"]:.1f} mW in the workload window {start:,.0f} to {end:,.0f} ns '
            f'({(end - start) / figures["period_clk_ns"]:,.0f} clk cycles)',
            f'  internal {figures["internal_power_mw"]:.1f} mW, switching {figures["switching_power_mw"]:.1f} mW, '
            f'leakage {figures["leakage_power_mw"]:.3f} mW; clock {figures["clock_power_mw"]:.1f} mW, '
            f'SRAMs {figures["macro_power_mw"]:.1f} mW',
            f'  {item_text(report, "power", "total")}',
            f'IR drop VDD: {item_text(report, "ir", "drop/VDD")}',
            f'IR drop VSS: {item_text(report, "ir", "drop/VSS")}',
        ]
    except KeyError as missing:
        sys.exit(f"FAIL the sign-off report has no figure {missing}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
