# Spare cells and revision ties of a netlist read by netlist.py
import re

PREFIX = "spare_"
OUTPUT_PINS = ("Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L")
TIE = re.compile(r"^TIE(HI|LO)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
REVISION = re.compile(r"^u_regs\.u_revision\.u_(metal|alt)_(\d)$")
REVISION_BITS = 4


class Spares:
    def __init__(self):
        self.unused = set()
        self.used = set()
        self.unused_flops = set()
        self.used_flops = set()
        self.revision = {}

    @property
    def total(self):
        return len(self.unused) + len(self.used)

    def summary(self):
        return (f"{self.total} spare cells, {len(self.unused)} unused and {len(self.used)} in use; "
                f"spare flops {len(self.unused_flops)} unused, {len(self.used_flops)} in use")


# A spare is unused while no output of it has a load. A group's tie cell stays unused while
# every load of it is an unused spare, so a metal change that wires a spare into the logic
# takes the tie along with it.
def classify(design):
    def canonical(net):
        for _ in range(100):
            if net not in design.aliases:
                break
            net = design.aliases[net]
        return net

    users = {}
    for instance in design.instances:
        for pin, bits in instance.pins.items():
            for net in bits:
                if "'" not in net:
                    users.setdefault(canonical(net), []).append((instance, pin))
    port_nets = {canonical(port) for port in design.outputs | design.inouts}
    for target in design.aliases:
        if target in design.outputs:
            port_nets.add(canonical(target))

    def loads(instance):
        found = []
        for pin in OUTPUT_PINS:
            for net in instance.pins.get(pin, []):
                if "'" in net:
                    continue
                net = canonical(net)
                if net in port_nets:
                    found.append((None, net))
                found += [(user, user_pin) for user, user_pin in users.get(net, [])
                          if user is not instance or user_pin != pin]
        return found

    result = Spares()
    candidates = [instance for instance in design.instances if instance.name.startswith(PREFIX)]
    ties = []
    for instance in candidates:
        if TIE.match(instance.cell):
            ties.append(instance)
            continue
        used = bool(loads(instance))
        (result.used if used else result.unused).add(instance.name)
        if FLOP.match(instance.cell):
            (result.used_flops if used else result.unused_flops).add(instance.name)
    for instance in ties:
        unused = all(user is not None and user.name in result.unused for user, _ in loads(instance))
        (result.unused if unused else result.used).add(instance.name)

    for instance in design.instances:
        match = REVISION.match(instance.name)
        if match:
            result.revision[instance.name] = (instance, bool(loads(instance)))
    return result
