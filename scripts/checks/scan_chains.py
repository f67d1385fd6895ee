#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist
from used_list import read_used

BUFFER = re.compile(r"^(BUF|HB\d)x")
INVERTER = re.compile(r"^(INV|CKINVDC)x")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def follow_buffers(netlist, net):
    """The net behind any buffers and assigns, and the inversion on the way."""
    inverted = 0
    for _ in range(1000):
        if net in netlist.alias:
            net = netlist.alias[net]
            continue
        if net not in netlist.driver:
            return net, inverted, None
        instance, _pin = netlist.driver[net]
        if BUFFER.match(instance.cell):
            net = instance.pins.get("A", "")
        elif INVERTER.match(instance.cell):
            inverted ^= 1
            net = instance.pins.get("A", "")
        else:
            return net, inverted, instance
    raise RuntimeError("buffer loop at net %s" % net)


def trace_chain(netlist, index, flop_count):
    net = "scan_out[%d]" % index
    inverted = 0
    flops = []
    while True:
        net, flipped, instance = follow_buffers(netlist, net)
        inverted ^= flipped
        if net == "scan_in[%d]" % index:
            return flops, inverted
        if instance is None:
            raise RuntimeError("net %s has no driver" % net)
        if not SCAN_FLOP.match(instance.cell):
            raise RuntimeError("the path reaches %s (%s), not a scan flop" % (instance.name, instance.cell))
        enable, _, _ = follow_buffers(netlist, instance.pins.get("SE", ""))
        if enable != "scan_en":
            raise RuntimeError("%s has SE on %s, not scan_en" % (instance.name, enable or "nothing"))
        if len(flops) > flop_count:
            raise RuntimeError("the chain loops")
        flops.append(instance.name)
        inverted ^= 1
        net = instance.pins.get("SI", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rxcorr")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--lengths", help="table of the expected length of each chain")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells, which stay off the chains")
    parser.add_argument("--used", help="used-spare list; a listed spare flop must be on a chain")
    args = parser.parse_args()

    expected = {}
    if args.lengths:
        with open(args.lengths) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 2:
                    raise SystemExit("scan_chains: unreadable line in %s: %s" % (args.lengths, line.strip()))
                expected[int(fields[0])] = int(fields[1])
        if sorted(expected) != list(range(args.chains)):
            raise SystemExit("scan_chains: %s does not list chains 0 to %d" % (args.lengths, args.chains - 1))

    try:
        used = read_used(args.used) if args.used else []
    except ValueError as error:
        raise SystemExit("scan_chains: %s" % error)

    netlist = Netlist(args.netlist, args.top)
    spare_name = re.compile(r"^%s(\d+)_" % re.escape(args.spare_prefix))
    spare_groups = {spare_name.match(i.name).group(1) for i in netlist.instances if spare_name.match(i.name)}
    spares = {i.name for i in netlist.instances if spare_name.match(i.name)}
    spare_flops = [i.name for i in netlist.instances if SCAN_FLOP.match(i.cell) and spare_name.match(i.name)]
    used_flops = [name for name in spare_flops if name in used]
    free_flops = [name for name in spare_flops if name not in used]
    scan_flops = [i.name for i in netlist.instances if SCAN_FLOP.match(i.cell) and not spare_name.match(i.name)]
    other_flops = [i.name for i in netlist.instances if FLOP.match(i.cell) and not SCAN_FLOP.match(i.cell)
                   and not i.cell.startswith("ICG")]

    errors = []
    plusargs = []
    lengths = []
    chained = set()
    print("chain  length  inverted")
    for index in range(args.chains):
        try:
            flops, inverted = trace_chain(netlist, index, len(scan_flops) + len(spare_flops))
        except RuntimeError as error:
            errors.append("chain %d: %s" % (index, error))
            continue
        if not flops:
            errors.append("chain %d: scan_out is wired to scan_in with no scan flop" % index)
        chained.update(flops)
        lengths.append(len(flops))
        if expected and expected[index] != len(flops):
            errors.append("chain %d: %d flops, the table gives %d" % (index, len(flops), expected[index]))
        plusargs += ["+length%d=%d" % (index, len(flops)), "+invert%d=%d" % (index, inverted)]
        print("%5d  %6d  %8s" % (index, len(flops), "yes" if inverted else "no"))

    loose = [name for name in scan_flops if name not in chained]
    if loose:
        errors.append("%d scan flops are on no chain, such as %s" % (len(loose), loose[0]))

    # Spare flops are scan flops that stay off the chains, two a group, until
    # the used-spare list takes one into use. A used flop keeps its scan pins,
    # so it must be stitched into a chain like any other.
    for name in used:
        if name not in spares:
            errors.append("%s is in the used-spare list but is no spare in the netlist" % name)
    for name in used_flops:
        if name not in chained:
            errors.append("used spare flop %s is on no chain" % name)
    spares_chained = [name for name in free_flops if name in chained]
    if spares_chained:
        errors.append("%d spare flops are on a chain, such as %s" % (len(spares_chained), spares_chained[0]))
    if len(free_flops) != 2 * len(spare_groups) - len(used_flops):
        errors.append("%d spare flops left out of the chains, not twice the %d spare groups%s" % (
            len(free_flops), len(spare_groups), " less %d used" % len(used_flops) if used_flops else ""))
    print("spare groups %d, spare flops left out %d, used spare flops %d" % (
        len(spare_groups), len(free_flops), len(used_flops)))
    print("scan flops %d, on chains %d, other flops %d %s" % (
        len(scan_flops), len(chained), len(other_flops), " ".join(other_flops[:4])))
    if lengths:
        print("chain lengths %d to %d" % (min(lengths), max(lengths)))
        plusargs.append("+longest_chain=%d" % max(lengths))

    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    for error in errors:
        print("SCAN CHAIN ERROR " + error, file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
