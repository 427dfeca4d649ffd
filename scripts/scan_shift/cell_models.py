#!/usr/bin/env python3
"""Behavioural Verilog models of Liberty cells, for zero-delay gate-level simulation."""

import argparse
import re
import sys


# Outputs of flops and latches change after a delay, so that a flop behind a longer
# zero-delay clock path still samples the value from before the edge.
PRIMITIVES = """primitive model_ff (q, clock, data, clear, preset);
  output q;
  reg q;
  input clock, data, clear, preset;
  table
    ?    ?  1    ?    : ? : 0;
    ?    ?  0    1    : ? : 1;
    ?    ?  x    0    : 0 : 0;
    ?    ?  0    x    : 1 : 1;
    (01) 0  0    0    : ? : 0;
    (01) 1  0    0    : ? : 1;
    (0x) 0  0    0    : 0 : 0;
    (0x) 1  0    0    : 1 : 1;
    (x1) 0  0    0    : 0 : 0;
    (x1) 1  0    0    : 1 : 1;
    (?0) ?  0    0    : ? : -;
    (1x) ?  0    0    : ? : -;
    ?    *  0    0    : ? : -;
    ?    ?  (?0) 0    : ? : -;
    ?    ?  0    (?0) : ? : -;
  endtable
endprimitive
primitive model_latch (q, enable, data, clear, preset);
  output q;
  reg q;
  input enable, data, clear, preset;
  table
    ? ? 1 ? : ? : 0;
    ? ? 0 1 : ? : 1;
    ? ? x 0 : 0 : 0;
    ? ? 0 x : 1 : 1;
    1 0 0 0 : ? : 0;
    1 1 0 0 : ? : 1;
    0 ? 0 0 : ? : -;
    x 0 0 0 : 0 : 0;
    x 1 0 0 : 1 : 1;
  endtable
endprimitive
"""


def parse_groups(text):
    """Liberty as nested (kind, name, attributes, children) tuples."""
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
    """Liberty boolean function to a Verilog expression."""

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
    return Expression(text).parse()


def statetable_model(cell, table, outputs):
    inputs = table[1].split(",")[0].strip().strip('"').split()
    state = table[1].split(",")[1].strip().strip('"')
    lines = ["  reg %s;" % state, "  always @* begin"]
    rows = [row.strip() for row in table[2]["table"].split(",") if row.strip()]
    first = True
    for row in rows:
        levels, _, result = [part.strip() for part in row.split(":")]
        terms = []
        for name, level in zip(inputs, levels.split()):
            if level == "L":
                terms.append("%s == 1'b0" % name)
            elif level == "H":
                terms.append("%s == 1'b1" % name)
            elif level != "-":
                raise ValueError("%s: statetable level %s" % (cell, level))
        if result == "N":
            continue
        value = {"L": "1'b0", "H": "1'b1"}.get(result)
        if value is None:
            raise ValueError("%s: statetable result %s" % (cell, result))
        keyword = "if" if first else "else if"
        lines.append("    %s (%s) %s = %s;" % (keyword, " && ".join(terms) or "1'b1", state, value))
        first = False
    lines.append("  end")
    for pin in outputs:
        lines.append("  assign %s = %s;" % (pin[1], verilog(pin[2]["state_function"])))
    return lines


def cell_model(cell, q_delay):
    name = cell[1]
    pins = children(cell, "pin")
    inputs = [pin[1] for pin in pins if pin[2].get("direction") == "input"]
    outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
    body = []

    for kind in ("ff", "latch"):
        for group in children(cell, kind):
            state, inverted = [part.strip() for part in group[1].split(",")]
            attributes = group[2]
            if kind == "ff":
                control = verilog(attributes["clocked_on"])
                data = verilog(attributes["next_state"])
            else:
                control = verilog(attributes["enable"])
                data = verilog(attributes["data_in"])
            clear = verilog(attributes["clear"]) if "clear" in attributes else "1'b0"
            preset = verilog(attributes["preset"]) if "preset" in attributes else "1'b0"
            body.append("  wire %s, %s_control, %s_data, %s_clear, %s_preset;" % ((state,) * 5))
            body.append("  wire %s = ~%s;" % (inverted, state))
            body.append("  assign %s_control = %s;" % (state, control))
            body.append("  assign %s_data = %s;" % (state, data))
            body.append("  assign %s_clear = %s;" % (state, clear))
            body.append("  assign %s_preset = %s;" % (state, preset))
            body.append("  model_%s #(%s) %s_storage (%s, %s_control, %s_data, %s_clear, %s_preset);"
                        % ((kind, q_delay, state) + (state,) * 5))

    tables = children(cell, "statetable")
    if tables:
        body.extend(statetable_model(name, tables[0], outputs))
    else:
        for pin in outputs:
            if "function" not in pin[2]:
                raise ValueError("%s: output %s has no function" % (name, pin[1]))
            body.append("  assign %s = %s;" % (pin[1], verilog(pin[2]["function"])))

    ports = [pin[1] for pin in outputs] + inputs
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    lines += ["  output %s;" % pin[1] for pin in outputs]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += body
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True, help="netlist whose cells need a model")
    parser.add_argument("--skip", action="append", default=[], help="cell modelled elsewhere")
    parser.add_argument("--q-delay", default="0.1", help="ns from clock or enable to output")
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

    with open(arguments.output, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        output.write(PRIMITIVES)
        for name in used:
            if name in arguments.skip:
                continue
            output.write(cell_model(cells[name], arguments.q_delay))
    print("cell_models: %d cells from %s" % (len(used) - len(arguments.skip), arguments.liberty))


if __name__ == "__main__":
    main()
