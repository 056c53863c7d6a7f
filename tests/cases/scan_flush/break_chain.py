"""usage: break_chain.py NETLIST CHAINS OUT swap CHAIN FIRST SECOND
       break_chain.py NETLIST CHAINS OUT cross CHAIN POSITION OTHER_CHAIN
       break_chain.py NETLIST CHAINS OUT open CHAIN POSITION
Positions count from 0 in shift order (scan_in first).

swap:  two registers of one chain exchange their SCD nets; the registers between them drop out of the
       chain into a loop, so the chain comes out shorter by the distance between them.
cross: one register's SCD is tied to the SCD net of a register in another chain; the chain then
       carries the other chain's stream from that point, and the other chain is unchanged.
open:  one register's SCD is left unconnected; four-state simulation then shows unknowns on scan_out.
"""

import re
import sys


def read_chains(path):
    chains = {}
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 4 and words[0] == "chain":
                current = chains.setdefault(int(words[1]), [])
            elif words:
                # the chain file escapes brackets as the database does; the netlist does not
                current.append(re.sub(r"\\(.)", r"\1", words[0]))
    return chains


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def scd_span(text, instance):
    """Start and end of the net inside .SCD( ) of one instance."""
    found = re.search(r"^\s*\S+\s+" + re.escape(verilog_name(instance).strip()) + r"\s+\(", text, re.M)
    if found is None:
        sys.exit(f"break_chain: instance {instance} not in the netlist")
    start = found.start()
    end = text.index(");", start)
    pin = re.compile(r"\.SCD\((.*?)\)(?=,|\s*\)|\s*$)", re.S).search(text, start, end + 1)
    if pin is None:
        sys.exit(f"break_chain: instance {instance} has no SCD connection")
    return pin.start(1), pin.end(1)


def main():
    netlist, chains_path, out, mode = sys.argv[1:5]
    numbers = [int(word) for word in sys.argv[5:]]
    chains = read_chains(chains_path)
    with open(netlist) as file:
        text = file.read()

    if mode == "swap":
        chain, first, second = numbers
        names = [chains[chain][first], chains[chain][second]]
        spans = [scd_span(text, name) for name in names]
        nets = [text[begin:end] for begin, end in spans]
        replacements = list(zip(spans, reversed(nets)))
        print(f"chain {chain}: SCD of registers {first} and {second} swapped; "
              f"expected length {len(chains[chain]) - (second - first)} of {len(chains[chain])}")
    elif mode == "cross":
        chain, position, other = numbers
        span = scd_span(text, chains[chain][position])
        other_span = scd_span(text, chains[other][position])
        replacements = [(span, text[other_span[0]:other_span[1]])]
        print(f"chain {chain}: SCD of register {position} tied to chain {other}'s register {position} input")
    elif mode == "open":
        chain, position = numbers[:2]
        replacements = [(scd_span(text, chains[chain][position]), "")]
        print(f"chain {chain}: SCD of register {position} left open")
    else:
        sys.exit(f"break_chain: mode {mode}, expected swap, cross or open")

    # edit from the end so that earlier offsets stay valid
    for (begin, end), net in sorted(replacements, reverse=True):
        print(f"  {text[begin:end].strip()} -> {net.strip()}")
        text = text[:begin] + net + text[end:]
    with open(out, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
