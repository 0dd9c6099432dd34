#!/usr/bin/env python3
"""Run figures from a sign-off report"""

import argparse
import json
import sys


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def need(mapping, key, where):
    if key not in mapping:
        raise SystemExit(f"run_figures: no {key} in {where}")
    return mapping[key]


def items(report, check, prefix=""):
    found = [item for item in need(need(report, "checks", "the report"), check, "the checks").get("items", [])
             if item["name"].startswith(prefix)]
    if not found:
        raise SystemExit(f"run_figures: no {prefix or 'item'} in the {check} check")
    return [(item["name"], item["status"], item["text"]) for item in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a signoff run")
    parser.add_argument("--run", required=True, help="run name for the captions")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"run_figures: cannot read {arguments.report}: {error}")
    figures = need(report, "figures", "the report")
    checks = need(report, "checks", "the report")
    run = arguments.run
    print(f"run_figures: {arguments.report}, verdict {need(report, 'verdict', 'the report')}", file=sys.stderr)

    # verdict and checks
    print(f"Sign-off of run {run}: {report['verdict']}.\n")
    print(table(["Check", "Result"], [(name, checks[name]["status"]) for name in checks]))
    print()

    # slack and clocks
    print(f"Slack, clocks and supply of run {run}:\n")
    rows = items(report, "slack", "setup/") + items(report, "slack", "hold/")
    rows += items(report, "clocks", "port_skew/") + items(report, "clocks", "slew/")
    rows += items(report, "ir", "drop/")
    print(table(["Item", "Result", "Figure"], rows))
    print()

    # clock insertion delay
    print(f"Clock insertion delay (mean register arrival, functional mode) of run {run}:\n")
    rows = []
    for clock in ("clk_core", "clk_recon"):
        row = [f"``{clock}``"]
        for corner in ("SS", "TT", "FF"):
            value = need(figures, f"clock_arrival_{clock}_func_{corner}_ns", "the figures")
            row.append(f"{value * 1000:.0f} ps")
        rows.append(row)
    print(table(["Clock", "SS", "TT", "FF"], rows))
    print()

    # power
    print(f"Power on the workload at TT of run {run}:\n")
    names = [("Total", "power_mw"), ("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"),
             ("Leakage", "leakage_power_mw"), ("Clock tree", "clock_power_mw"),
             ("Registers", "sequential_power_mw"), ("Logic", "combinational_power_mw"),
             ("SRAM macros", "macro_power_mw")]
    rows = [(label, f"{need(figures, key, 'the figures'):.2f} mW") for label, key in names]
    rows.append(("Workload length", f"{need(figures, 'workload_ns', 'the figures') / 1000:.2f} us"))
    rows.append(("Workload energy", f"{need(figures, 'workload_energy_nj', 'the figures'):.0f} nJ"))
    print(table(["Figure", "Value"], rows))
    print()

    # outline
    print(f"Die area of run {run}: {need(figures, 'die_area_um2', 'the figures'):,.0f} um2 "
          f"({need(figures, 'die_width_um', 'the figures'):.3f} x {need(figures, 'die_height_um', 'the figures'):.3f} um).")


if __name__ == "__main__":
    main()
