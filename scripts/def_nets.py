"""Nets of a routed DEF: entries as written, and the shapes of their wiring"""
import re


class Unparsed(Exception):
    pass


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    """First and last line of a section, its header and END line included"""
    start = next((i for i, line in enumerate(lines) if re.match(r"%s \d+ ;" % name, line)), None)
    if start is None:
        return None
    end = next((i for i in range(start, len(lines)) if lines[i] == "END " + name), None)
    if end is None:
        raise Unparsed("%s has no END line" % name)
    return start, end


def entries(lines, name):
    """Entries of a section in their order, as (net, list of lines)"""
    bounds = section(lines, name)
    if bounds is None:
        raise Unparsed("no %s section" % name)
    start, end = bounds
    found = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            if current is not None:
                raise Unparsed("entry %s has no closing ';'" % current[0])
            current = (line.split()[1], [line])
        elif current is None:
            raise Unparsed("line outside an entry in %s: %s" % (name, line.strip()))
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            found.append(current)
            current = None
    if current is not None:
        raise Unparsed("entry %s has no closing ';'" % current[0])
    count = int(lines[start].split()[1])
    if count != len(found):
        raise Unparsed("%s says %d entries and holds %d" % (name, count, len(found)))
    return found


def split_entry(entry_lines):
    """Header tokens (connections and attributes) and wiring statements"""
    tokens = " ".join(entry_lines).split()
    if tokens[-1] != ";":
        raise Unparsed("entry %s does not end in ' ;'" % tokens[1])
    tokens = tokens[:-1]
    header = tokens
    statements = []
    for i in range(len(tokens) - 1):
        if tokens[i] == "+" and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            header = tokens[:i]
            wiring = tokens[i + 2:]
            if "+" in wiring:
                raise Unparsed("entry %s has attributes behind its wiring" % tokens[1])
            statement = []
            for token in wiring:
                if token == "NEW":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(token)
            statements.append(statement)
            break
    return header, statements


def connections(header):
    text = " ".join(header)
    return sorted(re.findall(r"\( (\S+ \S+) \)", text))


def rule_of(header):
    for i, token in enumerate(header[:-1]):
        if token == "NONDEFAULTRULE":
            return header[i + 1]
    return None


def lef_widths(path):
    """Default width of every routing layer, in nanometres (DEF units)"""
    widths = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"LAYER (\S+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
            if match and layer and layer not in widths:
                widths[layer] = round(float(match.group(1)) * 1000)
    return widths


def lef_via_layers(path):
    layers = {}
    via = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"VIA (\S+)", line)
            if match:
                via = match.group(1)
                layers[via] = []
                continue
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match and via:
                layers[via].append(match.group(1))
            if via and line.startswith("END " + via):
                via = None
    return layers


def def_via_layers(lines):
    layers = {}
    bounds = section(lines, "VIAS")
    if bounds is None:
        return layers
    for name, text in entries(lines, "VIAS"):
        joined = " ".join(text)
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", joined)
        if match:
            layers[name] = list(match.groups())
        else:
            layers[name] = sorted(set(re.findall(r"\+ RECT (\S+)", joined)))
    return layers


def rule_widths(lines):
    """Widths of each non-default rule by layer"""
    rules = {}
    bounds = section(lines, "NONDEFAULTRULES")
    if bounds is None:
        return rules
    start, end = bounds
    rule = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s+- (\S+)", line)
        if match:
            rule = match.group(1)
            rules[rule] = {}
            continue
        match = re.match(r"\s+\+ LAYER (\S+) WIDTH (\d+)", line)
        if match and rule:
            rules[rule][match.group(1)] = int(match.group(2))
        if "WIREEXT" in line:
            raise Unparsed("rule %s sets a wire extension" % rule)
    return rules


def _points(tokens, net):
    """Points of a statement, '*' resolved, and the tokens behind them"""
    points = []
    i = 0
    while i < len(tokens) and tokens[i] == "(":
        close = tokens.index(")", i)
        values = tokens[i + 1:close]
        if len(values) != 2:
            raise Unparsed("net %s: a point with an extension or mask: %s" % (net, " ".join(values)))
        x, y = values
        if x == "*":
            x = points[-1][0]
        if y == "*":
            y = points[-1][1]
        points.append((int(x), int(y)))
        i = close + 1
    return points, tokens[i:]


def shapes(net, header, statements, widths, rules):
    """Each statement as ('rect', layer, x0, y0, x1, y1) or ('via', layer, via, x, y)"""
    rule = rules.get(rule_of(header), {}) if rule_of(header) else {}
    found = []
    for statement in statements:
        if not statement:
            raise Unparsed("net %s: an empty wiring statement" % net)
        layer = statement[0]
        rest = statement[1:]
        taper = False
        if rest and rest[0] == "TAPER":
            taper = True
            rest = rest[1:]
        points, rest = _points(rest, net)
        width = widths[layer] if taper or layer not in rule else rule[layer]
        if not points:
            raise Unparsed("net %s: a statement without a point: %s" % (net, " ".join(statement)))
        if len(points) == 2 and not rest:
            (x0, y0), (x1, y1) = points
            half = width // 2
            if width % 2:
                raise Unparsed("net %s: odd width %d on %s" % (net, width, layer))
            if y0 == y1 and x0 != x1:
                found.append(("rect", layer, min(x0, x1) - half, y0 - half, max(x0, x1) + half, y0 + half))
            elif x0 == x1 and y0 != y1:
                found.append(("rect", layer, x0 - half, min(y0, y1) - half, x0 + half, max(y0, y1) + half))
            else:
                raise Unparsed("net %s: a segment that is neither across nor upright: %s" % (net, " ".join(statement)))
        elif len(points) == 1 and len(rest) == 7 and rest[0] == "RECT" and rest[1] == "(" and rest[6] == ")":
            x, y = points[0]
            dx0, dy0, dx1, dy1 = (int(value) for value in rest[2:6])
            found.append(("rect", layer, x + dx0, y + dy0, x + dx1, y + dy1))
        elif len(points) == 1 and len(rest) == 1 and rest[0] not in ("RECT", "(", ")"):
            found.append(("via", layer, rest[0], points[0][0], points[0][1]))
        else:
            raise Unparsed("net %s: a statement that is not read: %s" % (net, " ".join(statement)))
    return found
