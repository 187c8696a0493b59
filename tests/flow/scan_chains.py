"""Scan chains traced through a DEF's nets, with the clock of every flop on them."""

import re

from layout_reader import ReadError

# Buffers and inverters are followed through: a chain may be repaired with them, and a clock tree is made of them.
FOLLOW_LIMIT = 64


class Design:
    """Connectivity of one level: the nets of every instance pin and port, and each pin's direction."""

    def __init__(self, layout, liberty, lef):
        self.layout = layout
        self.liberty = liberty
        self.lef = lef
        self.net_of = {}
        for net in layout.nets.values():
            for owner, pin in net.connections:
                self.net_of[(owner, pin)] = net.name

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.layout.pins.get(pin)
            if port is None or port.direction is None:
                raise ReadError(f"port {pin} has no direction in {self.layout.path}")
            # an input port drives its net, an output port loads it
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port.direction, port.direction)
        master = self.layout.components[instance].master
        direction = self.liberty.direction(master, pin)
        if direction is None:
            macro = self.lef.macros.get(master)
            if macro is not None and pin in macro["pins"]:
                direction = macro["pins"][pin]["direction"]
        if direction is None:
            raise ReadError(f"no direction for pin {pin} of {master}")
        return direction

    def is_buffer(self, instance):
        master = self.layout.components[instance].master
        pins = self.master_pins(master)
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return len(inputs) == 1 and len(outputs) == 1

    def master_pins(self, master):
        cell = self.liberty.directions.get(re.sub(r"_ASAP7_75t_(SL|L|R|SRAM)$", "", master))
        if cell is not None:
            return cell
        macro = self.lef.macros.get(master)
        if macro is None:
            raise ReadError(f"no view of {master}")
        return {pin: values["direction"] for pin, values in macro["pins"].items() if values["use"] not in ("POWER", "GROUND")}

    def output_net(self, instance):
        nets = [self.net_of[(instance, pin)] for pin, direction in self.master_pins(self.layout.components[instance].master).items()
                if direction == "OUTPUT" and (instance, pin) in self.net_of]
        return nets

    def driver(self, net_name):
        drivers = [(owner, pin) for owner, pin in self.layout.nets[net_name].connections
                   if self.direction(owner, pin) == "OUTPUT"]
        if len(drivers) != 1:
            raise ReadError(f"net {net_name} has {len(drivers)} drivers")
        return drivers[0]


def is_scan_flop(design, instance):
    master = design.layout.components[instance].master
    return master.startswith("SDF") and "SI" in design.master_pins(master)


def clock_source(design, instance, clock_pin, ports):
    """The clock port that reaches a clock pin through buffers, inverters and clock gates."""
    net = design.net_of.get((instance, clock_pin))
    for _ in range(FOLLOW_LIMIT):
        if net is None:
            return None
        owner, pin = design.driver(net)
        if owner == "PIN":
            return pin if pin in ports else None
        pins = design.master_pins(design.layout.components[owner].master)
        if "CLK" in pins and pins.get("GCLK") == "OUTPUT":
            net = design.net_of.get((owner, "CLK"))
        elif design.is_buffer(owner):
            source = [name for name, direction in pins.items() if direction == "INPUT"][0]
            net = design.net_of.get((owner, source))
        else:
            return None
    return None


def successors(design, net_name, segment_inputs, depth=0):
    """Chain elements that a net feeds: scan flops by their SI, segments by their scan input, or scan_out ports."""
    found = []
    if depth > FOLLOW_LIMIT:
        raise ReadError(f"buffers after net {net_name} run deeper than {FOLLOW_LIMIT}")
    for owner, pin in design.layout.nets[net_name].connections:
        if owner == "PIN":
            if re.fullmatch(r"scan_out\[\d+\]", pin):
                found.append(("port", pin))
            continue
        if design.direction(owner, pin) != "INPUT":
            continue
        if pin == "SI" and is_scan_flop(design, owner):
            found.append(("flop", owner))
        elif (owner, pin) in segment_inputs:
            found.append(("segment", (owner, pin)))
        elif design.is_buffer(owner):
            for net in design.output_net(owner):
                found += successors(design, net, segment_inputs, depth + 1)
    return found


def trace_chains(design, segments=None):
    """Every chain from its scan_in port. segments maps a macro's chain input (instance, pin) to its output pin and length.
    Gives {index: {"elements": [...], "end": port or None, "error": text or None}}."""
    segments = segments or {}
    chains = {}
    for port in sorted(design.layout.pins, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        index = int(match.group(1))
        elements = []
        chain = {"elements": elements, "end": None, "error": None}
        chains[index] = chain
        net = design.layout.pins[port].net
        seen = set()
        while True:
            if net is None or net not in design.layout.nets:
                chain["error"] = f"chain {index} stops at an unconnected pin after {len(elements)} elements"
                break
            following = successors(design, net, segments)
            if len(following) != 1:
                names = ", ".join(str(item[1]) for item in following[:4])
                chain["error"] = (f"chain {index} has {len(following)} successors after {len(elements)} elements"
                                  + (f" ({names})" if names else ""))
                break
            kind, item = following[0]
            if kind == "port":
                chain["end"] = item
                break
            if item in seen:
                chain["error"] = f"chain {index} loops at {item}"
                break
            seen.add(item)
            elements.append((kind, item))
            if kind == "flop":
                outputs = design.output_net(item)
                if len(outputs) != 1:
                    chain["error"] = f"scan flop {item} has {len(outputs)} connected outputs"
                    break
                net = outputs[0]
            else:
                owner, _ = item
                net = design.net_of.get((owner, segments[item]["output"]))
    return chains
