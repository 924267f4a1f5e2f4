#!/usr/bin/env python3
import re
import sys

CHAINS = 8
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")

TOKEN = re.compile(r"\s+|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=])|(.)")


class NetlistError(Exception):
    pass


# PARSING
def tokens(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise NetlistError("cannot read %s (%s)" % (path, error.strerror))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = []
    for match in TOKEN.finditer(text):
        token, other = match.groups()
        if other:
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError("%s:%d: unparsed character %r" % (path, line, other))
        if token:
            found.append(token[1:] if token.startswith("\\") else token)
    return found


def statements(path):
    statement = []
    for token in tokens(path):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield ["endmodule"]
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        raise NetlistError("%s ends inside a statement" % path)


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name, msb=None, lsb=None):
        if msb is None and name in self.ranges:
            msb, lsb = self.ranges[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def expression(module, items):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0
    items = [item for item in items if item not in ("{", "}")]
    while position < len(items):
        item = items[position]
        if item == ",":
            position += 1
            continue
        if "'" in item:
            width = int(item.split("'")[0])
            bits.extend(["const"] * width)
            position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == "[":
            close = items.index("]", position)
            select = items[position + 2:close]
            if len(select) == 1:
                bits.append("%s[%s]" % (item, select[0]))
            elif len(select) == 3 and select[1] == ":":
                bits.extend(module.bits(item, int(select[0]), int(select[2])))
            else:
                raise NetlistError("unparsed select %s in %s" % (" ".join(items), module.name))
            position = close + 1
            continue
        bits.extend(module.bits(item))
        position += 1
    return bits


def parse(paths):
    modules = {}
    module = None
    for path in paths:
        for statement in statements(path):
            head = statement[0]
            if head == "module":
                if statement[1] in modules:
                    raise NetlistError("%s: module %s is defined twice" % (path, statement[1]))
                module = Module(statement[1])
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                raise NetlistError("%s: statement outside a module: %s" % (path, " ".join(statement[:6])))
            elif head in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                span = None
                if rest and rest[0] == "[":
                    span = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if span and name != ",":
                        module.ranges[name] = span
            elif head == "assign":
                equal = statement.index("=")
                left = expression(module, statement[1:equal])
                right = expression(module, statement[equal + 1:])
                if len(left) != len(right):
                    raise NetlistError("%s: assign of unequal widths in %s" % (path, module.name))
                module.aliases.extend(zip(left, right))
            else:
                parse_instance(module, statement, path)
    return modules


def parse_instance(module, statement, path):
    if len(statement) < 3 or statement[2] != "(":
        raise NetlistError("%s: unparsed statement in %s: %s" % (path, module.name, " ".join(statement[:6])))
    master, name = statement[0], statement[1]
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != "." or statement[position + 2] != "(":
            raise NetlistError("%s: unparsed connection of %s in %s" % (path, name, module.name))
        pin = statement[position + 1]
        depth = 1
        end = position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(statement[end], 0)
            end += 1
        pins[pin] = expression(module, statement[position + 3:end - 1])
        position = end
    module.instances[name] = (master, pins)


# CONNECTIVITY
class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.pin_nets = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if master in modules:
                    child = modules[master]
                    pin_bits = child.bits(pin)
                    if len(pin_bits) != len(bits):
                        raise NetlistError("%s.%s has %d bits, %d connected" % (name, pin, len(pin_bits), len(bits)))
                else:
                    pin_bits = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, len(bits) - 1 - i) for i in range(len(bits))]
                for pin_bit, net in zip(pin_bits, bits):
                    if net == "const":
                        continue
                    net = self.find(net)
                    self.loads.setdefault(net, []).append((name, master, pin_bit))
                    self.pin_nets[(name, pin_bit)] = net

    def from_port(self, net, port):
        """Whether net is driven from port through buffers alone."""
        if not hasattr(self, "buffer_drivers"):
            self.buffer_drivers = {}
            for (instance, pin), pin_net in self.pin_nets.items():
                master = self.module.instances[instance][0]
                if pin == "Y" and re.match(r"(BUF|HB)", master):
                    self.buffer_drivers[pin_net] = instance
        drivers = self.buffer_drivers
        for _ in range(16):
            if net == self.find(port):
                return True
            if net not in drivers:
                return False
            net = self.pin_net(drivers[net], "A")
        return False

    def find(self, net):
        while net in self.parent and self.parent[net] != net:
            net = self.parent[net]
        return net

    def pin_net(self, instance, pin):
        net = self.pin_nets.get((instance, pin))
        if net is None:
            raise NetlistError("%s has no net on %s in %s" % (instance, pin, self.module.name))
        return net


def is_scan_flop(master):
    return master.startswith("SDFH")


