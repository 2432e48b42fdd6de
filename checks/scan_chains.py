import argparse
import fnmatch
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
FIRST_STAGE = "u_*synchronizer.first_stage*"


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Tracer:
    def __init__(self, design):
        self.design = design
        self.clock_of = {}

    def master(self, instance):
        return self.design.instances[instance].master

    def back(self, bit):
        """Follows a scan input back through buffers, inverters and latches to what launches it."""
        inversions = 0
        latches = []
        for _ in range(10000):
            driver = self.design.drivers.get(bit)
            if driver is None:
                return ("undriven", bit), inversions, latches
            instance, pin = driver
            if instance == "port":
                return ("port", pin), inversions, latches
            if instance == "assign":
                if netlist.is_constant(pin):
                    return ("constant", bit), inversions, latches
                bit = pin
                continue
            master = self.master(instance)
            if BUFFER.match(master):
                bit = self.design.pin_bit(instance, "A")
            elif INVERTER.match(master):
                inversions += 1
                bit = self.design.pin_bit(instance, "A")
            elif LATCH.match(master) and pin == "Q":
                latches.append(instance)
                bit = self.design.pin_bit(instance, "D")
            elif SCAN_FLOP.match(master) and pin == "QN":
                return ("flop", instance), inversions, latches
            else:
                return ("cell", f"{plain(instance)} ({master}/{pin})"), inversions, latches
            if bit is None:
                return ("open", f"{plain(instance)} ({master})"), inversions, latches
        return ("loop", bit), inversions, latches

    def clock(self, instance):
        """The clock port behind an instance's CLK pin, through the clock tree."""
        if instance in self.clock_of:
            return self.clock_of[instance]
        bit = self.design.pin_bit(instance, "CLK")
        result = None
        for _ in range(1000):
            if bit is None:
                result = "unclocked"
                break
            driver = self.design.drivers.get(bit)
            if driver is None:
                result = "unclocked"
                break
            source, pin = driver
            if source == "port":
                result = pin
                break
            if source == "assign":
                bit = None if netlist.is_constant(pin) else pin
                continue
            master = self.master(source)
            if BUFFER.match(master) or INVERTER.match(master):
                bit = self.design.pin_bit(source, "A")
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                bit = self.design.pin_bit(source, "CLK")
            else:
                result = f"{plain(source)} ({master})"
                break
        self.clock_of[instance] = result or "loop"
        return self.clock_of[instance]


