import argparse
import hashlib
import re
import sys

# A metal-only change, one statement a line, as flow/backend/metal_eco.tcl reads it:
#   add NAME MASTER PIN=NET ...    a cell of the changed netlist, which the stage maps onto a spare
#   connect INSTANCE PIN NET       a pin moved to another net
#   disconnect INSTANCE PIN        a pin left open
#   remove INSTANCE                a cell out of function: the stage leaves its outputs open
#   base SHA256                    the base netlist that the change was written for
# It is written from the difference between the base's final netlist and the changed netlist, or,
# for the revision field, from the base netlist and the new value.

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|\[[^\]]*\]|\S")
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule"}


def name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    cells = {}
    assigns = set()
    statement = []
    for token in tokens:
        if token == "endmodule":
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        head = statement[0]
        if head == "assign":
            assigns.add(" ".join(name(token) for token in statement[1:]))
        elif head not in KEYWORDS:
            cells[name(statement[1])] = (head, connections(statement[2:], path))
        statement = []
    if not cells:
        sys.exit(f"eco_change: no cell in {path}")
    return cells, assigns


# (.PIN(net), ...): a net is a name with an optional bit select, a concatenation is kept as text
def connections(tokens, path):
    pins = {}
    index = 1
    while index < len(tokens) - 1:
        if tokens[index] != ".":
            index += 1
            continue
        pin = name(tokens[index + 1])
        depth = 0
        expression = []
        index += 2
        while True:
            token = tokens[index]
            depth += {"(": 1, ")": -1}.get(token, 0)
            if depth == 0 and token == ")":
                break
            if token != "(" or depth > 1:
                expression.append(token)
            index += 1
        if expression:
            pins[pin] = "".join(name(token) for token in expression)
        index += 1
    return pins


def difference(base_path, changed_path):
    base, base_assigns = read_netlist(base_path)
    changed, changed_assigns = read_netlist(changed_path)
    if base_assigns != changed_assigns:
        sys.exit("eco_change: the netlists' assign statements differ, which no pin move can make")
    lines = []
    for cell in sorted(set(changed) - set(base)):
        master, pins = changed[cell]
        lines.append(" ".join(["add", cell, master] + [f"{pin}={net}" for pin, net in sorted(pins.items())]))
    for cell in sorted(set(base) & set(changed)):
        (master, pins), (changed_master, changed_pins) = base[cell], changed[cell]
        if master != changed_master:
            sys.exit(f"eco_change: {cell} is {master} in the base and {changed_master} in the change")
        for pin in sorted(set(pins) | set(changed_pins)):
            net = changed_pins.get(pin)
            if net == pins.get(pin):
                continue
            if "{" in f"{net}{pins.get(pin)}":
                sys.exit(f"eco_change: {cell}/{pin} changes a bus connection")
            lines.append(f"connect {cell} {pin} {net}" if net else f"disconnect {cell} {pin}")
    for cell in sorted(set(base) - set(changed)):
        lines.append(f"remove {cell}")
    return lines


# Each revision bit has a pair of tie cells, and its loads sit on the net of the one that gives the
# bit's value. A bit that changes moves every load to the other cell's net.
def revision(base_path, low, high, value, bits):
    cells, _ = read_netlist(base_path)
    pins_of = {}
    for cell, (_, pins) in sorted(cells.items()):
        for pin, net in sorted(pins.items()):
            pins_of.setdefault(net, []).append((cell, pin))
    lines = []
    for bit in range(bits):
        nets = []
        for pattern, pin in ((low, "L"), (high, "H")):
            cell = pattern.format(bit=bit)
            if cell not in cells or pin not in cells[cell][1]:
                sys.exit(f"eco_change: no tie cell {cell} with pin {pin} in {base_path}")
            net = cells[cell][1][pin]
            loads = [(other, other_pin) for other, other_pin in pins_of[net] if other != cell]
            nets.append((net, loads))
        (low_net, low_loads), (high_net, high_loads) = nets
        if bool(low_loads) == bool(high_loads):
            sys.exit(f"eco_change: revision bit {bit} has loads on {'both' if low_loads else 'neither'} of its tie cells")
        now = 1 if high_loads else 0
        wanted = (value >> bit) & 1
        if now == wanted:
            continue
        target, loads = (high_net, low_loads) if wanted else (low_net, high_loads)
        lines.append(f"# revision bit {bit} from {now} to {wanted}")
        lines += [f"connect {cell} {pin} {target}" for cell, pin in loads]
    return lines


# A change names nets that exist only in the build that it was written for, so each file carries the
# SHA-256 of that base's final netlist, and the stage stops on any other base.
def check_base(base_path, change_paths):
    with open(base_path, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    for path in change_paths:
        with open(path) as stream:
            bases = [line.split()[1:] for line in stream if line.split()[:1] == ["base"]]
        if len(bases) != 1 or len(bases[0]) != 1:
            sys.exit(f"eco_change: {path} must name its base netlist once, in a line 'base SHA256'")
        if bases[0][0] != digest:
            sys.exit(f"eco_change: {path} was written for base netlist {bases[0][0][:16]}, and {base_path} is {digest[:16]}")
        print(f"eco_change: {path} matches base netlist {digest[:16]}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="write a metal-only change")
    commands = parser.add_subparsers(dest="command", required=True)
    diff_command = commands.add_parser("diff", help="from the base's final netlist and the changed netlist")
    diff_command.add_argument("base")
    diff_command.add_argument("changed")
    revision_command = commands.add_parser("revision", help="a new revision value from the base's final netlist")
    revision_command.add_argument("base")
    revision_command.add_argument("value", type=lambda text: int(text, 0))
    revision_command.add_argument("--low", required=True, help="name of a bit's low tie cell, {bit} for the bit")
    revision_command.add_argument("--high", required=True, help="name of a bit's high tie cell, {bit} for the bit")
    revision_command.add_argument("--bits", type=int, default=8)
    base_command = commands.add_parser("base", help="check that each change was written for this base netlist")
    base_command.add_argument("base")
    base_command.add_argument("changes", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "base":
        check_base(arguments.base, arguments.changes)
        sys.exit(0)

    if arguments.command == "diff":
        lines = difference(arguments.base, arguments.changed)
    else:
        lines = revision(arguments.base, arguments.low, arguments.high, arguments.value, arguments.bits)
        with open(arguments.base, "rb") as stream:
            lines.insert(0, f"base {hashlib.sha256(stream.read()).hexdigest()}")
    if not any(line and not line.startswith("#") for line in lines):
        sys.exit("eco_change: the change is empty")
    print("\n".join(lines))
