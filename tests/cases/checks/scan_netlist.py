import argparse
import sys

# The ports of uoc as the interface note lists them, so that the shift bench binds to this netlist.
PORTS = [
    ("input", None, "clk"), ("input", None, "rst_n"), ("input", None, "fetch_valid"), ("output", None, "fetch_ready"),
    ("input", (255, 0), "fetch_data"), ("input", (38, 5), "fetch_va"), ("input", (3, 0), "fetch_start"),
    ("input", (3, 0), "fetch_end"), ("input", (15, 0), "fetch_asid"), ("input", (1, 0), "fetch_priv"),
    ("input", None, "fetch_fault"), ("input", None, "redirect_valid"), ("input", (38, 1), "redirect_pc"),
    ("input", (15, 0), "redirect_asid"), ("input", (1, 0), "redirect_priv"), ("input", None, "redirect_flush"),
    ("output", (5, 0), "uop_valid"), ("input", None, "uop_ready"), ("output", (383, 0), "uop_data"),
    ("output", (38, 1), "uop_pc"), ("input", None, "ring_clk"), ("input", None, "ring_rst_n"),
    ("input", (7, 0), "ring_in"), ("input", None, "ring_in_valid"), ("output", (7, 0), "ring_out"),
    ("output", None, "ring_out_valid"), ("input", None, "scan_en"), ("input", None, "test_mode"),
    ("input", (7, 0), "scan_in"), ("output", (7, 0), "scan_out"),
]

FAULTS = {
    "none": "a clean netlist of eight short chains",
    "fork": "chain 3 takes its second flop's scan input from chain 2",
    "no_lockup": "chain 7 goes from clk to ring_clk without its lockup latch",
    "first_stage_last": "chain 2 ends on a synchronizer's first stage",
    "long": "chain 0 holds 1,001 flops",
    "crossed": "scan_in[1] and scan_in[6] feed each other's chains",
    "se_tied": "one flop of chain 5 has SE tied low, so it never shifts",
}


class Writer:
    def __init__(self):
        self.lines = []
        self.wires = []
        self.count = 0

    def wire(self, name):
        self.wires.append(name)
        return name

    def cell(self, master, name, pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.lines.append(f" {master} {name} ({connections});")

    def buffer(self, source, name):
        output = self.wire(f"{name}_y")
        self.cell("BUFx2_ASAP7_75t_R", name, {"A": source, "Y": output})
        return output

    def flop(self, name, scan_input, clock, scan_enable):
        output = self.wire(f"{name.lstrip(chr(92)).replace('.', '_')}_qn")
        pins = {"CLK": clock, "D": "fetch_valid", "SE": scan_enable, "SI": scan_input, "QN": output}
        self.cell("SDFHx1_ASAP7_75t_R", name, pins)
        return output


def write(fault):
    writer = Writer()
    scan_enable = writer.buffer("scan_en", "scan_en_buffer")
    scan_inputs = [f"scan_in[{chain}]" for chain in range(8)]
    if fault == "crossed":
        scan_inputs[1], scan_inputs[6] = scan_inputs[6], scan_inputs[1]
    qn = {}
    for chain in range(8):
        previous = writer.buffer(scan_inputs[chain], f"scan_in_buffer_{chain}")
        if chain == 7:
            order = [("clk", f"u_chain_7.core_{index}") for index in range(2)] + [("LOCKUP", None)]
            order += [("ring_clk", f"u_chain_7.ring_{index}") for index in range(2)]
        elif chain == 2:
            order = [("clk", "u_chain_2.head")]
            pair = [("clk", "\\u_demo_synchronizer.first_stage$_DFF_P_"),
                    ("clk", "\\u_demo_synchronizer.second_stage$_DFF_P_")]
            order += list(reversed(pair)) if fault == "first_stage_last" else pair
        else:
            size = 1001 if chain == 0 and fault == "long" else 3
            order = [("clk", f"u_chain_{chain}.stage_{index}") for index in range(size)]
        for position, (clock, name) in enumerate(order):
            if clock == "LOCKUP":
                if fault != "no_lockup":
                    output = writer.wire("scan_lockup_7_q")
                    writer.cell("DLLx1_ASAP7_75t_R", "scan_lockup_7", {"CLK": "clk", "D": previous, "Q": output})
                    previous = output
                continue
            if chain == 1 and position == 2:
                inverted = writer.wire("chain_1_inverted")
                writer.cell("INVx1_ASAP7_75t_R", "chain_1_inverter", {"A": previous, "Y": inverted})
                previous = inverted
            if chain == 3 and position == 1 and fault == "fork":
                previous = qn[(2, 0)]
            enable = "1'b0" if fault == "se_tied" and chain == 5 and position == 1 else scan_enable
            if name.startswith("\\"):
                instance = name
            else:
                instance = name.replace(".", "_")
            previous = writer.flop(instance, previous, clock, enable)
            qn[(chain, position)] = previous
        writer.cell("BUFx2_ASAP7_75t_R", f"scan_out_buffer_{chain}", {"A": previous, "Y": f"scan_out[{chain}]"})

    lines = [f"module uoc ({', '.join(name for direction, bits, name in PORTS)});"]
    for direction, bits, name in PORTS:
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f" {direction}{width} {name};")
    lines += [f" wire {name};" for name in writer.wires]
    lines += writer.lines
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.output, "w") as output:
        output.write(f"// generated by tests/cases/checks/scan_netlist.py: {FAULTS[arguments.fault]}\n")
        output.write(write(arguments.fault))
    return 0


if __name__ == "__main__":
    sys.exit(main())
