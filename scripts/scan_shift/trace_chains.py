import argparse
import re
import sys

THROUGH = re.compile(r"^(BUF|HB|INV)")
INVERTING = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            sys.exit(f"trace: cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\bendmodule\b", text, re.S)
        if not module:
            sys.exit(f"trace: no module {top} in {path}")
        body = module.group(1)
        self.name = top
        self.cells = {}
        self.loads = {}
        self.aliases = {}
        self.ports = {}
        header, _, statements = body.partition(";")
        for statement in statements.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            self.parse(statement, path)

    def parse(self, statement, path):
        declared = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)$", statement, re.S)
        if declared:
            kind, _, high, low, name = declared.groups()
            if kind in ("input", "output"):
                self.ports[name] = (kind, int(high) + 1 if high else 1)
            return
        assigned = re.match(r"^assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)$", statement, re.S)
        if assigned:
            target, source = assigned.groups()
            self.aliases.setdefault(source, []).append(target)
            return
        instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            sys.exit(f"trace: unparsed statement in {path}: {statement[:120]}")
        master, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", connections):
            if net.startswith("{"):
                # A bus pin of a block takes a concatenation, most significant bit first.
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            self.loads.setdefault(net, []).append((name, pin))


def next_stops(netlist, net, blocks, output):
    # Follow buffers, inverters and assignments from one net to the scan inputs that it reaches.
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverters = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == output:
            found.append(("port", output, inverters))
        for alias in netlist.aliases.get(net, []):
            pending.append((alias, inverters))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverters))
            elif master in blocks and pin.startswith("scan_in["):
                found.append(("block", (name, pin), inverters))
            elif THROUGH.match(master) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inverters + (1 if INVERTING.match(master) else 0)))
    return found


def trace(netlist, blocks):
    width = netlist.ports.get("scan_in", ("input", 0))[1]
    if width == 0:
        sys.exit(f"trace: {netlist.name} has no scan_in port")
    scan_flops = sum(1 for master, _ in netlist.cells.values() if SCAN_FLOP.match(master))
    block_flops = 0
    chains = []
    for chain in range(width):
        net = f"scan_in[{chain}]" if width > 1 or "scan_in[0]" in netlist.loads else "scan_in"
        output = f"scan_out[{chain}]"
        length = 0
        inverters = 0
        while True:
            stops = next_stops(netlist, net, blocks, output)
            if len(stops) != 1:
                where = ", ".join(str(stop[1]) for stop in stops) or "nothing"
                sys.exit(f"trace: chain {chain} of {netlist.name} reaches {where} after {length} flops")
            kind, stop, through = stops[0]
            inverters += through
            if kind == "port":
                break
            if kind == "flop":
                length += 1
                net = netlist.cells[stop][1].get("QN")
            else:
                name, pin = stop
                master, pins = netlist.cells[name]
                index = int(pin[len("scan_in["):-1])
                inner = blocks[master][index]
                length += inner["length"]
                inverters += inner["inverters"]
                block_flops += inner["length"]
                net = pins.get(f"scan_out[{index}]")
            if net is None or length > scan_flops + block_flops:
                sys.exit(f"trace: chain {chain} of {netlist.name} breaks after {length} flops")
        chains.append({"length": length, "inverters": inverters})
    stitched = sum(chain["length"] for chain in chains) - block_flops
    if stitched != scan_flops:
        sys.exit(f"trace: {stitched} of the {scan_flops} scan flops of {netlist.name} are on its chains")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST of a hardened block")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        module, _, path = entry.partition("=")
        blocks[module] = trace(Netlist(path, module), {})
    chains = trace(Netlist(arguments.netlist, arguments.top), blocks)

    with open(arguments.out, "w") as expected:
        for index, chain in enumerate(chains):
            inverted = (chain["length"] + chain["inverters"]) % 2
            expected.write(f"{index} {chain['length']} {inverted}\n")
            print(f"trace: chain {index} has {chain['length']} flops and {chain['inverters']} inverters")


main()
