#!/usr/bin/env python3
"""Sign-off's parasitics of a routed level, where its run read the same layout"""

import argparse
import hashlib
import json
import os
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--run", help="the level's sign-off folder, SIGNOFF/LEVEL unless given")
    parser.add_argument("--layout", help="the routed DEF, build/LEVEL/final/final.def unless given")
    args = parser.parse_args()

    # Print the SPEF only where the run's report gives the final DEF's own SHA-256
    layout = args.layout or "build/%s/final/final.def" % args.level
    run = args.run or os.path.join(args.signoff, args.level)
    report = os.path.join(run, "report.json")
    spef = os.path.join(run, "parasitics", CORNERS[args.corner] + ".spef")
    if not (os.path.isfile(report) and os.path.isfile(spef) and os.path.isfile(layout)):
        return 0
    with open(report) as handle:
        judged = json.load(handle).get("inputs", {}).get(layout)
    with open(layout, "rb") as handle:
        digest = hashlib.sha256()
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if judged == digest.hexdigest():
        print(spef)
    return 0


if __name__ == "__main__":
    sys.exit(main())
