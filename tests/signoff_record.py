#!/usr/bin/env python3
# Run record from a sign-off report

import csv
import json
import sys

# Figures that the record check compares
MAIN_FIGURES = [
    "bench_latency_cycles",
    "bench_line_rate_pct",
    "cell_area_um2",
    "core_area_um2",
    "die_area_um2",
    "excepted_endpoints",
    "exceptions",
    "hold_slack_ns",
    "max_delays_ns",
    "period_ns",
    "power_mw",
    "setup_slack_ns",
    "synth_cells",
    "timed_endpoints",
    "wire_length_um",
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: signoff_record.py REPORT_JSON OUTPUT_CSV")
    report_path, output_path = sys.argv[1], sys.argv[2]

    # Read the report of a whole run
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    print(f"record: {report_path} gives {verdict} for {report.get('name')}")
    if verdict not in ("PASS", "FAIL", "OPEN") or report.get("not_run"):
        sys.exit(f"record: {report_path} is not a whole run (verdict {verdict}, not run: {report.get('not_run')})")

    # Take every main figure, and fail on one that is missing
    figures = report.get("figures", {})
    missing = [name for name in MAIN_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        sys.exit(f"record: the report has no figure for {', '.join(missing)}")

    # Write the table in the record check's format
    with open(output_path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        for name in MAIN_FIGURES:
            writer.writerow([report["name"], name, f"{figures[name]:g}"])
    print(f"record: wrote {len(MAIN_FIGURES)} figures to {output_path}")


if __name__ == "__main__":
    main()
