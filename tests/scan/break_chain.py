#!/usr/bin/env python3
"""Copy of a netlist with one scan link cut, two links swapped or two flops exchanged on their chains,
as a bad input for the scan shift simulation"""

import argparse
import re
import sys
from pathlib import Path


def si_span(text, flop):
    """Start and end of the SI connection's net in the statement that instantiates flop"""
    head = re.search(r"\s\\?" + re.escape(flop) + r"\s*\(", text)
    if not head:
        raise SystemExit(f"break_chain: no instance {flop}")
    end = text.index(";", head.end())
    link = re.compile(r"\.SI\(([^()]*)\)").search(text, head.end(), end)
    if not link:
        raise SystemExit(f"break_chain: {flop} has no SI connection")
    return link.start(1), link.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--cut", metavar="FLOP", help="tie the flop's SI low")
    group.add_argument("--swap", nargs=2, metavar="FLOP", help="exchange the two flops' SI nets")
    group.add_argument("--exchange", nargs=2, metavar="FLOP",
                       help="exchange the two flops' places on the chains, which keeps every length")
    parser.add_argument("--order", help="the level's scan_chains.txt, for --exchange")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    if arguments.cut:
        start, end = si_span(text, arguments.cut)
        print(f"break_chain: {arguments.cut} SI {text[start:end]} -> 1'b0")
        text = text[:start] + "1'b0" + text[end:]
    elif arguments.exchange:
        if not arguments.order:
            raise SystemExit("break_chain: --exchange needs --order")
        chains = {}
        for line in Path(arguments.order).read_text().splitlines():
            module, chain, flop = line.split()
            chains.setdefault(chain, []).append(flop)
        following = {}
        for flops in chains.values():
            following.update(zip(flops, flops[1:]))
        first, second = arguments.exchange
        if first not in following or second not in following:
            raise SystemExit("break_chain: each flop to exchange needs a flop after it on its chain")
        # Each flop takes the other's SI, and each successor the other's output
        text = swap_links(text, first, second)
        text = swap_links(text, following[first], following[second])
    else:
        text = swap_links(text, *arguments.swap)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)


def swap_links(text, first, second):
    spans = sorted((si_span(text, flop) for flop in (first, second)), reverse=True)
    (late_start, late_end), (early_start, early_end) = spans
    late, early = text[late_start:late_end], text[early_start:early_end]
    print(f"break_chain: SI nets {early} and {late} exchanged between {first} and {second}")
    return text[:early_start] + late + text[early_end:late_start] + early + text[late_end:]


if __name__ == "__main__":
    sys.exit(main())
