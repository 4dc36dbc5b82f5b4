import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "backend"))
from eco_change import read_netlist, revision  # noqa: E402

# Release 1.4's metal-only change, written from release 1.3's final netlist of one level: a ring write
# clears each saturating counter, and the answer to it carries no error. Every counter flop resets
# through gates that read the core reset alone, so those pins move to a reset-or-clear net of the
# counter's own, and the answer's error flop takes the old error without the counters' writes.

OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
SPARE = {
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_R",
    "xor2": "XOR2x2_ASAP7_75t_R",
}
LEVELS = {
    "message_slice": {
        "reset": "reset$_DFF_P_",
        # the spares beside the slice's register node run short, so the long nets get drivers of
        # their own (run 85 found 100 pins over the slew limit without them)
        "buffered": True,
        "counters": [
            (3 + index, [f"u_registers.g_counter[{index}].count[{bit}]$_SDFFE_PP0P_" for bit in range(16)],
             f"u_registers.g_counter[{index}].u_counter_gate.u_icg")
            for index in range(5)
        ],
    },
    "clownfish_gs": {
        "reset": "u_reset_control.core_reset$_DFF_P_",
        "revision": 4,
        "counters": [
            (5, [f"u_spine_registers.headers_dropped[{bit}]$_SDFF_PP0_" for bit in range(16)],
             "u_spine_registers.u_dropped_gate.u_icg"),
        ],
    },
}
ADDRESS_FLOP = "u_ring_node.out_data[{bit}]$_DFFE_PN_"
ERROR_FLOP = "u_ring_node.answer_error$_DFF_P_"
REVISION_TIES = "u_spine_registers.u_revision.g_bit[{bit}].u_low", "u_spine_registers.u_revision.g_bit[{bit}].u_high"
VALID_NET = "reg_valid"
LOAD_LIMIT = 8


class Netlist:
    def __init__(self, path):
        self.cells, _ = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for cell, (_, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))

    def master(self, cell):
        return self.cells[cell][0]

    def pin(self, cell, pin):
        if cell not in self.cells or pin not in self.cells[cell][1]:
            sys.exit(f"write_change: no pin {cell}/{pin} in the base netlist")
        return self.cells[cell][1][pin]

    def sequential(self, cell):
        return self.master(cell).startswith(("SDF", "DFF", "ICG", "DHL", "DLL", "ASYNC"))

    # input pins of the combinational cone in front of a pin, up to flops and the given nets
    def cone(self, cell, pin, stop):
        pins = []
        seen = set()
        work = [(cell, pin)]
        while work:
            load = work.pop()
            net = self.cells[load[0]][1][load[1]]
            if net in stop:
                pins.append(load)
                continue
            if net not in self.driver:
                continue
            gate = self.driver[net][0]
            if gate in seen or self.sequential(gate):
                continue
            seen.add(gate)
            work += [(gate, other) for other in self.cells[gate][1] if other not in OUTPUTS]
        return pins, seen

    # sequential pins reached forward from a gate's output
    def ends(self, gate):
        ends = set()
        seen = set()
        work = [gate]
        while work:
            cell = work.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for pin, net in self.cells[cell][1].items():
                if pin not in OUTPUTS:
                    continue
                for load, load_pin in self.loads.get(net, []):
                    if self.sequential(load):
                        ends.add((load, load_pin))
                    else:
                        work.append(load)
        return ends


# nets of the core reset's buffer tree from the reset flop's inverted output: True where high in reset
def reset_tree(netlist, flop):
    root = netlist.pin(flop, "QN")
    polarity = {root: False}
    work = [root]
    while work:
        net = work.pop()
        for cell, pin in netlist.loads.get(net, []):
            master = netlist.master(cell)
            if pin != "A" or not master.startswith(("BUF", "HB", "INV")):
                continue
            out = netlist.cells[cell][1].get("Y")
            if out is None or out in polarity:
                continue
            polarity[out] = polarity[net] ^ master.startswith("INV")
            work.append(out)
    return polarity


