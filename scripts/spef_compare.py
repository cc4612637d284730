#!/usr/bin/env python3
"""Compare two extractions of one layout net by net."""

import argparse
import sys


def read_spef(path):
    """Per net: total capacitance (fF), resistance (ohm), coupling (fF) and its pins."""
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = None
            elif key == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                net = nets[name] = {"cap": float(words[2]) * 1000.0, "res": 0.0, "coupling": 0.0, "pins": set()}
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "map" and key.startswith("*"):
                names[key] = words[1]
            elif net is None:
                continue
            elif section == "*CONN" and key in ("*I", "*P"):
                pin = words[1]
                if ":" in pin:
                    instance, terminal = pin.rsplit(":", 1)
                    pin = names.get(instance, instance).replace("\\", "") + ":" + terminal
                else:
                    pin = names.get(pin, pin).replace("\\", "")
                net["pins"].add(pin)
            elif section == "*RES":
                net["res"] += float(words[3])
            elif section == "*CAP" and len(words) == 4:
                net["coupling"] += float(words[3]) * 1000.0
    if not nets:
        sys.exit(f"{path}: no nets read")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="the flow's SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF of the same layout")
    parser.add_argument("--base", help="the base layout's SPEF: nets whose pins differ from it are compared")
    parser.add_argument("--nets", help="file of net names to compare, one a line")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--label", default="nets")
    args = parser.parse_args()

    flow = read_spef(args.flow)
    signoff = read_spef(args.signoff)
    chosen = set()
    if args.base:
        base = read_spef(args.base)
        chosen |= {name for name, net in flow.items() if name not in base or base[name]["pins"] != net["pins"]}
    if args.nets:
        with open(args.nets) as stream:
            chosen |= {line.split()[0] for line in stream if line.strip()}
    if not args.base and not args.nets:
        chosen = set(flow) & set(signoff)
        print(f"{len(set(flow) ^ set(signoff))} nets are in one extraction only")
    missing = sorted(name for name in chosen if name not in flow or name not in signoff)
    if missing:
        sys.exit(f"{len(missing)} nets are in one extraction only, first {missing[0]}")

    rows = []
    for name in chosen:
        ours, theirs = flow[name], signoff[name]
        rows.append((name, ours["cap"], theirs["cap"], ours["res"], theirs["res"], ours["coupling"], theirs["coupling"]))
    print(f"{args.label}: {len(rows)}")
    header = f"{'net':<48} {'C flow':>8} {'C sign':>8} {'dC fF':>7} {'R flow':>8} {'R sign':>8} {'dR ohm':>8}"
    for title, index in (("by capacitance", 2), ("by resistance", 4)):
        print(f"\nworst {args.top} {title}\n{header}")
        for row in sorted(rows, key=lambda row: -abs(row[index] - row[index - 1]))[: args.top]:
            name, cap, cap_signoff, res, res_signoff = row[:5]
            print(f"{name[-48:]:<48} {cap:8.3f} {cap_signoff:8.3f} {cap_signoff - cap:7.3f} {res:8.1f} {res_signoff:8.1f} {res_signoff - res:8.1f}")
    cap = sum(row[1] for row in rows)
    cap_signoff = sum(row[2] for row in rows)
    res = sum(row[3] for row in rows)
    res_signoff = sum(row[4] for row in rows)
    coupling = sum(row[5] for row in rows)
    coupling_signoff = sum(row[6] for row in rows)
    print(f"\nsums over {len(rows)} {args.label}")
    print(f"capacitance  flow {cap:10.2f} fF  sign-off {cap_signoff:10.2f} fF  ratio {cap_signoff / cap:.3f}")
    print(f"coupling     flow {coupling:10.2f} fF  sign-off {coupling_signoff:10.2f} fF")
    print(f"resistance   flow {res:10.1f} ohm sign-off {res_signoff:10.1f} ohm ratio {res_signoff / res:.3f}")


if __name__ == "__main__":
    main()
