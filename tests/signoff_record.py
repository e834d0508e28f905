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


def read_rows(report_path):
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
        sys.exit(f"record: {report_path} has no figure for {', '.join(missing)}")
    return [[report["name"], name, f"{figures[name]:g}"] for name in MAIN_FIGURES]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: signoff_record.py OUTPUT_CSV REPORT_JSON...")
    output_path = sys.argv[1]
    rows = []
    for report_path in sys.argv[2:]:
        rows.extend(read_rows(report_path))

    # Write the table in the record check's format
    with open(output_path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)
    print(f"record: wrote {len(rows)} figures to {output_path}")


if __name__ == "__main__":
    main()