class Change:
    def __init__(self):
        self.lines = []
        self.count = {}

    # a flop's clock and scan pins stay on the spare's own clock leaf and tie
    def add(self, name, kind, **pins):
        self.count[kind] = self.count.get(kind, 0) + 1
        output_pin = "QN" if kind == "flop" else "Y"
        output = pins.pop(output_pin)
        text = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
        self.lines.append(f"add {name} {SPARE[kind]} {text} {output_pin}={output}")
        return output

    def connect(self, cell, pin, net):
        self.lines.append(f"connect {cell} {pin} {net}")


def write(level, netlist_path):
    netlist = Netlist(netlist_path)
    setting = LEVELS[level]
    change = Change()
    tree = reset_tree(netlist, setting["reset"])

    # address, write and valid of the ring node's core-side access; the flops give inverted outputs
    address_low = {bit: netlist.pin(ADDRESS_FLOP.format(bit=32 + bit), "QN") for bit in range(8)}
    write_low = netlist.pin(ADDRESS_FLOP.format(bit=43), "QN")
    if VALID_NET not in netlist.driver:
        sys.exit(f"write_change: no net {VALID_NET}")

    # the upper address bits are 0: the AND5 that the base already has
    upper = {address_low[bit] for bit in range(3, 8)}
    in_range = [cell for cell, (master, pins) in netlist.cells.items()
                if master.startswith("AND5") and {net for pin, net in pins.items() if pin not in OUTPUTS} == upper]
    if not in_range:
        sys.exit("write_change: no AND5 of address bits 7 to 3 in the base netlist")
    in_range = netlist.pin(sorted(in_range)[0], "Y")

    # At the slice each address bit that the change reads, and the access, reach the far spares
    # through a buffer of their own, so the base's nets take one load more and no long wire.
    buffered = setting.get("buffered", False)
    if buffered:
        for bit in range(3):
            address_low[bit] = change.add(f"eco_address_low_{bit}", "buf", A=address_low[bit], Y=f"eco_address_low_{bit}")

    # address bit literals and the decode of address bits 2 to 0
    address_high = {}

    def literal(bit, value):
        if not value:
            return address_low[bit]
        if bit not in address_high:
            address_high[bit] = change.add(f"eco_address_{bit}", "inv", A=address_low[bit], Y=f"eco_address_{bit}")
        return address_high[bit]

    pairs = {}

    def low_pair(address):
        key = address & 3
        if key not in pairs:
            pairs[key] = change.add(f"eco_address_pair_{key}", "nor2", A=literal(0, not key & 1), B=literal(1, not key & 2),
                                    Y=f"eco_address_pair_{key}")
            # addresses 3 and 7 and the counters' range read pair 3
            if buffered and key == 3:
                pairs[key] = change.add("eco_address_pair_3_buffer", "buf", A=pairs[key], Y="eco_address_pair_3_buffer")
        return pairs[key]

    def not_selected(address):
        return change.add(f"eco_address_not_{address}", "nand2", A=low_pair(address), B=literal(2, address & 4),
                          Y=f"eco_address_not_{address}")

    write_high = change.add("eco_write", "inv", A=write_low, Y="eco_write")
    write_in_range_low = change.add("eco_write_in_range_low", "nand2", A=write_high, B=in_range, Y="eco_write_in_range_low")
    write_in_range = change.add("eco_write_in_range", "inv", A=write_in_range_low, Y="eco_write_in_range")
    access_low = change.add("eco_access_low", "nand2", A=VALID_NET, B=write_in_range, Y="eco_access_low")
    if buffered:
        access_low = change.add("eco_access_low_buffer", "buf", A=access_low, Y="eco_access_low_buffer")

    # Each counter: the write's decode goes to a spare flop, and the core reset pins move to a
    # reset-or-clear net of either polarity that the flop drives, so a write clears the count at
    # the next edge and the long way from the access to the counter has a whole cycle.
    counter_writes = []
    for address, flops, gate in setting["counters"]:
        selected_low = not_selected(address)
        counter_writes.append(selected_low)
        request = change.add(f"eco_clear_request_{address}", "nor2", A=selected_low, B=access_low,
                             Y=f"eco_clear_request_{address}")
        moves = []
        for cell, pin in [(flop, "D") for flop in flops] + [(gate, "ENA")]:
            found, _ = netlist.cone(cell, pin, set(tree))
            if not found:
                sys.exit(f"write_change: {cell}/{pin} reads no core reset")
            moves += found
        targets = {(flop, "D") for flop in flops} | {(gate, "ENA")}
        for cell, pin in set(moves):
            outside = netlist.ends(cell) - targets
            if outside:
                sys.exit(f"write_change: {cell} also feeds {sorted(outside)[0]}")
        moves = sorted(set(moves))
        high = [move for move in moves if tree[netlist.pin(*move)]]
        low = [move for move in moves if not tree[netlist.pin(*move)]]
        if not low:
            sys.exit(f"write_change: the counter at {address} reads no inverted core reset")

        # the counter's own inverted reset net, which most of its pins read
        reset_low = Counter(netlist.pin(*move) for move in low).most_common(1)[0][0]
        clear_low = change.add(f"eco_clear_{address}", "flop", D=request, QN=f"eco_clear_low_{address}")
        reset_clear = change.add(f"eco_reset_clear_{address}", "nand2", A=reset_low, B=clear_low,
                                 Y=f"eco_reset_clear_{address}")
        nets = {True: [reset_clear], False: []}
        if buffered:
            # The low nets come from an AO22 as the AND of the two low inputs and from an XOR2x2
            # after it as a buffer (each with its other inputs on their ties), which the groups
            # beside the counters still hold, and the NAND2 drives the high pin alone.
            name = f"eco_reset_clear_low_{address}_0"
            nets[False].append(change.add(name, "ao22", A1=reset_low, A2=clear_low, Y=name))
            while len(low) > LOAD_LIMIT * len(nets[False]):
                name = f"eco_reset_clear_low_{address}_{len(nets[False])}"
                nets[False].append(change.add(name, "xor2", A=nets[False][0], Y=name))
        while len(low) > LOAD_LIMIT * len(nets[False]):
            name = f"eco_reset_clear_low_{address}_{len(nets[False])}"
            nets[False].append(change.add(name, "inv", A=reset_clear, Y=name))
        for polarity, group in ((False, low), (True, high)):
            share = -(-len(group) // len(nets[polarity])) if group else 1
            for index, (cell, pin) in enumerate(group):
                change.connect(cell, pin, nets[polarity][index // share])
        change.lines.append(f"# counter at 0x{address:02x}: {len(low)} pins to the low nets, {len(high)} to the high net")

    # the answer's error flop: the old error, except for a write to a counter
    error_flop_net = netlist.pin(ERROR_FLOP, "D")
    error_driver = netlist.driver[error_flop_net][0]
    if netlist.master(error_driver).startswith("INV"):
        error_low = netlist.pin(error_driver, "A")
    else:
        error_low = change.add("eco_error_low", "inv", A=error_flop_net, Y="eco_error_low")
    if len(counter_writes) == 1:
        counter_low = counter_writes[0]
    else:
        # addresses 3 to 7: bit 2, or bits 1 and 0
        both_low = change.add("eco_address_both_low", "inv", A=low_pair(3), Y="eco_address_both_low")
        counter_high = change.add("eco_address_counter", "nand2", A=address_low[2], B=both_low, Y="eco_address_counter")
        counter_low = change.add("eco_address_counter_low", "inv", A=counter_high, Y="eco_address_counter_low")
    counter_write = change.add("eco_counter_write", "nor2", A=write_in_range_low, B=counter_low, Y="eco_counter_write")
    error = change.add("eco_error", "nor2", A=error_low, B=counter_write, Y="eco_error")
    change.connect(ERROR_FLOP, "D", error)

    # the revision field's bits move between their tie cells
    if "revision" in setting:
        change.lines += revision(netlist_path, *REVISION_TIES, setting["revision"], 8)

    digest = hashlib.sha256(Path(netlist_path).read_bytes()).hexdigest()
    header = [
        f"# release 1.4 of {level}: a ring write clears each saturating counter",
        f"# written by eco/write_change.py from the base's final netlist; spares: "
        + ", ".join(f"{count} {kind}" for kind, count in sorted(change.count.items())),
        f"base {digest}",
    ]
    return header + change.lines


parser = argparse.ArgumentParser(description="write release 1.4's metal-only change of one level")
parser.add_argument("level", choices=sorted(LEVELS))
parser.add_argument("netlist", help="the base's final netlist")
arguments = parser.parse_args()
print("\n".join(write(arguments.level, arguments.netlist)))
