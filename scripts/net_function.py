#!/usr/bin/env python3
# Nets of a flat netlist that carry a given function of register outputs and ports
#
#   net_function.py NETLIST LIBERTY_DIR QUERY OUT_TCL [--report FILE]
#
# The netlist is simulated on random vectors, registers, macros and ports being the free
# inputs. Each query names a function of those, and every net whose values equal it (or its
# complement) on all vectors is listed. The vectors favour the values that the query names, so
# that rare terms such as an address decode are true often enough to tell nets apart.
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_verilog  # noqa: E402

VECTORS = 8192
CHECK_VECTORS = 16384
ROUNDS = 3
MAX_PROOF_INPUTS = 24


def fail(message):
    print(f"ERROR: {message}")
    print("NET FUNCTION FAIL")
    sys.exit(2)


# Liberty functions of every combinational output pin, and the cells that hold state
def read_liberty(directory):
    functions = {}
    sequential = set()
    files = sorted(Path(directory).glob("*TT*.lib*"))
    if not files:
        fail(f"no Liberty files in {directory}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b", body):
                sequential.add(cell)
                continue
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    functions.setdefault(cell, {})[pin.group(1)] = function.group(1)
    if not functions:
        fail(f"no cell functions read from {directory}")
    return functions, sequential


def python_expression(function):
    # Liberty: ! or ' negates, * or & or space is AND, + or | is OR, ^ is XOR
    text = function.replace("'", "")
    if "'" in function:
        fail(f"postfix negation in '{function}' is not read")
    text = re.sub(r"\s*\+\s*|\s*\|\s*", " | ", text)
    text = re.sub(r"\s*\*\s*|\s*&\s*", " & ", text)
    text = re.sub(r"\s*\^\s*", " ^ ", text)
    text = text.replace("!", "~")
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", text)
    if re.search(r"[^\w\s()~&|^]", text):
        fail(f"cannot read the function '{function}'")
    return compile(text, function, "eval")


