import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def is_constant(name):
    return re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ_]+", name) is not None


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        text = open(path).read()
        top = text.find("module ")
        if top < 0:
            raise ValueError(f"{path}: no module")
        body = text[text.index(";", top) + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self.add_port(keyword, statement)
            elif keyword == "wire" or keyword.startswith("//"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[net_name(left.strip())] = net_name(right.strip())
            else:
                self.add_instance(statement)

    def add_port(self, direction, statement):
        rest = statement[len(direction):]
        bounds = RANGE.search(rest)
        names = [net_name(token) for token in TOKEN.findall(RANGE.sub("", rest))]
        for name in names:
            if bounds:
                high, low = int(bounds.group(1)), int(bounds.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def add_instance(self, statement):
        head = statement.split("(", 1)[0].split()
        if len(head) < 2:
            raise ValueError(f"cannot read statement: {statement[:80]}")
        master = head[0]
        name = net_name(head[1])
        pins = {}
        for pin, expression in PIN.findall(statement):
            nets = [net_name(token) for token in TOKEN.findall(expression)]
            pins[pin] = nets
        self.instances[name] = (master, pins)

    def resolve(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    # Pins not named as outputs are taken as loads
    def connect(self, output_pins):
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    net = self.resolve(net)
                    if pin in output_pins:
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            net = self.resolve(port)
            if direction == "input":
                self.drivers.setdefault(net, []).append((None, port))
            else:
                self.loads.setdefault(net, []).append((None, port))

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            return None
        return self.resolve(nets[0])
