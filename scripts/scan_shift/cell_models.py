#!/usr/bin/env python3
import argparse
import re
import sys


# liberty groups as (kind, name, attributes, children)
def parse_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("library_file", "", {}, [])
    stack = [root]
    words = []
    for match in tokens:
        token = match.group(0)
        if token == "{":
            head = " ".join(words)
            kind, _, rest = head.partition("(")
            group = (kind.strip(), rest.rsplit(")", 1)[0].strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif token == "}":
            stack.pop()
            words = []
        elif token == ";":
            statement = " ".join(words)
            words = []
            if ":" in statement:
                key, _, value = statement.partition(" : ")
                if not value:
                    key, _, value = statement.partition(":")
                stack[-1][2][key.strip()] = value.strip().strip('"')
            elif "(" in statement:
                key, _, value = statement.partition("(")
                stack[-1][2][key.strip()] = value.rsplit(")", 1)[0].strip()
        else:
            words.append(token)
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError("unparsed function tail %s" % self.tokens[self.position:])
        return result

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_not()]
        # a space between two factors is an and
        while self.peek() in ("*", "&") or self.starts_factor(self.peek()):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    @staticmethod
    def starts_factor(token):
        return token is not None and (token in ("(", "!") or re.match(r"[A-Za-z_01]", token))

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return "~" + self.parse_not()
        result = self.parse_atom()
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result

    def parse_atom(self):
        token = self.take()
        if token == "(":
            inner = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return "(" + inner + ")"
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError("unexpected token %r" % token)
        return token


def verilog(text):
    result = Expression(text).parse()
    # a two-input mux runs faster in the simulator as a conditional
    mux = re.fullmatch(r"\(\(\((\w+) & (\w+)\)\) \| \(\(~\1 & (\w+)\)\)\)", result)
    if mux:
        return "%s ? %s : %s" % mux.groups()
    mux = re.fullmatch(r"\(\(\(~(\w+) & (\w+)\)\) \| \(\(\1 & (\w+)\)\)\)", result)
    if mux:
        return "%s ? %s : %s" % (mux.group(1), mux.group(3), mux.group(2))
    return result


# event and condition of an active-high level, on the pin itself where the level is its inversion
def edge(level):
    inverted = re.fullmatch(r"~(\w+)", level)
    if inverted:
        return "negedge %s" % inverted.group(1), "!%s" % inverted.group(1)
    return "posedge (%s)" % level, level


# Every prime implicant is kept, so that an unknown input that cannot change the result gives no X
# (a clock gate's enable while its test enable is 1).
def prime_cubes(minterms, width):
    cubes = {format(term, "0%db" % width) for term in minterms}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        for first in cubes:
            for second in cubes:
                differ = [i for i in range(width) if first[i] != second[i]]
                if len(differ) == 1 and "-" not in (first[differ[0]], second[differ[0]]):
                    merged.add(first[:differ[0]] + "-" + first[differ[0] + 1:])
                    used.update((first, second))
        primes |= cubes - used
        cubes = merged
    return sorted(primes)


def cover(inputs, cubes):
    if not cubes:
        return "1'b0"
    terms = []
    for cube in cubes:
        factors = [name if level == "1" else "~" + name for name, level in zip(inputs, cube) if level != "-"]
        terms.append("(" + " & ".join(factors) + ")" if factors else "1'b1")
    return " | ".join(terms)


def statetable_model(cell, table, outputs):
    inputs = table[1].split(",")[0].strip().strip('"').split()
    state = table[1].split(",")[1].strip().strip('"')
    rows = [row.strip() for row in table[2]["table"].split(",") if row.strip()]
    parsed = []
    for row in rows:
        levels, current, result = [part.strip() for part in row.split(":")]
        if current != "-" or result not in ("L", "H", "N"):
            raise ValueError("%s: statetable row %s" % (cell, row))
        parsed.append((levels.split(), result))

    # the first row that matches decides each input combination
    width = len(inputs)
    outcome = {"L": [], "H": []}
    for term in range(2 ** width):
        values = format(term, "0%db" % width)
        for levels, result in parsed:
            if all(level == "-" or {"L": "0", "H": "1"}[level] == value for level, value in zip(levels, values)):
                if result in outcome:
                    outcome[result].append(term)
                break

    lines = ["  reg %s;" % state]
    lines.append("  wire %s_set = %s;" % (state, cover(inputs, prime_cubes(outcome["H"], width))))
    lines.append("  wire %s_reset = %s;" % (state, cover(inputs, prime_cubes(outcome["L"], width))))
    lines.append("  always @*")
    lines.append("    if (%s_set) %s = 1'b1;" % (state, state))
    lines.append("    else if (%s_reset) %s = 1'b0;" % (state, state))
    for pin in outputs:
        lines.append("  assign %s = %s;" % (pin[1], verilog(pin[2]["state_function"])))
    return lines


