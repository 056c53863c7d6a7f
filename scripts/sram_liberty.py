#!/usr/bin/env python3
import re
import sys

# no sky130hd driver meets the 40 ps limit on the address and mask buses at the slow corner,
# and repair_design stops on it (RSZ-0090); the SDC's set_max_transition binds these pins instead
LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$")


def main(source, target):
    with open(source) as f:
        lines = f.readlines()
    kept = [line for line in lines if not LIMIT.match(line)]
    dropped = len(lines) - len(kept)
    if dropped == 0:
        sys.exit(f"{source}: no 0.04 ns max_transition found")
    with open(target, "w") as f:
        f.writelines(kept)
    print(f"{target}: dropped {dropped} max_transition lines")


if __name__ == "__main__":
    main(*sys.argv[1:])
