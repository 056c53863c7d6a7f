#!/usr/bin/env python3
import re
import sys

# the kit's LEF has no antenna values, so the flow's antenna repair sees no gate behind an SRAM input
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"
INPUT = re.compile(r"^(\s*)DIRECTION INPUT ;\s*$")


def main(source, target):
    out = []
    added = 0
    with open(source) as f:
        for line in f:
            out.append(line)
            match = INPUT.match(line)
            if match:
                out.append(f"{match.group(1)}{GATE_AREA}\n")
                added += 1
    if added == 0:
        sys.exit(f"{source}: no input pin found")
    with open(target, "w") as f:
        f.writelines(out)
    print(f"{target}: antenna gate area on {added} input pins")


if __name__ == "__main__":
    main(*sys.argv[1:])