def check(path, chain_count, limit, plusargs):
    design = netlist.Netlist(path)
    design.connect(netlist.kit_library())
    tracer = Tracer(design)
    problems = []
    chains = []

    # PORTS
    for port in ("scan_in", "scan_out"):
        bits = design.bits_of(port) if port in design.ports else []
        if len(bits) != chain_count:
            problems.append(f"{port} has {len(bits)} bits, {chain_count} chains are wanted")

    # CHAINS, TRACED BACK FROM EACH OUTPUT
    owner = {}
    for index in range(chain_count):
        output = f"scan_out[{index}]"
        # Entries run from scan_out towards scan_in: (flop, inversions and latches after it).
        entries = []
        inversions = 0
        latches_after = []
        source, count, latches = tracer.back(output)
        start = None
        visited = set()
        while True:
            inversions += count
            kind, what = source
            if kind == "flop":
                if what in visited:
                    problems.append(f"chain {index} loops at {plain(what)}")
                    break
                visited.add(what)
                entries.append((what, latches))
                if what in owner and owner[what] != index:
                    problems.append(f"flop {plain(what)} is on chains {owner[what]} and {index}")
                owner.setdefault(what, index)
                inversions += 1
                si = design.pin_bit(what, "SI")
                if si is None:
                    problems.append(f"chain {index} breaks at {plain(what)}, whose SI is open or tied")
                    break
                source, count, latches = tracer.back(si)
            elif kind == "port":
                start = what
                entries.append((None, latches))
                break
            else:
                problems.append(f"chain {index} breaks: {output} traces back to a {kind} {plain(what)}")
                break
        if start is None:
            chains.append(None)
            continue
        if start != f"scan_in[{index}]":
            problems.append(f"chain {index} runs from {start}, not from scan_in[{index}]")

        # Forward order from scan_in: each flop with the latches between it and the one before.
        flops = [flop for flop, latches in reversed(entries[:-1])]
        between = [latches for flop, latches in reversed(entries[1:])]
        if not flops:
            problems.append(f"chain {index} holds no flop")
            chains.append(None)
            continue
        if len(flops) > limit:
            problems.append(f"chain {index} holds {len(flops)} flops, over {limit}")

        # DOMAINS
        domains = [tracer.clock(flops[0])]
        change = None
        for position in range(1, len(flops)):
            upstream = tracer.clock(flops[position - 1])
            downstream = tracer.clock(flops[position])
            if upstream == downstream:
                continue
            domains.append(downstream)
            latches = between[position]
            if not latches:
                problems.append(f"chain {index} changes from {upstream} to {downstream} at {plain(flops[position])} "
                                f"without a lockup latch")
            else:
                latch_clock = tracer.clock(latches[0])
                if latch_clock != upstream:
                    problems.append(f"chain {index}: lockup latch {plain(latches[0])} is clocked by {latch_clock}, "
                                    f"not by the launching {upstream}")
                change = plain(latches[0])
        if len(domains) > 2:
            problems.append(f"chain {index} changes domain {len(domains) - 1} times")
        for domain in domains:
            if domain not in design.ports:
                problems.append(f"chain {index} has a flop clocked from {domain}, not from a clock port")

        # END OF CHAIN
        last = plain(flops[-1])
        if fnmatch.fnmatchcase(last, FIRST_STAGE):
            problems.append(f"chain {index} ends on the synchronizer first stage {last}")

        chains.append({"flops": flops, "domains": domains, "change": change, "invert": inversions % 2})

    # COVERAGE OF THE SCAN FLOPS
    scan_flops = [name for name, instance in design.instances.items() if SCAN_FLOP.match(instance.master)]
    missing = [name for name in scan_flops if name not in owner]
    if missing:
        problems.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, such as {plain(missing[0])}")
    other_flops = [name for name, instance in design.instances.items()
                   if re.match(r"^(DFF|SDFL|ASYNC)", instance.master)]

    # REPORT
    for index, chain in enumerate(chains):
        if chain is None:
            print(f"chain {index}: broken")
            continue
        domains = " to ".join(chain["domains"])
        through = f" through {chain['change']}" if chain["change"] else ""
        print(f"chain {index}: {len(chain['flops'])} flops, {domains}{through}, "
              f"{'inverted' if chain['invert'] else 'not inverted'} at scan_out, last {plain(chain['flops'][-1])}")
    if other_flops:
        print(f"note: {len(other_flops)} flops are not scan flops and are not judged, such as {plain(other_flops[0])}")
    for problem in problems:
        print(f"scan chains: {problem}")

    if plusargs:
        with open(plusargs, "w") as output:
            words = [f"+chains={chain_count}"]
            for index, chain in enumerate(chains):
                if chain:
                    words += [f"+length{index}={len(chain['flops'])}", f"+invert{index}={chain['invert']}"]
            output.write(" ".join(words) + "\n")

    lengths = [len(chain["flops"]) for chain in chains if chain]
    longest = max(lengths) if lengths else 0
    if problems:
        count = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}"
        print(f"check-scan-chains: FAIL {count}, first: {problems[0]} ({path})")
        return 1
    print(f"check-scan-chains: PASS {chain_count} chains, {len(scan_flops)} scan flops, longest {longest} "
          f"of at most {limit} ({path})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--limit", type=int, default=1000)
    parser.add_argument("--plusargs")
    arguments = parser.parse_args()
    try:
        return check(arguments.netlist, arguments.chains, arguments.limit, arguments.plusargs)
    except (netlist.NetlistError, OSError) as error:
        print(f"check-scan-chains: FAIL cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
