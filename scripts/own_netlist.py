"""Flat gate-level netlist reader shared by the own checks."""
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

# single-input cells that pass a signal on, with their inversion
# Repair sizes some logic inverters up to clock inverters (CKINVDC).
REPEATERS = re.compile(r"^(BUF|HB\d|INV|CKINVDC)")
INVERTERS = re.compile(r"^(INV|CKINVDC)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text.replace(" ", "")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            raise SystemExit(f"FAIL {path} is not a flat netlist of one module")
        body_start = text.index(";") + 1
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.alias = {}

        for kind, msb, lsb, names in PORT.findall(text):
            for name in names.split(","):
                name = name.strip()
                if msb:
                    high, low = int(msb), int(lsb)
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind

        for target, source in ASSIGN.findall(text):
            self.alias[net_name(target)] = net_name(source)

        for match in INSTANCE.finditer(text, body_start):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            name = name.strip()
            self.cells[name] = master
            pins = {}
            for pin, net in PIN.findall(body):
                if not net.startswith("{"):
                    pins[pin] = net_name(net)
            self.pins[name] = pins

        self._loads = None
        self._drivers = None

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 16:
            net = self.alias[net]
            seen += 1
        return net

    def _index(self):
        self._loads = {}
        self._drivers = {}
        for name, pins in self.pins.items():
            master = self.cells[name]
            for pin, net in pins.items():
                net = self.resolve(net)
                if is_output(master, pin):
                    self._drivers[net] = (name, pin)
                else:
                    self._loads.setdefault(net, []).append((name, pin))

    def loads(self, net):
        if self._loads is None:
            self._index()
        return self._loads.get(self.resolve(net), [])

    def driver(self, net):
        if self._drivers is None:
            self._index()
        return self._drivers.get(self.resolve(net))


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin == "rd_out"
    return pin in OUTPUT_PINS


def flavor(master):
    """Threshold flavour of an ASAP7 cell (R, L or SL), or None for a macro."""
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return match.group(1) if match else None


def is_flop(master):
    return re.match(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)", master) is not None and "ASAP7" in master


def is_clock_gate(master):
    return master.startswith("ICG")


def is_physical(master):
    return re.match(r"^(TAPCELL|FILLER|DECAP)", master) is not None
