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


def _rect(values):
    return tuple(round(float(value) * 1000) for value in values)


def lef_macros(paths):
    """Size and pin rectangles of every macro, in DEF units"""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": (0, 0), "pins": {}}
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = _rect([words[1], words[3]])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = []
                elif macro and words[0] == "OBS":
                    pin = None
                elif macro and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT":
                    macros[macro]["pins"][pin].append((layer,) + _rect(words[1:5]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def lef_via_rects(path):
    vias = {}
    via = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA":
                via = words[1]
                vias[via] = []
            elif via and words[0] == "LAYER":
                layer = words[1]
            elif via and words[0] == "RECT":
                vias[via].append((layer,) + _rect(words[1:5]))
            elif via and words[0] == "END" and words[1] == via:
                via = None
    return vias


def def_via_rects(lines):
    vias = {}
    if section(lines, "VIAS") is None:
        return vias
    for name, text in entries(lines, "VIAS"):
        found = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(text))
        if found:
            vias[name] = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in found]
    return vias


def components(lines):
    placed = {}
    for name, text in entries(lines, "COMPONENTS"):
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(text))
        if match:
            placed[name] = (text[0].split()[2], int(match.group(1)), int(match.group(2)), match.group(3))
    return placed


def placed_rect(size, orient, x, y, rect):
    width, height = size
    x0, y0, x1, y1 = rect
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    else:
        raise Unparsed("orientation %s is not read" % orient)
    return (x + box[0], y + box[1], x + box[2], y + box[3])


def port_rects(lines):
    """Rectangles of every port, by pin name"""
    ports = {}
    for name, text in entries(lines, "PINS"):
        joined = " ".join(text)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined)
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", joined)
        if not match:
            continue
        x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
        if orient != "N":
            raise Unparsed("port %s is turned %s" % (name, orient))
        ports[name] = [(layer, x + int(a), y + int(b), x + int(c), y + int(d)) for layer, a, b, c, d in shapes]
    return ports


def statement_rects(shape, vias):
    """Rectangles that a wiring shape draws, by layer"""
    if shape[0] == "rect":
        return [shape[1:]]
    _, _, via, x, y = shape
    if via not in vias:
        raise Unparsed("via %s has no rectangles" % via)
    return [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in vias[via]]


def touch(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] and
            first[2] <= second[4] and second[2] <= first[4])
