import argparse
import re
import sys

CHECK = "check-handoff-sequence"
HEADER = ["step", "request", "response", "times", "packet"]
HEX_BYTE = re.compile(r"^[0-9a-f]{2}$")
BIT_PATTERN = re.compile(r"^[01x]{8}$")
STAR = "0 or more"
RING_LINE = re.compile(r"^RING (REQUEST|RESPONSE) (\d+) (\d+)((?: [0-9a-f]{2})*)$")


class CheckError(Exception):
    pass


def byte_set(field, where):
    """The byte values that one field of the list allows: two hex digits, -- for any, or bits 7 to 0 with x."""
    if field == "--":
        return frozenset(range(256))
    if HEX_BYTE.match(field):
        return frozenset([int(field, 16)])
    if BIT_PATTERN.match(field):
        return frozenset(value for value in range(256)
                         if all(bit == "x" or int(bit) == (value >> (7 - i)) & 1 for i, bit in enumerate(field)))
    raise CheckError(f"cannot run, {where}: byte field '{field}' is not two hex digits, -- or eight bits")


class Line:
    def __init__(self, number, text):
        self.number = number
        columns = re.split(r"\s{2,}", text.strip())
        if len(columns) != len(HEADER):
            raise CheckError(f"cannot run, list line {number}: {len(columns)} columns, not {len(HEADER)}: "
                             f"'{text.strip()}'")
        step, request, response, times, self.name = columns
        if not step.isdigit():
            raise CheckError(f"cannot run, list line {number}: step '{step}' is not a number")
        self.step = int(step)
        self.request = request
        self.response = response
        self.fields = []
        for packet in (request, response):
            fields = packet.split(" ")
            if len(fields) != 3:
                raise CheckError(f"cannot run, list line {number}: '{packet}' is not three bytes")
            self.fields += [byte_set(field, f"list line {number}") for field in fields]
        if times not in ("1", STAR):
            raise CheckError(f"cannot run, list line {number}: times '{times}' is neither 1 nor '{STAR}'")
        self.repeated = times == STAR

    def matches(self, packet):
        return all(value in allowed for value, allowed in zip(packet.request + packet.response, self.fields))

    def overlaps(self, other):
        return all(mine & theirs for mine, theirs in zip(self.fields, other.fields))


class Packet:
    def __init__(self, index, request, response):
        self.index = index
        self.edge = request[0]
        self.cycle = request[1]
        self.request = request[2]
        self.response = response[2]
        self.response_edge = response[0]
        self.response_cycle = response[1]

    def text(self):
        return " ".join(f"{value:02x}" for value in self.request) + " answered " + \
            " ".join(f"{value:02x}" for value in self.response)


def read_list(path):
    """The literal block whose header is the one of HEADER, split into the lines of step 0 and those of a run."""
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot run, {error}")
    blocks = []
    for start, line in enumerate(text):
        if line.split() == HEADER and line.startswith(" "):
            indent = len(line) - len(line.lstrip())
            rows = []
            for number in range(start + 1, len(text)):
                row = text[number]
                if row.strip() == "":
                    break
                if len(row) - len(row.lstrip()) < indent:
                    raise CheckError(f"cannot run, {path} line {number + 1}: the list ends without a blank line")
                rows.append((number + 1, row))
            blocks.append(rows)
    if len(blocks) != 1:
        raise CheckError(f"cannot run, {path} holds {len(blocks)} packet lists with the header "
                         f"'{'  '.join(HEADER)}', not 1")
    lines = [Line(number, row) for number, row in blocks[0]]
    if not lines:
        raise CheckError(f"cannot run, the packet list in {path} is empty")
    steps = [line.step for line in lines]
    if steps != sorted(steps):
        raise CheckError("cannot run, the steps of the list are out of order")
    setup = [line for line in lines if line.step == 0]
    run = [line for line in lines if line.step > 0]
    if not run:
        raise CheckError("cannot run, the list has no step after 0")
    # A repeated line ends where the next line matches, so the two must never match the same packet.
    for group, following in ((setup, run[0]), (run, run[0])):
        for position, line in enumerate(group):
            if not line.repeated:
                continue
            after = group[position + 1] if position + 1 < len(group) else following
            if after.repeated or line.overlaps(after):
                raise CheckError(f"cannot run, list line {line.number} repeats a packet that line {after.number} "
                                 "also allows, so the list is ambiguous")
    return setup, run


