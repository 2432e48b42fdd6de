import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks"))
import netlist  # noqa: E402


def driving_flop(design, bit):
    """The flop behind an output port, through buffers and inverters."""
    for _ in range(100):
        driver = design.drivers.get(bit)
        if driver is None or driver[0] in ("port", "assign"):
            break
        instance, pin = driver
        master = design.instances[instance].master
        if re.match(r"^(BUF|HB|INV)", master):
            bit = design.pin_bit(instance, "A")
        elif re.match(r"^(SDFH|DFF)", master) and pin == "QN":
            return design.instances[instance]
        else:
            break
    raise netlist.NetlistError(f"no flop drives {bit}")


def set_bit(instance, pin, bit):
    """Connects one bit of a pin, named PIN or BUS[INDEX], to the given net or constant."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    if pin in instance.pins:
        instance.pins[pin] = [bit]
        return
    if not match or match.group(1) not in instance.pins:
        raise netlist.NetlistError(f"{instance.name} has no pin {pin}")
    bus, index = match.group(1), int(match.group(2))
    bits = instance.pins[bus]
    # Pin buses run from their highest index down to 0.
    position = len(bits) - 1 - index
    if position < 0:
        raise netlist.NetlistError(f"{instance.name}/{bus} has no bit {index}")
    bits[position] = bit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"),
                        help="tie one pin bit of an instance to 0 or 1")
    parser.add_argument("--hold", metavar="PORT",
                        help="feed the flop behind an output port from its own output, so an unknown start stays unknown")
    arguments = parser.parse_args()

    design = netlist.Netlist(arguments.input)
    changed = []
    if arguments.tie:
        name, pin, value = arguments.tie
        key = next((key for key in (name, "\\" + name) if key in design.instances), None)
        if key is None:
            raise netlist.NetlistError(f"no instance {name}")
        instance = design.instances[key]
        set_bit(instance, pin, f"1'b{value}")
        changed.append(instance)
        print(f"case: {name}/{pin} tied to {value}")
    if arguments.hold:
        design.connect(netlist.kit_library())
        flop = driving_flop(design, arguments.hold)
        flop.pins["D"] = list(flop.pins["QN"])
        changed.append(flop)
        print(f"case: flop {flop.name.lstrip(chr(92))} behind {arguments.hold} feeds its D from its QN")
    if not changed:
        raise netlist.NetlistError("no edit was asked for")
    design.write(arguments.output, changed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
