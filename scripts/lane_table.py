"""Writes the per-lane pin window table of doc/integration.rst from the report txs_lane_window.txt.

Usage: python3 scripts/lane_table.py VIEWS/txs_lane_window.txt doc/integration.rst RUN

The table follows the paragraph that ends "On the routed database of run RUN:" in the section on the
PIPE lanes; that sentence is rewritten to name RUN. The rest of the document is left as it is.
"""

import re
import sys
from pathlib import Path

ROW = re.compile(
    r"(\d)\s+(SS|FF)\s+([\d.]+)-([\d.]+)\s+(-?[\d.]+)\s+(\S+)\s+(-?[\d.]+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)"
)
LEAD = re.compile(r"uncertainty\. On the routed database of run (\S+):\n")
HEADER = ["Lane", "Corner", "Clock latency (ps)", "Earliest t", "Earliest pin", "Latest t", "Latest pin",
          "Setup margin", "Hold margin"]


def fail(message):
    print(f"lane table: FAIL: {message}")
    sys.exit(1)


def read_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows, header_seen = [], False
    for line in path.read_text().splitlines():
        if line.startswith("lane ") and "corner" in line:
            header_seen = True
        elif header_seen and line.strip() and not line.startswith(("All lanes", "Lane pin window")):
            match = ROW.fullmatch(line.strip())
            if not match and re.match(r"\d\s", line):
                fail(f"unparsed row in {path}: {line}")
            if match:
                rows.append(match.groups())
    if not header_seen:
        fail(f"{path} has no table header")
    if sorted((row[1], int(row[0])) for row in rows) != [(c, n) for c in ("FF", "SS") for n in range(4)]:
        fail(f"{path} does not hold lanes 0 to 3 at SS and FF once each")
    return sorted(rows, key=lambda row: (row[1] != "SS", int(row[0])))


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 6 6 12 10 22 10 22 6 6", ""]
    lines.append("   * - " + "\n     - ".join(HEADER))
    for lane, corner, low, high, earliest, earliest_pin, latest, latest_pin, setup, hold, _ in rows:
        cells = [lane, corner, f"{low} to {high}", earliest, f"``{earliest_pin}``", latest, f"``{latest_pin}``",
                 setup, hold]
        lines.append("   * - " + "\n     - ".join(cells))
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4:
        fail("usage: lane_table.py REPORT DOCUMENT RUN")
    report, document, run = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    rows = read_report(report)
    text = document.read_text()
    lead = LEAD.search(text)
    if not lead:
        fail(f"{document} has no paragraph that leads into the pin window table")
    start = text.index(".. list-table::", lead.end())
    if text[lead.end():start].strip():
        fail(f"{document} has text between the lead paragraph and the table")
    # The table ends at the first line after its directive that is neither blank nor indented.
    end, position = None, start
    for number, line in enumerate(text[start:].splitlines(keepends=True)):
        if number and line.strip() and not line.startswith("   "):
            end = position
            break
        position += len(line)
    if end is None:
        fail(f"{document} ends inside the pin window table")
    new = (text[:lead.start()] + f"uncertainty. On the routed database of run {run}:\n\n" + table(rows) + "\n"
           + text[end:])
    document.write_text(new)
    print(f"lane table: {len(rows)} rows from {report} written into {document} for run {run}")


if __name__ == "__main__":
    main()
