#!/usr/bin/env python3
"""Clock procedure on several placements: insertion and skew of core_clk from the clock reports of each
placement's tree stage and routed block, the clock network's power at TT with every gate open from each routed
block's clock power report (a figure with no bar), and the release bars on them (each routed tree within the cap
at SS, and the spread of insertion over the placements).

usage: clock_placements.py TABLE NAME:FOLDER:CHANGE ...
Bars from the environment: CLOCK_PLACEMENT_CAP (ps, 330) and CLOCK_PLACEMENT_SPREAD (ps, 20).
"""
import os
import re
import sys

FLOPS = re.compile(r"^(SS|FF) core_clk flops\n\s+\d+ flops, earliest [-\d.]+ ps, latest \(insertion\) ([-\d.]+) ps"
                   r" \(limit \d+\), mean [-\d.]+, skew ([-\d.]+) ps", re.M)
VERDICT = re.compile(r"^clock report: (PASS|FAIL)$", re.M)


def read_report(folder):
    report = os.path.join(folder, "clock.rpt")
    log = os.path.join(folder, "clock_report.log")
    for path in (report, log):
        if not os.path.isfile(path):
            sys.exit(f"clock placements: no {path}")
    figures = {corner: (float(insertion), float(skew))
               for corner, insertion, skew in FLOPS.findall(open(report).read())}
    if set(figures) != {"SS", "FF"}:
        sys.exit(f"clock placements: {report} gives core_clk flops at {sorted(figures) or 'no corner'}, not SS and FF")
    verdicts = VERDICT.findall(open(log).read())
    if len(verdicts) != 1:
        sys.exit(f"clock placements: {log} has {len(verdicts)} closing lines")
    return figures, verdicts[0]


CLOCK_GROUP = re.compile(r"^\s+Clock group\s+([\d.]+)$", re.M)


def read_power(folder):
    """The clock group with every gate open, the first such line of the clock power report"""
    log = os.path.join(folder, "clock_power.log")
    if not os.path.isfile(log):
        sys.exit(f"clock placements: no {log}")
    found = CLOCK_GROUP.findall(open(log).read())
    if not found:
        sys.exit(f"clock placements: {log} gives no clock group")
    return float(found[0])


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    cap = float(os.environ.get("CLOCK_PLACEMENT_CAP", "330"))
    spread_bar = float(os.environ.get("CLOCK_PLACEMENT_SPREAD", "20"))
    rows = []
    for item in sys.argv[2:]:
        name, folder, change = item.split(":", 2)
        tree, tree_verdict = read_report(os.path.join(folder, "cts"))
        routed, routed_verdict = read_report(os.path.join(folder, "final"))
        power = read_power(os.path.join(folder, "final"))
        rows.append((name, change, tree, tree_verdict, routed, routed_verdict, power))

    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Placement", "     - Change", "     - Tree stage, SS / FF: insertion, skew (ps)",
             "     - Routed, SS / FF: insertion, skew (ps)", "     - Clock report, tree / routed",
             "     - Clock network at TT, every gate open (mW)"]
    for name, change, tree, tree_verdict, routed, routed_verdict, power in rows:
        def cell(figures):
            return " / ".join(f"{figures[c][0]:.1f}, {figures[c][1]:.1f}" for c in ("SS", "FF"))
        lines += [f"   * - {name}", f"     - {change}", f"     - {cell(tree)}", f"     - {cell(routed)}",
                  f"     - {tree_verdict} / {routed_verdict}", f"     - {power:.3f}"]

    failures = []
    for stage, index in (("tree stage", 2), ("routed", 4)):
        values = [row[index]["SS"][0] for row in rows]
        spread = max(values) - min(values)
        lines.append("")
        lines.append(f"{stage}: insertion at SS {min(values):.1f} to {max(values):.1f} ps, spread {spread:.1f} ps "
                     f"(bars: each at most {cap:.0f}, spread at most {spread_bar:.0f})")
        for row, value in zip(rows, values):
            if value > cap:
                failures.append(f"{stage} {row[0]} insertion {value:.1f} ps over {cap:.0f}")
        if spread > spread_bar:
            failures.append(f"{stage} spread {spread:.1f} ps over {spread_bar:.0f}")
    for row in rows:
        if row[5] != "PASS":
            failures.append(f"routed clock report of {row[0]} failed")

    with open(sys.argv[1], "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print("clock placements: FAIL, " + "; ".join(failures))
        sys.exit(1)
    print("clock placements: PASS")


if __name__ == "__main__":
    main()
