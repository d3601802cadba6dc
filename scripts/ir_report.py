#!/usr/bin/env python3
# Static IR drop per rail
"""Reads the per-net solver logs of a sign-off run and reports each rail's worst static drop.

Usage: ir_report.py SIGNOFF_OUT [LIMIT_PCT]   (exit 1 on a rail over the limit, a missing net or an unread log)
"""
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def main():
    out = Path(sys.argv[1])
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else 3.0
    failed = False
    for rail in RAILS:
        log = out / "ir" / f"{rail}.log"
        if not log.is_file():
            print(f"FAIL: {rail}: no solver log at {log}")
            failed = True
            continue
        text = log.read_text(errors="replace")
        drop = re.search(r"Worstcase IR drop:\s*([0-9.eE+-]+)\s*V", text)
        share = re.search(r"Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", text)
        if not (drop and share):
            print(f"FAIL: {rail}: the solver log has no drop figures")
            failed = True
            continue
        percent = float(share.group(1))
        verdict = "PASS" if percent <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}: {rail}: worst drop {float(drop.group(1)) * 1000:.1f} mV, "
              f"{percent:.2f}% of the supply (limit {limit}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
