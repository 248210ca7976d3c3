#!/usr/bin/env python3
# Frozen table's removed cells

import argparse
import re
import sys

BEGIN = "# Cells that the patch removes, written by scripts/eco_except.py (make eco-except) from the patch"
END = "# End of the removed cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="removed.txt of the netlist patch")
    parser.add_argument("--config", required=True, help="the ECO's sign-off configuration")
    parser.add_argument("--check", action="store_true", help="only compare the list in the configuration")
    arguments = parser.parse_args()

    names = [line.split("\t")[0] for line in open(arguments.removed).read().split("\n") if line.strip()]
    lines = [BEGIN, "except = ["]
    for start in range(0, len(names), 8):
        chunk = ", ".join(f'"{name}"' for name in names[start:start + 8])
        lines.append(f"    {chunk},")
    lines.append("]")
    lines.append(END)
    block = "\n".join(lines)

    text = open(arguments.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        # Write a first list at the end of the frozen table
        table = re.search(r"^\[frozen\][ \t]*\n(.*?)(?=^\[|\Z)", text, re.S | re.M)
        if arguments.check or not table or re.search(r"^except\s*=", table.group(1), re.M):
            print(f"eco_except: FAIL {arguments.config} has no list of removed cells between the markers")
            return 1
        body = table.group(1).rstrip("\n")
        end = table.start(1) + len(body)
        text = text[:end] + ("\n" + block if body else block + "\n") + text[end:]
    if arguments.check:
        if pattern.search(text).group(0) != block:
            print(f"eco_except: FAIL the removed cells in {arguments.config} differ from the patch's "
                  f"{len(names)}; run make eco-except")
            return 1
        print(f"eco_except: PASS {arguments.config} lists the patch's {len(names)} removed cells")
        return 0
    with open(arguments.config, "w") as handle:
        handle.write(pattern.sub(lambda match: block, text))
    print(f"eco_except: wrote {len(names)} removed cells into {arguments.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