def cell_model(cell):
    name = cell[1]
    pins = children(cell, "pin")
    inputs = [pin[1] for pin in pins if pin[2].get("direction") == "input"]
    outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
    inouts = [pin[1] for pin in pins if pin[2].get("direction") == "inout"]
    body = []

    # Flops and latches update with non-blocking assignments, so that a flop behind a longer
    # zero-delay clock path still samples the value from before the edge.
    for kind in ("ff", "latch"):
        for group in children(cell, kind):
            state, inverted = [part.strip() for part in group[1].split(",")]
            attributes = group[2]
            clear = verilog(attributes["clear"]) if "clear" in attributes else None
            preset = verilog(attributes["preset"]) if "preset" in attributes else None
            body.append("  reg %s;" % state)
            if any(inverted in pin[2].get("function", "") for pin in outputs):
                body.append("  wire %s = ~%s;" % (inverted, state))
            if kind == "ff":
                clock = verilog(attributes["clocked_on"])
                events = ["posedge %s" % clock if re.fullmatch(r"\w+", clock) else "posedge (%s)" % clock]
                events += [edge(level)[0] for level in (clear, preset) if level]
                body.append("  always @(%s)" % " or ".join(events))
            else:
                body.append("  always @*")
            branch = "if"
            if clear:
                body.append("    %s (%s) %s <= 1'b0;" % (branch, edge(clear)[1], state))
                branch = "else if"
            if preset:
                body.append("    %s (%s) %s <= 1'b1;" % (branch, edge(preset)[1], state))
                branch = "else if"
            if kind == "ff":
                body.append("    %s%s <= %s;" % ("else " if branch != "if" else "", state,
                                                   verilog(attributes["next_state"])))
            else:
                body.append("    %s (%s) %s <= %s;" % (branch, verilog(attributes["enable"]), state,
                                                     verilog(attributes["data_in"])))

    tables = children(cell, "statetable")
    if tables:
        body.extend(statetable_model(name, tables[0], outputs))
    else:
        for pin in outputs:
            if "function" not in pin[2]:
                raise ValueError("%s: output %s has no function" % (name, pin[1]))
            function = verilog(pin[2]["function"])
            if "three_state" in pin[2]:
                function = "(%s) ? 1'bz : %s" % (verilog(pin[2]["three_state"]), function)
            body.append("  assign %s = %s;" % (pin[1], function))

    ports = [pin[1] for pin in outputs] + inputs + inouts
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    lines += ["  output %s;" % pin[1] for pin in outputs]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  inout %s;" % pin for pin in inouts]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True, help="netlist whose cells need a model")
    parser.add_argument("--skip", action="append", default=[], help="cell modelled elsewhere")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    library = parse_groups(open(arguments.liberty).read())
    cells = {}
    for group in library[3]:
        for cell in children(group, "cell"):
            cells[cell[1]] = cell

    netlist = open(arguments.netlist).read()
    used = sorted(set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist, flags=re.M)) - {"module"})
    missing = [name for name in used if name not in cells and name not in arguments.skip]
    if missing:
        sys.exit("cell_models: no Liberty cell for %s" % " ".join(missing))

    modelled = [name for name in used if name not in arguments.skip]
    with open(arguments.output, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        for name in modelled:
            output.write(cell_model(cells[name]))
    print("cell_models: %d cells from %s" % (len(modelled), arguments.liberty))


if __name__ == "__main__":
    main()
