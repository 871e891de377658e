# ----------------------------------------------------------------------
# gate_netlist.py: flat netlist reader for the gate-level scripts
# ----------------------------------------------------------------------

import re

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    """Instances, drivers and loads of a flat OpenROAD netlist, bits as single nets."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()

        for direction, width, name in PORT.findall(self.text):
            bits = [name]
            if width:
                high, low = (int(value) for value in width.strip()[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            name = net_name(name)
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    continue
                pins[pin] = net_name(net)
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        # An assign makes the right-hand net drive the port on the left
        for port, net in ASSIGN.findall(self.text):
            port, net = net_name(port), net_name(net)
            self.loads.setdefault(net, []).append((None, port))
            self.drivers.setdefault(port, (None, net))

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


def verilog_name(name):
    if re.match(r"^[A-Za-z_][\w$]*$", name) or re.match(r"^\d+'[bdh][0-9a-fA-FxzXZ]+$", name):
        return name
    return f"\\{name} "


def reconnect(text, instance, pin, net):
    """Text of the netlist with one pin of one instance moved to another net."""
    head = re.compile(r"^[ \t]*\w+[ \t]+" + re.escape(verilog_name(instance)).replace("\\ ", r"\s*") + r"\s*\(", re.M)
    match = head.search(text)
    if not match:
        raise KeyError(f"instance {instance} not found")
    end = text.index(");", match.end())
    body = text[match.end():end]
    connection = re.compile(r"\." + pin + r"\s*\([^()]*\)")
    if not connection.search(body):
        raise KeyError(f"pin {pin} of {instance} not found")
    body = connection.sub(lambda _: f".{pin}({verilog_name(net)})", body, count=1)
    return text[:match.end()] + body + text[end:]