def register_name(instance):
    return instance.name.replace("\\", "").split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("query")
    parser.add_argument("out")
    parser.add_argument("--report")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        netlist = read_verilog(args.netlist)
    except NetlistError as error:
        fail(str(error))
    functions, sequential = read_liberty(args.liberty)

    # Query: 'bias REGISTER VALUE' favours a register's value, 'query NAME EXPRESSION' asks for
    # a function of r("register"), p("port") and the Python operators on integers
    biases = {}
    queries = []
    try:
        lines = Path(args.query).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {args.query}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split(None, 2)
        if words[0] == "bias" and len(words) == 3:
            biases[words[1]] = int(words[2], 0)
        elif words[0] == "query" and len(words) == 3:
            queries.append((words[1], words[2]))
        else:
            fail(f"{args.query}:{number}: cannot read '{line}'")
    if not queries:
        fail(f"{args.query}: no query")

    # Registers by their RTL name, and the state each output pin shows
    registers = {}
    drivers = {}
    for instance in netlist.instances:
        cell = instance.cell
        if cell in functions:
            for pin, bits in instance.pins.items():
                if pin in functions[cell]:
                    for bit in bits:
                        drivers[bit] = (instance, pin)
        elif cell in sequential and ("QN" in instance.pins or "Q" in instance.pins):
            name = register_name(instance)
            if name in registers:
                fail(f"two registers are named {name}")
            registers[name] = instance

    compiled = {}
    for cell, pins in functions.items():
        compiled[cell] = {pin: python_expression(text) for pin, text in pins.items()}
    for name in biases:
        if name not in registers:
            fail(f"bias on {name}, which is no register")

    # One round of random vectors; with candidates, only their cones are evaluated
    def simulate(seed, vectors, candidates):
        rng = random.Random(seed)
        mask = (1 << vectors) - 1
        # Free values: registers (biased where asked), macros, ports and anything without a function
        values = {}
        register_value = {}
        for name, instance in registers.items():
            favour = biases.get(name)
            if favour is None:
                value = rng.getrandbits(vectors)
            else:
                # the favoured value on seven vectors in eight
                keep = rng.getrandbits(vectors) | rng.getrandbits(vectors)
                favoured = mask if favour else 0
                value = (favoured & keep) | (rng.getrandbits(vectors) & ~keep & mask)
            register_value[name] = value
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if pin == "QN":
                        values[bit] = ~value & mask
                    elif pin == "Q":
                        values[bit] = value

        # Ports and the outputs of macros and other cells without a function are free
        for port in netlist.inputs:
            values.setdefault(port, rng.getrandbits(vectors))

        # Evaluation in the order of need
        sys.setrecursionlimit(100000)
        constants = {"1'b0": 0, "1'b1": mask, "1'h0": 0, "1'h1": mask}

        def value_of(net):
            net = netlist.aliases.get(net, net)
            if net in constants:
                return constants[net]
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top not in drivers:
                    values[top] = rng.getrandbits(vectors)
                    stack.pop()
                    continue
                instance, pin = drivers[top]
                inputs = {}
                pending = []
                for input_pin, bits in instance.pins.items():
                    if input_pin in functions[instance.cell] or not bits:
                        continue
                    source = netlist.aliases.get(bits[0], bits[0])
                    if source in constants:
                        inputs[input_pin] = constants[source]
                    elif source in values:
                        inputs[input_pin] = values[source]
                    else:
                        pending.append(source)
                if pending:
                    if len(stack) > 200000:
                        fail(f"combinational loop near {top}")
                    stack.extend(pending)
                    continue
                result = eval(compiled[instance.cell][pin], {"__builtins__": {}}, inputs) & mask
                for output_pin, bits in instance.pins.items():
                    if output_pin == pin:
                        for bit in bits:
                            values[bit] = result
                stack.pop()
            return values[net]

        def r(name):
            if name not in register_value:
                fail(f"no register {name}")
            return register_value[name]

        def p(name):
            if name not in netlist.inputs:
                fail(f"no input port {name}")
            return value_of(name)

        def field(name, low, high):
            return [r(f"{name}[{bit}]") for bit in range(low, high + 1)]

        def equals(bits, number):
            result = mask
            for index, bit in enumerate(bits):
                result &= bit if (number >> index) & 1 else ~bit & mask
            return result

        def mux(select, one, zero):
            return (select & one) | (~select & mask & zero)

        targets = {}
        environment = {"r": r, "p": p, "field": field, "equals": equals, "mux": mux, "mask": mask}
        for name, expression in queries:
            try:
                targets[name] = eval(expression, {"__builtins__": {}}, {**environment, **targets}) & mask
            except NameError as error:
                fail(f"query {name}: {error}")
            ones = bin(targets[name]).count("1")
            if ones < 16 or vectors - ones < 16:
                fail(f"query {name} is {ones} of {vectors} vectors true: bias its registers")

        # Every driven net, or the candidates of an earlier round
        matches = {name: [] for name in targets}
        if candidates is None:
            for net in list(drivers):
                value_of(net)
            by_value = {}
            for net in drivers:
                by_value.setdefault(values[net], []).append(net)
            for name, target in targets.items():
                for net in by_value.get(target, []):
                    matches[name].append((net, 0))
                for net in by_value.get(~target & mask, []):
                    matches[name].append((net, 1))
        else:
            for name, found in candidates.items():
                for net, inverted in found:
                    if value_of(net) == (~targets[name] & mask if inverted else targets[name]):
                        matches[name].append((net, inverted))
        return matches

    # A net that differs from the query on any vector of any round is dropped: a first round
    # over every net, then further rounds with other seeds over the nets left
    matches = simulate(args.seed, VECTORS, None)
    for round_number in range(1, ROUNDS):
        matches = simulate(args.seed + round_number, CHECK_VECTORS, matches)

    # Proof: a net is kept only if its cone reads nothing but the query's own registers and
    # ports, and it equals the query on every assignment of them
    leaf_of = {}
    for name, instance in registers.items():
        for pin, bits in instance.pins.items():
            for bit in bits:
                if pin in ("Q", "QN"):
                    leaf_of[bit] = (("r", name), pin == "QN")
    for port in netlist.inputs:
        leaf_of[port] = (("p", port), False)
    constants = {"1'b0", "1'b1", "1'h0", "1'h1"}

    def cone_support(net):
        seen = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            current = netlist.aliases.get(current, current)
            if current in constants or current in seen:
                continue
            seen.add(current)
            if current in leaf_of:
                leaves.add(leaf_of[current][0])
                continue
            if current not in drivers:
                return None
            instance, _ = drivers[current]
            for input_pin, bits in instance.pins.items():
                if input_pin not in functions[instance.cell] and bits:
                    stack.append(bits[0])
        return leaves

    def query_values(leaf_value, mask):
        def r(name):
            if name not in registers:
                fail(f"no register {name}")
            return leaf_value(("r", name))

        def p(name):
            if name not in netlist.inputs:
                fail(f"no input port {name}")
            return leaf_value(("p", name))

        def field(name, low, high):
            return [r(f"{name}[{bit}]") for bit in range(low, high + 1)]

        def equals(bits, number):
            result = mask
            for index, bit in enumerate(bits):
                result &= bit if (number >> index) & 1 else ~bit & mask
            return result

        def mux(select, one, zero):
            return (select & one) | (~select & mask & zero)

        environment = {"r": r, "p": p, "field": field, "equals": equals, "mux": mux, "mask": mask}
        results = {}
        for name, expression in queries:
            results[name] = eval(expression, {"__builtins__": {}}, {**environment, **results}) & mask
        return results

    # The leaves that each query reads, and those of the queries it names
    query_support = {}
    every_query = list(queries)
    for index, (name, expression) in enumerate(every_query):
        touched = set()

        def record(leaf, touched=touched):
            touched.add(leaf)
            return 0
        queries[:] = every_query[:index + 1]
        query_values(record, 1)
        query_support[name] = touched
    queries[:] = every_query

    def cone_value(net, patterns, mask):
        values = {"1'b0": 0, "1'h0": 0, "1'b1": mask, "1'h1": mask}
        for leaf_net, (leaf, inverted) in leaf_of.items():
            if leaf in patterns:
                values[leaf_net] = ~patterns[leaf] & mask if inverted else patterns[leaf]
        stack = [netlist.aliases.get(net, net)]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            instance, pin = drivers[top]
            inputs = {}
            pending = []
            for input_pin, bits in instance.pins.items():
                if input_pin in functions[instance.cell] or not bits:
                    continue
                source = netlist.aliases.get(bits[0], bits[0])
                if source in values:
                    inputs[input_pin] = values[source]
                else:
                    pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            values[top] = eval(compiled[instance.cell][pin], {"__builtins__": {}}, inputs) & mask
            stack.pop()
        return values[netlist.aliases.get(net, net)]

    proved = {name: [] for name in matches}
    refused = {name: 0 for name in matches}
    for name, found in matches.items():
        leaves = sorted(query_support[name])
        if len(leaves) > MAX_PROOF_INPUTS:
            fail(f"query {name} reads {len(leaves)} inputs, more than {MAX_PROOF_INPUTS} to enumerate")
        size = 1 << len(leaves)
        mask = (1 << size) - 1
        patterns = {}
        for index, leaf in enumerate(leaves):
            block = 1 << index
            pattern = ((1 << block) - 1) << block
            width = 2 * block
            while width < size:
                pattern |= pattern << width
                width *= 2
            patterns[leaf] = pattern & mask
        target = query_values(lambda leaf: patterns.get(leaf, 0), mask)[name]
        for net, inverted in found:
            support = cone_support(net)
            if support is None or not support <= set(leaves):
                refused[name] += 1
                continue
            value = cone_value(net, patterns, mask)
            if value == (~target & mask if inverted else target):
                proved[name].append((net, inverted))
            else:
                refused[name] += 1
    matches = proved

    load_count = {}
    for instance in netlist.instances:
        for pin, bits in instance.pins.items():
            if instance.cell in functions and pin in functions[instance.cell]:
                continue
            for bit in bits:
                load_count[bit] = load_count.get(bit, 0) + 1

    lines = []
    with open(args.out, "w") as handle:
        handle.write(f"# Nets found by function in {args.netlist} ({VECTORS} vectors, then {ROUNDS - 1} rounds of "
                     f"{CHECK_VECTORS}, seeds from {args.seed})\n")
        handle.write(f"# Generated by scripts/net_function.py from {args.query}\n")
        for name, found in matches.items():
            handle.write(f"set net_function({name}) {{{' '.join(net for net, inverted in found if not inverted)}}}\n")
            handle.write(f"set net_function({name}_n) {{{' '.join(net for net, inverted in found if inverted)}}}\n")
            for net, inverted in found:
                instance, pin = drivers[net]
                lines.append(f"{name:24s} {'inverted' if inverted else 'same':8s} {net} "
                             f"{instance.cell}/{pin} {instance.name} loads {load_count.get(net, 0)}")
            if not found:
                lines.append(f"{name:24s} none")
    report = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(report)
    sys.stdout.write(report)
    print(f"NET FUNCTION DONE {len(matches)} queries, {sum(1 for found in matches.values() if found)} found")


if __name__ == "__main__":
    main()