def read_packets(path):
    """The bench's packets from the monitor's lines, each request paired with the response that follows it."""
    try:
        text = open(path, errors="replace").read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot run, {error}")
    requests = []
    responses = []
    for line in text:
        if not line.startswith("RING "):
            continue
        match = RING_LINE.match(line)
        if not match:
            raise CheckError(f"cannot run, unparsed monitor line '{line}'")
        kind, edge, cycle, values = match.groups()
        values = [int(value, 16) for value in values.split()]
        if len(values) != 3:
            raise CheckError(f"a ring {kind.lower()} of {len(values)} bytes at ring edge {edge}")
        (requests if kind == "REQUEST" else responses).append((int(edge), int(cycle), values))
    if any(line.startswith("BENCH FAIL") for line in text):
        raise CheckError(f"the bench run failed: {next(line for line in text if line.startswith('BENCH FAIL'))}")
    if "BENCH PASS" not in text:
        raise CheckError(f"cannot run, {path} does not end on BENCH PASS")
    if not requests:
        raise CheckError(f"cannot run, no RING line in {path}, so the bench was built without the ring monitor")
    if len(requests) != len(responses):
        raise CheckError(f"{len(requests)} packets sent and {len(responses)} returned")
    packets = []
    for index, (request, response) in enumerate(zip(requests, responses)):
        if response[0] <= request[0]:
            raise CheckError(f"packet {index + 1} returned at ring edge {response[0]}, before it was sent")
        packets.append(Packet(index + 1, request, response))
    return packets


def match_group(lines, packets, position, what):
    """Matches one pass over the lines from packets[position], and returns the position after it."""
    for line in lines:
        count = 0
        while True:
            packet = packets[position] if position < len(packets) else None
            if packet is not None and line.matches(packet):
                position += 1
                count += 1
                if line.repeated:
                    continue
                break
            if line.repeated:
                break
            if packet is None:
                raise CheckError(f"the bench sent no packet for list line {line.number} ({line.name}) of {what}")
            raise CheckError(f"packet {packet.index} at ring edge {packet.edge} is {packet.text()}, where list line "
                             f"{line.number} of {what} gives {line.request} answered {line.response} ({line.name})")
    return position


def figures(run_number, lines, packets):
    """Ring edges and core cycles from the first byte of a run's first packet to the response of each step's end."""
    first = packets[0]
    ends = {}
    position = 0
    for line in lines:
        while position < len(packets) and line.matches(packets[position]):
            ends[line.step] = packets[position]
            position += 1
            if not line.repeated:
                break
    polls = sum(1 for packet in packets if packet.request[:2] == [0x80, 0x02])
    numbers = ", ".join(str(step) for step in sorted(ends))
    edges = ", ".join(str(packet.response_edge - first.edge) for _, packet in sorted(ends.items()))
    cycles = ", ".join(str(packet.response_cycle - first.cycle) for _, packet in sorted(ends.items()))
    return (f"run {run_number}: {len(packets)} packets, {polls} STATUS reads, last response of steps {numbers} "
            f"at ring edges {edges} (core cycles {cycles}) from the first byte")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("document")
    parser.add_argument("log")
    parser.add_argument("--source", default="the bench")
    parser.add_argument("--exit", type=int, help="the bench's exit status, where this run made the log")
    arguments = parser.parse_args()
    where = f"{arguments.document} against {arguments.source}, {arguments.log}"
    try:
        if arguments.exit is not None and arguments.exit != 0:
            raise CheckError(f"the bench exited with status {arguments.exit}"
                             + (", a time-out" if arguments.exit == 124 else ""))
        setup, run = read_list(arguments.document)
        packets = read_packets(arguments.log)
        position = match_group(setup, packets, 0, "step 0")
        runs = []
        while True:
            start = position
            position = match_group(run, packets, position, f"run {len(runs) + 1}")
            runs.append(packets[start:position])
            if position == len(packets):
                break
    except CheckError as error:
        print(f"{CHECK}: FAIL {error} ({where})")
        return 1
    for number, run_packets in enumerate(runs, 1):
        print(figures(number, run, run_packets))
    print(f"{CHECK}: PASS {len(packets)} packets, step 0 and {len(runs)} runs, as the {len(setup) + len(run)} "
          f"lines of the list give them ({where})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
