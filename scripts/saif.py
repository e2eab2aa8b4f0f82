# SAIF reader and writer for the measurement scripts
import re

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read(path):
    """Returns the header (keyword -> text) and {(instance path, net): {T0, T1, TX, TC, ...}}."""
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    if tokens[:2] != ["(", "SAIFILE"]:
        raise SaifError(f"{path} is not a SAIF file")
    header = {}
    nets = {}
    stack = []
    instances = []
    position = 0
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == ")":
                if not stack:
                    raise SaifError(f"{path}: unbalanced parentheses")
                if stack.pop() == "INSTANCE":
                    instances.pop()
                position += 1
                continue
            if token != "(":
                raise SaifError(f"{path}: unexpected '{token}'")
            keyword = tokens[position + 1]
            position += 2
            if stack and stack[-1] in ("NET", "PORT"):
                # One net: (name (T0 n) (T1 n) ...)
                counts = {}
                while tokens[position] == "(":
                    key, amount, closing = tokens[position + 1:position + 4]
                    if closing != ")":
                        raise SaifError(f"{path}: cannot parse the net {keyword}")
                    counts[key] = int(amount)
                    position += 4
                if tokens[position] != ")":
                    raise SaifError(f"{path}: cannot parse the net {keyword}")
                nets[("/".join(instances), unescape(keyword))] = counts
                position += 1
                continue
            stack.append(keyword)
            if keyword == "INSTANCE":
                instances.append(unescape(tokens[position]))
                position += 1
            elif keyword not in ("SAIFILE", "NET", "PORT"):
                values = []
                while tokens[position] not in ("(", ")"):
                    values.append(tokens[position])
                    position += 1
                header[keyword] = " ".join(values)
    except (IndexError, ValueError):
        raise SaifError(f"{path}: file ends inside a group or has an unreadable count")
    if stack:
        raise SaifError(f"{path}: file ends inside a group")
    if "DURATION" not in header:
        raise SaifError(f"{path} has no DURATION")
    return header, nets


def escape(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def write_pins(path, header, scope, ports, pins):
    """Writes the ports' activity and one INSTANCE per cell with the activity of its pins, under scope (a/b)."""
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             "(DIVIDER / )", f"(TIMESCALE {header.get('TIMESCALE', '1 ps')})",
             f"(DURATION {header['DURATION']})"]
    parts = scope.split("/")
    lines += [f"(INSTANCE {part}" for part in parts]
    lines.append("(NET")
    for port, counts in ports.items():
        fields = " ".join(f"({key} {value})" for key, value in counts.items())
        lines.append(f"({escape(port)} {fields})")
    lines.append(")")
    for instance, activity in pins.items():
        lines.append(f"(INSTANCE {escape(instance)}")
        lines.append("(NET")
        for pin, counts in activity.items():
            fields = " ".join(f"({key} {value})" for key, value in counts.items())
            lines.append(f"({escape(pin)} {fields})")
        lines.append(")")
        lines.append(")")
    lines += [")"] * len(parts)
    lines.append(")")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
