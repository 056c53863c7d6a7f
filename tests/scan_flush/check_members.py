"""usage: check_members.py NETLIST CHAINS

The flush sees only the registers on each chain's path. A scan register that the stitch left out
(SCD open or tied) would pass unseen, so every scan register of the netlist must be listed in the
chain file exactly once, and every listed name must be a scan register of the netlist.
"""

import re
import sys
from collections import Counter

# mux-D scan registers of sky130_fd_sc_hd: sdf*, sedf*
SCAN_MASTER = re.compile(r"sky130_fd_sc_hd__s(e)?df\w+")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def main():
    netlist, chains = sys.argv[1:3]
    with open(netlist) as file:
        scan = {name.lstrip("\\") for master, name in INSTANCE.findall(file.read())
                if SCAN_MASTER.fullmatch(master)}
    listed = []
    with open(chains) as file:
        for line in file:
            words = line.split()
            if words and not (len(words) == 4 and words[0] == "chain"):
                # the chain file escapes brackets as the database does; the netlist does not
                listed.append(re.sub(r"\\(.)", r"\1", words[0]))

    repeated = sorted(name for name, count in Counter(listed).items() if count > 1)
    unknown = sorted(set(listed) - scan)
    unlisted = sorted(scan - set(listed))
    print(f"members: {len(scan)} scan registers in the netlist, {len(listed)} listed, "
          f"{len(unlisted)} not listed, {len(unknown)} not scan registers of the netlist, {len(repeated)} repeated")
    for label, names in (("not listed", unlisted), ("not a scan register", unknown), ("repeated", repeated)):
        for name in names[:10]:
            print(f"ERROR: {label}: {name}")
    if not scan or unlisted or unknown or repeated:
        print("SCAN FLUSH FAIL: chain members")
        sys.exit(1)


if __name__ == "__main__":
    main()