def step(graph, net, lane_module, outputs):
    """The chain elements that net reaches through buffers and inverters,
    each as (kind, instance, pin, inversions)."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", None, outputs[net], inversions))
        for instance, master, pin in graph.loads.get(net, []):
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", instance, pin, inversions))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", instance, pin, inversions))
            elif master == lane_module and pin.startswith("scan_in["):
                found.append(("lane", instance, pin, inversions))
            elif re.match(r"(BUF|HB)", master) and pin == "A":
                pending.append((graph.pin_net(instance, "Y"), inversions))
            elif master.startswith("INV") and pin == "A":
                pending.append((graph.pin_net(instance, "Y"), inversions + 1))
            elif master.startswith("AND2") and pin in ("A", "B"):
                # The last chain reaches scan_out through an AND with
                # scan_en, which holds the port low outside shift.
                other = graph.pin_net(instance, "B" if pin == "A" else "A")
                if graph.from_port(other, "scan_en"):
                    pending.append((graph.pin_net(instance, "Y"), inversions))
    return found


def trace(module, modules, lane_chains=None):
    graph = Graph(module, modules)
    scan_in = module.bits("scan_in")
    scan_out = module.bits("scan_out")
    if len(scan_in) != CHAINS or len(scan_out) != CHAINS:
        raise NetlistError("%s has %d scan inputs and %d scan outputs, not %d" % (module.name, len(scan_in), len(scan_out), CHAINS))

    outputs = {graph.find(bit): bit for bit in scan_out}
    chains = []
    on_chain = {}
    for chain in range(CHAINS):
        net = graph.find("scan_in[%d]" % chain)
        flops = 0
        inversions = 0
        segments = []
        latches = []
        lanes = []
        while True:
            found = step(graph, net, "gue_lane", outputs)
            if not found:
                raise NetlistError("chain %d breaks at net %s after %d flops" % (chain, net, flops))
            if len(found) > 1:
                names = ", ".join("%s %s" % (kind, instance or pin) for kind, instance, pin, _ in found[:4])
                raise NetlistError("chain %d forks at net %s to %s" % (chain, net, names))
            kind, instance, pin, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                if pin != "scan_out[%d]" % chain:
                    raise NetlistError("chain %d ends on %s" % (chain, pin))
                break
            if kind == "flop":
                if instance in on_chain:
                    raise NetlistError("chain %d reaches %s a second time, which is on chain %d" % (chain, instance, on_chain[instance]))
                on_chain[instance] = chain
                flops += 1
                inversions += 1
                net = graph.pin_net(instance, "QN")
            elif kind == "latch":
                if instance in latches:
                    raise NetlistError("chain %d reaches latch %s twice" % (chain, instance))
                latches.append(instance)
                segments.append(flops)
                net = graph.pin_net(instance, "Q")
            else:
                if lane_chains is None:
                    raise NetlistError("chain %d reaches lane %s, and no lane netlist was read" % (chain, instance))
                if pin != "scan_in[%d]" % chain:
                    raise NetlistError("chain %d enters %s on %s" % (chain, instance, pin))
                if instance in lanes:
                    raise NetlistError("chain %d enters %s twice" % (chain, instance))
                lanes.append(instance)
                lane_length, lane_inversions = lane_chains[chain]
                flops += lane_length
                inversions += lane_inversions
                net = graph.pin_net(instance, "scan_out[%d]" % chain)
        chains.append({"flops": flops, "inversions": inversions, "segments": segments, "lanes": lanes})

    scan_flops = [name for name, (master, _) in module.instances.items() if is_scan_flop(master)]
    missed = [name for name in scan_flops if name not in on_chain]
    if missed:
        raise NetlistError("%d of %d scan flops in %s are on no chain (%s)" % (len(missed), len(scan_flops), module.name, ", ".join(missed[:3])))
    return chains, len(scan_flops)


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in ("gue_lane", "gue_top"):
        sys.exit("usage: trace_chains.py gue_lane|gue_top NETLIST [LANE_NETLIST]")
    level, netlist = sys.argv[1:3]
    try:
        if level == "gue_lane":
            modules = parse([netlist])
            lane_chains = None
        else:
            if len(sys.argv) != 4:
                raise NetlistError("the top needs the lane netlist as well")
            modules = parse([netlist, sys.argv[3]])
            if "gue_lane" not in modules:
                raise NetlistError("no module gue_lane in %s" % sys.argv[3])
            lane, _ = trace(modules["gue_lane"], modules)
            lane_chains = [(chain["flops"], chain["inversions"]) for chain in lane]
        if level not in modules:
            raise NetlistError("no module %s in %s" % (level, netlist))
        chains, own_flops = trace(modules[level], modules, lane_chains)
        if level == "gue_top":
            for index, chain in enumerate(chains):
                if chain["lanes"] != list(LANES):
                    raise NetlistError("chain %d crosses lanes %s, not %s" % (index, " ".join(chain["lanes"]) or "none", " ".join(LANES)))
    except NetlistError as error:
        print("scan-shift: FAIL, %s" % error)
        sys.exit(1)

    # REPORT
    print("scan-shift: %s has %d scan flops of its own on %d chains" % (level, own_flops, CHAINS))
    arguments = []
    for index, chain in enumerate(chains):
        detail = ""
        if level == "gue_top":
            cuts = chain["segments"] + [chain["flops"] - len(LANES) * lane_chains[index][0]]
            split = " + lockup + ".join(str(end - start) for start, end in zip([0] + cuts, cuts))
            detail = " (top %s, lanes 4 x %d)" % (split, lane_chains[index][0])
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        print("scan-shift: chain %d has %d flops%s, output %s" % (index, chain["flops"], detail, polarity))
        arguments.append("+length%d=%d +inverted%d=%d" % (index, chain["flops"], index, chain["inversions"] % 2))
    print(" ".join(arguments))


if __name__ == "__main__":
    main()
