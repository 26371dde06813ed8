import json
import os
import sys

# the specification's clock period and the share of it that the ECO may cost
PERIOD_NS = 0.9434
ALLOWED_SHARE = 0.02
FIGURES = ["setup_slack_func_SS_ns", "setup_slack_shift_SS_ns", "hold_slack_func_FF_ns", "hold_slack_shift_FF_ns"]
START_DATABASE = "build/bev_fuser/final.odb"


class Unusable(Exception):
    pass


def read_report(path):
    if not os.path.exists(path):
        raise Unusable(f"no report {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unusable(f"{path}: {error}")
    if "slack" in report.get("not_run", []):
        raise Unusable(f"{path}: the slack check was not run")
    status = report.get("checks", {}).get("slack", {}).get("status")
    if status not in ("pass", "fail"):
        raise Unusable(f"{path}: the slack check is {status or 'missing'}")
    figures = {}
    for name in FIGURES:
        value = report.get("figures", {}).get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if value is None:
            raise Unusable(f"{path}: no {name} figure")
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Unusable(f"{path}: {name} is '{value}'")
        figures[name] = float(value)
    return report, figures


def main():
    if len(sys.argv) != 3:
        print("usage: round_even_slack.py REVISION_1_REPORT REVISION_2_REPORT")
        return 2
    base_path, revised_path = sys.argv[1:]
    try:
        base, base_figures = read_report(base_path)
        revised, revised_figures = read_report(revised_path)
    except Unusable as error:
        print(f"FAIL: {error}")
        return 1

    # Both runs must judge the same top, revision 2 starting from the routed revision 1
    # that the other report signed off.
    if base.get("name") == revised.get("name"):
        print(f"FAIL: both reports are runs of {base.get('name')}")
        return 1
    if base.get("top") != revised.get("top"):
        print(f"FAIL: the reports time the tops {base.get('top')} and {revised.get('top')}")
        return 1
    start = [report.get("inputs", {}).get(START_DATABASE) for report in (base, revised)]
    if None in start:
        missing = base_path if start[0] is None else revised_path
        print(f"FAIL: {missing} gives no digest of {START_DATABASE}")
        return 1
    if start[0] != start[1]:
        print(f"FAIL: the reports were run on different {START_DATABASE}, so they are not of the same build")
        return 1

    allowed = ALLOWED_SHARE * PERIOD_NS
    failures = []
    print(f"{'figure':26s} {'revision 1':>11s} {'revision 2':>11s} {'change':>9s} {'least allowed':>14s}")
    for name in FIGURES:
        old, new = base_figures[name], revised_figures[name]
        floor = old - allowed
        print(f"{name:26s} {old * 1000:+8.1f} ps {new * 1000:+8.1f} ps {(new - old) * 1000:+6.1f} ps {floor * 1000:+11.1f} ps")
        if new < floor:
            failures.append(f"{name} of revision 2 is {new * 1000:+.1f} ps, {(old - new) * 1000:.1f} ps below"
                            f" revision 1's {old * 1000:+.1f} ps, more than the {allowed * 1000:.1f} ps allowed")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: every slack of revision 2 within {allowed * 1000:.1f} ps ({ALLOWED_SHARE:.0%} of the"
          f" {PERIOD_NS * 1000:.1f} ps period) of revision 1's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
