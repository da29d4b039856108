#!/usr/bin/env python3
import argparse
import importlib.util
import re
import shutil
import subprocess
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_FOLDERS = ("tb", "sim/ecp5/tests")
SUFFIXES = (".sv", ".svh")
SELFTEST_FOLDER = "tests/cases/bench_drives"

# WAIVERS
# Each entry is (file, target of the non-blocking assignment, reason). A waiver that matches
# nothing fails the check, so that it is taken out with the drive it covers.
WAIVERS = []

# GENERATED INCLUDES
# The campaign writes its include from the netlist for every run, so the check reads what the
# generator writes for a small made-up target list instead. Only the shape of the processes and
# tasks matters here, and that does not depend on the targets.
def campaign_targets():
    specification = importlib.util.spec_from_file_location(
        "fault_campaign", ROOT / "scripts" / "fault_campaign.py")
    campaign = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(campaign)
    registers = [{"path": f"control.rinv_max_reg.value.copy_{copy}.q", "width": 8, "copy": copy}
                 for copy in "abc"]
    tables = [{"path": "core.seed[5].engine.invdr_table.mem"}]
    stubs = [{"path": "core.router.inner_memory", "memory": "mem", "width": 36,
              "partner": "", "partner_width": 0},
             {"path": "core.router.stub_memory_low", "memory": "mem", "width": 18,
              "partner": "core.router.stub_memory_high", "partner_width": 18}]
    plants, _, _ = campaign.plant_statements(registers, tables)
    triggers = [("proc_clk", 0, 0x1, 0x1, True), ("sclk_left", 1, 0x3, 0x2, False)]
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "campaign_targets.svh"
        campaign.write_targets(path, registers, tables, stubs, plants, triggers)
        return path.read_text()


GENERATED_INCLUDES = {"campaign_targets.svh": campaign_targets}


# LEXER
TOKEN = re.compile(r"""
   (?P<space>\s+)
  |(?P<comment>//[^\n]*|/\*.*?\*/)
  |(?P<string>"(?:\\.|[^"\\\n])*")
  |(?P<paste>``)
  |(?P<directive>`[A-Za-z_]\w*)
  |(?P<number>(?:\d[\d_]*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+
             |'[01xXzZ](?![\w'])
             |\d[\d_]*(?:\.\d[\d_]*)?(?:[eE][+-]?\d+)?(?:fs|ps|ns|us|ms|s|step)?(?![\w$]))
  |(?P<system>\$[A-Za-z_][\w$]*)
  |(?P<name>[A-Za-z_][\w$]*|\\\S+)
  |(?P<operator><<<=|>>>=|===|!==|==\?|!=\?|<<=|>>=|<<<|>>>|->>|<->|\*\*|==|!=|<=|>=|&&|\|\|
             |<<|>>|->|\+=|-=|\*=|/=|%=|&=|\|=|\^=|\+\+|--|::|\+:|-:|\#\#|~&|~\||~\^|\^~|'\{
             |[-+*/%&|^~!<>=?:;,.(){}\[\]#@'$])
""", re.X | re.S)

DIRECTIVES_SKIPPED = {"`timescale", "`default_nettype", "`resetall"}


class Unreadable(Exception):
    pass


@dataclass
class Token:
    kind: str
    text: str
    file: str
    line: int


@dataclass
class Macro:
    parameters: list
    body: str


class Preprocessor:
    def __init__(self, defines, include_folders, branch_log, generated):
        self.macros = {name: Macro(None, "1") for name in defines}
        self.include_folders = include_folders
        self.branch_log = branch_log
        self.generated = generated
        self.depth = 0

    def tokens(self, path, text=None):
        if text is None:
            text = path.read_text()
        return self.run(text, relative(path), 1, path.parent, None)

    def run(self, text, file, first_line, folder, fixed_line):
        output = []
        conditions = []                        # (active, taken) of each open `ifdef
        position = 0
        line = first_line

        def active():
            return all(entry[0] for entry in conditions)

        def here():
            return fixed_line if fixed_line is not None else line

        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise Unreadable(f"{file}:{here()}: unreadable text {text[position:position + 20]!r}")
            kind = match.lastgroup
            value = match.group()
            start_line = line
            line += value.count("\n")
            position = match.end()
            if kind in ("space", "comment"):
                continue
            if kind == "directive":
                if value in ("`ifdef", "`ifndef", "`elsif"):
                    name, position, line = self.word(text, position, line, file)
                    defined = name in self.macros
                    wanted = defined if value != "`ifndef" else not defined
                    if value == "`elsif":
                        if not conditions:
                            raise Unreadable(f"{file}:{start_line}: `elsif without `ifdef")
                        taken = conditions[-1][1]
                        conditions[-1] = (wanted and not taken, taken or wanted)
                    else:
                        conditions.append((wanted, wanted))
                    self.note_branch(file, start_line, conditions)
                    continue
                if value == "`else":
                    if not conditions:
                        raise Unreadable(f"{file}:{start_line}: `else without `ifdef")
                    taken = conditions[-1][1]
                    conditions[-1] = (not taken, True)
                    self.note_branch(file, start_line, conditions)
                    continue
                if value == "`endif":
                    if not conditions:
                        raise Unreadable(f"{file}:{start_line}: `endif without `ifdef")
                    conditions.pop()
                    continue
                if value == "`define":
                    body, position, line = self.logical_line(text, position, line)
                    if active():
                        self.define(body, file, start_line)
                    continue
                if not active():
                    continue
                if value == "`undef":
                    name, position, line = self.word(text, position, line, file)
                    self.macros.pop(name, None)
                    continue
                if value in DIRECTIVES_SKIPPED:
                    _, position, line = self.logical_line(text, position, line)
                    continue
                if value == "`include":
                    match = re.compile(r'\s*"([^"]+)"').match(text, position)
                    if not match:
                        raise Unreadable(f"{file}:{start_line}: unreadable `include")
                    position = match.end()
                    output += self.include(match.group(1), folder, file, start_line)
                    continue
                expansion, after = self.expand(value[1:], text, position, file, here(), folder)
                output += expansion
                line += text.count("\n", position, after)
                position = after
                continue
            if not active():
                continue
            if kind == "paste":
                raise Unreadable(f"{file}:{here()}: `` outside a macro")
            output.append(Token(kind, value, file, fixed_line or start_line))
        if conditions:
            raise Unreadable(f"{file}: `ifdef without `endif")
        return output

    def note_branch(self, file, line, conditions):
        self.branch_log.setdefault((file, line), False)
        if all(entry[0] for entry in conditions):
            self.branch_log[(file, line)] = True

    def word(self, text, position, line, file):
        match = re.compile(r"[ \t]*([A-Za-z_]\w*)").match(text, position)
        if not match:
            raise Unreadable(f"{file}:{line}: directive without a name")
        return match.group(1), match.end(), line

    def logical_line(self, text, position, line):
        lines = []
        while True:
            end = text.find("\n", position)
            if end < 0:
                end = len(text)
            physical = text[position:end]
            position = min(end + 1, len(text))
            line += 1 if end < len(text) else 0
            continued = physical.rstrip().endswith("\\")
            if continued:
                physical = physical.rstrip()[:-1]
            lines.append(strip_comment(physical))
            if not continued:
                return "\n".join(lines), position, line

    def define(self, body, file, line):
        match = re.match(r"\s*([A-Za-z_]\w*)(\([^)]*\))?", body)
        if not match:
            raise Unreadable(f"{file}:{line}: unreadable `define")
        parameters = None
        if match.group(2):
            inside = match.group(2)[1:-1].strip()
            parameters = [name.strip() for name in inside.split(",")] if inside else []
            if not all(re.fullmatch(r"[A-Za-z_]\w*", name) for name in parameters):
                raise Unreadable(f"{file}:{line}: macro parameters with defaults are not read")
        self.macros[match.group(1)] = Macro(parameters, body[match.end():].replace("\n", " "))

    def include(self, name, folder, file, line):
        if name in GENERATED_INCLUDES:
            if name not in self.generated:
                self.generated[name] = GENERATED_INCLUDES[name]()
            return self.run(self.generated[name], f"{file}:{line}:{name}", 1, folder, None)
        for candidate in [folder] + self.include_folders:
            path = candidate / name
            if path.is_file():
                return self.run(path.read_text(), relative(path), 1, path.parent, None)
        raise Unreadable(f"{file}:{line}: include {name} not found")

    def expand(self, name, text, position, file, line, folder):
        macro = self.macros.get(name)
        if macro is None:
            raise Unreadable(f"{file}:{line}: macro `{name} is not defined")
        body = macro.body
        if macro.parameters is not None:
            arguments, position = macro_arguments(text, position, file, line)
            if len(arguments) != len(macro.parameters):
                raise Unreadable(f"{file}:{line}: macro `{name} takes {len(macro.parameters)} "
                                 f"arguments, given {len(arguments)}")
            body = substitute(body, dict(zip(macro.parameters, arguments)))
        self.depth += 1
        if self.depth > 40:
            raise Unreadable(f"{file}:{line}: macro `{name} expands without end")
        try:
            return self.run(body.replace("``", ""), file, line, folder, line), position
        finally:
            self.depth -= 1


def strip_comment(text):
    result = []
    index = 0
    in_string = False
    while index < len(text):
        character = text[index]
        if in_string:
            result.append(character)
            if character == "\\" and index + 1 < len(text):
                result.append(text[index + 1])
                index += 1
            elif character == '"':
                in_string = False
        elif character == '"':
            in_string = True
            result.append(character)
        elif text.startswith("//", index):
            break
        else:
            result.append(character)
        index += 1
    return "".join(result)


def macro_arguments(text, position, file, line):
    match = re.compile(r"[ \t]*\(").match(text, position)
    if not match:
        raise Unreadable(f"{file}:{line}: macro call without arguments")
    position = match.end()
    arguments = []
    current = []
    depth = 0
    while position < len(text):
        character = text[position]
        if character == '"':
            end = re.compile(r'"(?:\\.|[^"\\\n])*"').match(text, position)
            if not end:
                raise Unreadable(f"{file}:{line}: unterminated string in macro call")
            current.append(end.group())
            position = end.end()
            continue
        if text.startswith("//", position):
            position = text.find("\n", position)
            continue
        position += 1
        if character in "([{":
            depth += 1
        elif character in ")]}":
            if depth == 0:
                arguments.append("".join(current).strip())
                return arguments, position
            depth -= 1
        elif character == "," and depth == 0:
            arguments.append("".join(current).strip())
            current = []
            continue
        current.append(character)
    raise Unreadable(f"{file}:{line}: macro call without closing parenthesis")


def substitute(body, values):
    pieces = re.split(r'("(?:\\.|[^"\\])*")', body)
    pattern = re.compile(r"\b(" + "|".join(re.escape(name) for name in values) + r")\b")
    for index in range(0, len(pieces), 2):
        pieces[index] = pattern.sub(lambda match: values[match.group(1)], pieces[index])
    return "".join(pieces)


def relative(path):
    try:
        return str(path.resolve().relative_to(ROOT))
    except ValueError:
        return str(path)


# PARSER
@dataclass
class Node:
    kind: str
    file: str
    line: int
    children: list = field(default_factory=list)
    text: str = ""
    extra: object = None


@dataclass
class Task:
    name: str
    scope: str
    body: Node


@dataclass
class Process:
    kind: str
    body: Node
    scope: str


@dataclass
class Unit:
    processes: list = field(default_factory=list)
    tasks: list = field(default_factory=list)
    functions: set = field(default_factory=set)
    events: set = field(default_factory=set)


STATEMENT_WORDS = {
    "begin", "end", "fork", "join", "join_any", "join_none", "if", "else", "case", "casez", "casex",
    "endcase", "for", "foreach", "while", "repeat", "forever", "do", "task", "endtask", "function",
    "endfunction", "initial", "always", "always_ff", "always_comb", "always_latch", "final",
    "module", "endmodule", "package", "endpackage", "generate", "endgenerate", "wait", "disable",
    "specify", "endspecify", "class", "endclass", "program", "endprogram", "interface",
    "endinterface", "clocking", "endclocking", "property", "sequence", "covergroup",
}
DECLARATION_WORDS = {
    "int", "integer", "logic", "bit", "byte", "shortint", "longint", "real", "shortreal",
    "realtime", "time", "string", "reg", "event", "automatic", "static", "const", "var", "typedef",
    "localparam", "parameter", "input", "output", "inout", "ref", "chandle", "enum", "struct",
    "union", "signed", "unsigned", "wire", "genvar",
}
ASSIGNMENTS = {"=", "<=", "+=", "-=", "*=", "/=", "%=", "&=", "|=", "^=", "<<=", ">>=", "<<<=", ">>>="}
OPENING = {"(": ")", "[": "]", "{": "}", "'{": "}"}
PROCESS_WORDS = {"initial", "always", "always_ff", "always_comb", "always_latch", "final"}
SCOPE_ENDS = {"module": "endmodule", "macromodule": "endmodule", "package": "endpackage",
              "program": "endprogram", "interface": "endinterface"}


class Parser:
    def __init__(self, tokens, unit):
        self.tokens = tokens
        self.index = 0
        self.unit = unit
        self.scope = ""

    # Token access
    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def text(self, offset=0):
        token = self.peek(offset)
        return token.text if token else None

    def next(self):
        token = self.peek()
        if token is None:
            last = self.tokens[-1] if self.tokens else Token("", "", "?", 0)
            raise Unreadable(f"{last.file}:{last.line}: text ends inside a construct")
        self.index += 1
        return token

    def expect(self, text):
        token = self.next()
        if token.text != text:
            raise Unreadable(f"{token.file}:{token.line}: expected {text!r}, found {token.text!r}")
        return token

    def fail(self, token, message):
        raise Unreadable(f"{token.file}:{token.line}: {message}")

    def optional_label(self):
        if self.text() == ":" and self.peek(1) and self.peek(1).kind == "name":
            self.index += 2

    def balanced(self):
        """Tokens from an opening bracket to its partner, both excluded."""
        opening = self.next()
        if opening.text not in OPENING:
            self.fail(opening, f"expected '(', found {opening.text!r}")
        stack = [OPENING[opening.text]]
        inside = []
        while True:
            token = self.next()
            if token.text in OPENING:
                stack.append(OPENING[token.text])
            elif token.text in (")", "]", "}"):
                if token.text != stack[-1]:
                    self.fail(token, f"unbalanced {token.text!r}")
                stack.pop()
                if not stack:
                    return inside
            elif token.kind == "name" and token.text in STATEMENT_WORDS:
                self.fail(token, f"{token.text!r} inside an expression")
            inside.append(token)

    def until_semicolon(self):
        """Tokens up to the next semicolon outside brackets, which is consumed."""
        collected = []
        stack = []
        while True:
            token = self.next()
            if token.text in OPENING:
                stack.append(OPENING[token.text])
            elif token.text in (")", "]", "}"):
                if not stack or token.text != stack[-1]:
                    self.fail(token, f"unbalanced {token.text!r}")
                stack.pop()
            elif token.text == ";" and not stack:
                return collected
            elif token.kind == "name" and token.text in STATEMENT_WORDS:
                self.fail(token, f"{token.text!r} inside a declaration or expression")
            collected.append(token)

    # Module level
    def parse_file(self):
        while self.peek() is not None:
            self.item()

    def items(self, end):
        while self.text() != end:
            if self.peek() is None:
                self.fail(self.tokens[-1], f"missing {end}")
            self.item()
        self.next()
        self.optional_label()

    def item(self):
        token = self.peek()
        word = token.text if token.kind == "name" else None
        if word in SCOPE_ENDS:
            self.next()
            header = self.until_semicolon()
            outer = self.scope
            self.scope = header[0].text if header else ""
            self.items(SCOPE_ENDS[word])
            self.scope = outer
        elif word in PROCESS_WORDS:
            self.next()
            self.unit.processes.append(Process(word, self.statement(), self.scope))
        elif word == "task":
            self.task()
        elif word == "function":
            self.function()
        elif word in ("generate", "endgenerate"):
            self.next()
        elif word == "begin":
            self.next()
            self.optional_label()
            self.items("end")
        elif word == "for":
            self.next()
            self.balanced()
            self.item()
        elif word == "if":
            self.next()
            self.balanced()
            self.item()
            if self.text() == "else":
                self.next()
                self.item()
        elif token.text == ";":
            self.next()
        elif word in STATEMENT_WORDS:
            self.fail(token, f"{word!r} is not read at module level")
        else:
            self.declaration_item(self.until_semicolon())

    def declaration_item(self, tokens):
        names = [token.text for token in tokens]
        if names[:1] == ["event"]:
            self.unit.events.update(token.text for token in tokens[1:] if token.kind == "name")

    def header(self):
        tokens = self.until_semicolon()
        depth = 0
        name = None
        for index, token in enumerate(tokens):
            if token.text == "(" and depth == 0:
                break
            if token.text in OPENING:
                depth += 1
            elif token.text in (")", "]", "}"):
                depth -= 1
            elif token.kind == "name" and depth == 0:
                name = token.text
        if name is None:
            self.fail(tokens[0] if tokens else self.peek(), "task or function without a name")
        return name

    def task(self):
        start = self.next()
        name = self.header()
        body = Node("sequence", start.file, start.line, self.block_items({"endtask"}))
        self.next()
        self.optional_label()
        self.unit.tasks.append(Task(name, self.scope, body))

    def function(self):
        start = self.next()
        name = self.header()
        self.block_items({"endfunction"})
        self.next()
        self.optional_label()
        self.unit.functions.add((self.scope, name))

    def block_items(self, ends):
        statements = []
        while self.text() not in ends:
            if self.peek() is None:
                self.fail(self.tokens[-1], f"missing {' or '.join(sorted(ends))}")
            statements.append(self.statement())
        return statements

    # Statements
    def statement_or_null(self):
        if self.text() == ";":
            token = self.next()
            return Node("null", token.file, token.line)
        return self.statement()

    def statement(self):
        token = self.peek()
        if token is None:
            self.fail(self.tokens[-1], "text ends where a statement was expected")
        if token.text == ";":
            self.next()
            return Node("null", token.file, token.line)
        word = token.text if token.kind == "name" else None
        if word and self.text(1) == ":" and word not in STATEMENT_WORDS | DECLARATION_WORDS | {"default"}:
            self.index += 2
            return self.statement()
        if word in ("unique", "unique0", "priority"):
            self.next()
            return self.statement()

        if word == "begin":
            self.next()
            self.optional_label()
            children = self.block_items({"end"})
            self.next()
            self.optional_label()
            return Node("sequence", token.file, token.line, children)
        if word == "fork":
            self.next()
            self.optional_label()
            children = self.block_items({"join", "join_any", "join_none"})
            join = self.next().text
            self.optional_label()
            return Node("fork", token.file, token.line, children, extra=join)
        if word == "if":
            self.next()
            self.balanced()
            branches = [self.statement_or_null()]
            if self.text() == "else":
                self.next()
                branches.append(self.statement_or_null())
            else:
                branches.append(None)
            return Node("if", token.file, token.line, branches)
        if word in ("case", "casez", "casex"):
            return self.case_statement()
        if word in ("for", "foreach", "while", "repeat"):
            self.next()
            head = self.balanced()
            once = word == "repeat" and len(head) == 1 and head[0].kind == "number" \
                and re.fullmatch(r"\d+", head[0].text) is not None and int(head[0].text) > 0
            return Node("loop", token.file, token.line, [self.statement_or_null()], word, once)
        if word == "forever":
            self.next()
            return Node("loop", token.file, token.line, [self.statement()], word, True)
        if word == "do":
            self.next()
            body = self.statement_or_null()
            self.expect("while")
            self.balanced()
            self.expect(";")
            return Node("loop", token.file, token.line, [body], word, True)
        if token.text == "@":
            self.next()
            event = self.event_expression()
            return Node("event", token.file, token.line, [self.statement_or_null()], extra=event)
        if token.text == "#":
            self.next()
            amount = self.delay_amount()
            return Node("delay", token.file, token.line, [self.statement_or_null()], extra=amount)
        if token.text == "##":
            self.fail(token, "cycle delays are not read")
        if word == "wait":
            self.next()
            if self.text() == "fork":
                self.next()
                self.expect(";")
                return Node("wait_fork", token.file, token.line)
            self.balanced()
            return Node("wait", token.file, token.line, [self.statement_or_null()])
        if word == "disable":
            self.next()
            if self.text() == "fork":
                self.next()
                self.expect(";")
                return Node("disable", token.file, token.line, text="fork")
            target = self.until_semicolon()
            return Node("disable", token.file, token.line, text=" ".join(t.text for t in target))
        if word in ("return", "break", "continue"):
            self.next()
            self.until_semicolon()
            return Node(word, token.file, token.line)
        if token.text in ("->", "->>"):
            self.next()
            target = self.until_semicolon()
            return Node("trigger", token.file, token.line, text=target[-1].text if target else "")
        if word in ("force", "release", "assign", "deassign"):
            self.next()
            self.until_semicolon()
            return Node("force", token.file, token.line)
        if word in ("assert", "assume", "cover"):
            self.next()
            if self.text() == "final":
                self.next()
            self.balanced()
            children = [] if self.text() == "else" else [self.statement_or_null()]
            if self.text() == "else":
                self.next()
                children.append(self.statement_or_null())
            return Node("sequence", token.file, token.line, children)
        if word == "void":
            self.next()
            self.expect("'")
            self.balanced()
            self.expect(";")
            return Node("null", token.file, token.line)
        if word in DECLARATION_WORDS or self.user_declaration():
            tokens = self.until_semicolon()
            self.declaration_item(tokens)
            return Node("declaration", token.file, token.line)
        if word in STATEMENT_WORDS:
            self.fail(token, f"{word!r} is not read here")
        if token.kind in ("name", "system") or token.text in ("{", "++", "--"):
            return self.expression_statement()
        self.fail(token, f"unreadable statement starting with {token.text!r}")

    def user_declaration(self):
        first, second = self.peek(), self.peek(1)
        if first.kind != "name" or second is None:
            return False
        if second.kind == "name" and second.text not in STATEMENT_WORDS:
            return True
        return second.text == "::" and self.peek(2) is not None and self.peek(3) is not None \
            and self.peek(2).kind == "name" and self.peek(3).kind == "name"

    def case_statement(self):
        token = self.next()
        self.balanced()
        if self.text() == "inside":
            self.next()
        items = []
        has_default = False
        while self.text() != "endcase":
            if self.peek() is None:
                self.fail(token, "case without endcase")
            if self.text() == "default":
                self.next()
                has_default = True
                if self.text() == ":":
                    self.next()
            else:
                depth = 0
                while True:
                    label = self.next()
                    if label.text in OPENING:
                        depth += 1
                    elif label.text in (")", "]", "}"):
                        depth -= 1
                    elif label.text == ":" and depth == 0:
                        break
                    elif label.text == ";" or (label.kind == "name" and label.text in STATEMENT_WORDS):
                        self.fail(label, "unreadable case item")
            items.append(self.statement_or_null())
        self.next()
        return Node("case", token.file, token.line, items, extra=has_default)

    def event_expression(self):
        token = self.peek()
        if token.text == "*":
            self.next()
            return []
        if token.text == "(":
            inside = self.balanced()
            if [t.text for t in inside] == ["*"]:
                return []
            return inside
        if token.kind == "name":
            collected = [self.next()]
            while self.text() in (".", "::") and self.peek(1).kind == "name":
                collected += [self.next(), self.next()]
            return collected
        self.fail(token, f"unreadable event control {token.text!r}")

    def delay_amount(self):
        token = self.peek()
        if token.kind == "number":
            self.next()
            return [token]
        if token.kind == "name":
            collected = [self.next()]
            while self.text() in (".", "::") and self.peek(1).kind == "name":
                collected += [self.next(), self.next()]
            return collected
        if token.text == "(":
            return self.balanced()
        self.fail(token, f"unreadable delay {token.text!r}")

    def expression_statement(self):
        start = self.peek()
        tokens = self.until_semicolon()
        stack = 0
        for index, token in enumerate(tokens):
            if token.text in OPENING:
                stack += 1
            elif token.text in (")", "]", "}"):
                stack -= 1
            elif stack == 0 and token.text in ASSIGNMENTS:
                target, value = tokens[:index], tokens[index + 1:]
                if not target or not value:
                    self.fail(token, "assignment without a side")
                self.check_target(target)
                timing = None
                if value[0].text in ("#", "@") or value[0].text == "repeat":
                    timing = self.intra_timing(value)
                return Node("assign", start.file, start.line, [], token_text(target),
                            (token.text, timing))
        texts = [token.text for token in tokens]
        if texts and (texts[-1] in ("++", "--") or texts[0] in ("++", "--")):
            return Node("assign", start.file, start.line, [], token_text(tokens), ("++", None))
        return self.call(start, tokens)

    def check_target(self, target):
        if target[0].text == "{":
            depth = 0
            for index, token in enumerate(target):
                if token.text in OPENING:
                    depth += 1
                elif token.text in (")", "]", "}"):
                    depth -= 1
                    if depth == 0 and index != len(target) - 1:
                        self.fail(token, "unreadable assignment target")
            return
        index = 0
        while index < len(target):
            token = target[index]
            if token.kind != "name":
                self.fail(token, f"unreadable assignment target at {token.text!r}")
            index += 1
            while index < len(target) and target[index].text == "[":
                depth = 0
                while index < len(target):
                    if target[index].text in OPENING:
                        depth += 1
                    elif target[index].text in (")", "]", "}"):
                        depth -= 1
                    index += 1
                    if depth == 0:
                        break
            if index == len(target):
                return
            if target[index].text not in (".", "::"):
                self.fail(target[index], f"unreadable assignment target at {target[index].text!r}")
            index += 1
        self.fail(target[-1], "unreadable assignment target")

    def intra_timing(self, value):
        if len(value) < 2:
            self.fail(value[0], "timing control without an amount")
        if value[1].text == "(":
            depth = 0
            for index, token in enumerate(value[1:], 1):
                if token.text in OPENING:
                    depth += 1
                elif token.text in (")", "]", "}"):
                    depth -= 1
                    if depth == 0:
                        break
            amount = value[2:index]
        else:
            amount = value[1:2]
        if value[0].text == "#":
            return ("delay", amount)
        if value[0].text == "@":
            return ("event", amount)
        self.fail(value[0], "repeat event controls in assignments are not read")

    def call(self, start, tokens):
        index = 0
        parts = []
        if not tokens:
            self.fail(start, "empty statement")
        while index < len(tokens):
            token = tokens[index]
            if token.kind not in ("name", "system"):
                self.fail(token, f"unreadable statement at {token.text!r}")
            parts.append(token.text)
            index += 1
            while index < len(tokens) and tokens[index].text == "[":
                depth = 0
                while index < len(tokens):
                    if tokens[index].text in OPENING:
                        depth += 1
                    elif tokens[index].text in (")", "]", "}"):
                        depth -= 1
                    index += 1
                    if depth == 0:
                        break
            if index < len(tokens) and tokens[index].text in (".", "::"):
                index += 1
                continue
            break
        if index < len(tokens):
            if tokens[index].text != "(" or tokens[-1].text != ")":
                self.fail(tokens[index], f"unreadable statement at {tokens[index].text!r}")
            depth = 0
            for position in range(index, len(tokens)):
                if tokens[position].text in OPENING:
                    depth += 1
                elif tokens[position].text in (")", "]", "}"):
                    depth -= 1
                    if depth == 0 and position != len(tokens) - 1:
                        self.fail(tokens[position + 1],
                                  f"unreadable statement at {tokens[position + 1].text!r}")
        kind = "system" if parts[0].startswith("$") else "call"
        return Node(kind, start.file, start.line, [], ".".join(parts))


def nonzero(amount):
    return not (len(amount) == 1 and re.fullmatch(r"0+(\.0*)?(fs|ps|ns|us|ms|s)?", amount[0].text))


def token_text(tokens):
    text = ""
    for token in tokens:
        if text and (token.kind in ("name", "number") and text[-1].isalnum()):
            text += " "
        text += token.text
    return text


# ANALYSIS
# A state is the set of ways a process can have reached a statement in the current time step:
# CLEAR once time has passed since the last clock edge, or an edge entry naming the event
# control that woke it.
CLEAR = ("clear",)
BUILTIN_METHODS = {
    "push_back", "push_front", "pop_back", "pop_front", "delete", "insert", "sort", "rsort",
    "reverse", "shuffle", "srandom", "putc",
}


@dataclass
class Context:
    scope: str
    chain: tuple = ()
    initial: bool = True
    loops: list = field(default_factory=list)
    returns: set = field(default_factory=set)


class Analyzer:
    def __init__(self, units):
        self.units = units
        self.tasks = {}
        self.functions = set()
        self.events = set()
        for unit in units:
            for task in unit.tasks:
                self.tasks.setdefault(task.name, []).append(task)
            self.functions |= unit.functions
            self.events |= unit.events
        self.function_names = {name for _, name in self.functions}
        self.triggers = {}

    def run(self):
        for _ in range(10):
            self.findings = {}
            self.drives = set()
            self.always_drives = set()
            self.summaries = {}
            self.active = set()
            self.entered = set()
            self.new_triggers = {}
            for unit in self.units:
                for process in unit.processes:
                    self.process(process)

            # A task that no process calls may be called from a bench outside this set.
            for unit in self.units:
                for task in unit.tasks:
                    if id(task) not in self.entered:
                        self.task_exit(task, frozenset([CLEAR]), Context(task.scope), None)
            if self.new_triggers == self.triggers:
                return
            self.triggers = self.new_triggers
        raise Unreadable("named event states do not settle")

    def process(self, process):
        if process.kind == "final":
            return
        context = Context(process.scope, initial=process.kind == "initial")
        body = process.body
        if context.initial:
            self.walk(body, frozenset([CLEAR]), context)
        else:
            # Verilator 5.046 orders the drives of every always process, and of the tasks and
            # forks that it starts, as Icarus does, with or without timing controls inside.
            # The process is still walked for the events that it triggers.
            loop = Node("loop", body.file, body.line, [body], "forever", True)
            self.walk(loop, frozenset([CLEAR]), context)

    def resolve(self, node, scope):
        parts = node.text.split(".")
        name = parts[-1].split("::")[-1]
        candidates = self.tasks.get(name, [])
        local = [task for task in candidates if task.scope == scope]
        if len(parts) == 1 and local:
            return local
        if len(parts) == 1 and (scope, name) in self.functions:
            return None
        if candidates:
            return candidates
        if name in self.function_names or (len(parts) > 1 and name in BUILTIN_METHODS):
            return None
        raise Unreadable(f"{node.file}:{node.line}: call of {node.text}, which is neither a "
                         "task nor a function of the benches")

    def task_exit(self, task, state, context, call):
        key = (id(task), state, context.initial)
        if key in self.summaries:
            return self.summaries[key]
        if key in self.active:
            return state | {("edge", "a recursive call", call.file, call.line)}
        self.active.add(key)
        self.entered.add(id(task))
        chain = context.chain + ((task.name, call.file, call.line),) if call else ()
        inner = Context(task.scope, chain, context.initial)
        exit_state = self.walk(task.body, state, inner) | frozenset(inner.returns)
        self.active.discard(key)
        self.summaries[key] = exit_state
        return exit_state

    def event_state(self, node):
        tokens = node.extra
        if not tokens:
            return frozenset([CLEAR])
        terms = [[]]
        depth = 0
        for token in tokens:
            if token.text in OPENING:
                depth += 1
            elif token.text in (")", "]", "}"):
                depth -= 1
            if depth == 0 and token.text in ("or", ","):
                terms.append([])
            else:
                terms[-1].append(token)
        state = set()
        for term in terms:
            if not term:
                raise Unreadable(f"{node.file}:{node.line}: empty event term")
            words = [token.text for token in term]
            if "iff" in words:
                term = term[:words.index("iff")]
                words = words[:len(term)]
            if words[0] == "negedge":
                state.add(CLEAR)
                continue
            signal = term[1:] if words[0] in ("posedge", "edge") else term
            names = [token.text for token in signal if token.kind == "name"]
            if words[0] not in ("posedge", "edge") and names and names[-1] in self.events:
                state |= self.triggers.get(names[-1], frozenset())
                continue
            # Any change of a signal includes its rising edge.
            state.add(("edge", token_text(term), node.file, node.line))
        return frozenset(state)

    def walk(self, node, state, context):
        if node is None or not state:
            return state
        kind = node.kind
        if kind == "sequence":
            for child in node.children:
                state = self.walk(child, state, context)
            return state
        if kind == "fork":
            branches = [child for child in node.children if child.kind != "declaration"]
            exits = [self.walk(branch, state, context) for branch in branches]
            if node.extra == "join_none" or not branches:
                return state
            if node.extra == "join" and not all(exits):
                return frozenset()
            return frozenset().union(*exits)
        if kind == "if":
            then_state = self.walk(node.children[0], state, context)
            else_state = self.walk(node.children[1], state, context) if node.children[1] else state
            return then_state | else_state
        if kind == "case":
            exits = [self.walk(item, state, context) for item in node.children]
            return frozenset().union(*exits, frozenset() if node.extra else state)
        if kind == "loop":
            return self.loop(node, state, context)
        if kind == "event":
            return self.walk(node.children[0], self.event_state(node), context)
        if kind == "delay":
            delayed = frozenset([CLEAR]) if nonzero(node.extra) else state
            return self.walk(node.children[0], delayed, context)
        if kind in ("wait", "wait_fork"):
            state = state | {CLEAR}
            return self.walk(node.children[0], state, context) if node.children else state
        if kind == "assign":
            return self.assignment(node, state, context)
        if kind == "call":
            tasks = self.resolve(node, context.scope)
            if tasks is None:
                return state
            return frozenset().union(*(self.task_exit(task, state, context, node) for task in tasks))
        if kind == "trigger":
            self.new_triggers[node.text] = self.new_triggers.get(node.text, frozenset()) | state
            return state
        if kind == "return":
            context.returns |= state
            return frozenset()
        if kind == "disable" and node.text != "fork":
            # Where the process goes on after a disabled block is not followed.
            raise Unreadable(f"{node.file}:{node.line}: disable of a named block is not read")
        if kind in ("break", "continue"):
            if not context.loops:
                raise Unreadable(f"{node.file}:{node.line}: {kind} outside a loop")
            context.loops[-1][kind] |= state
            return frozenset()
        return state

    def loop(self, node, state, context):
        frame = {"break": set(), "continue": set()}
        context.loops.append(frame)
        head = state
        while True:
            exit_state = self.walk(node.children[0], head, context)
            grown = head | exit_state | frozenset(frame["continue"])
            if grown == head:
                break
            head = grown
        context.loops.pop()
        breaks = frozenset(frame["break"])
        if node.text == "forever":
            return breaks
        if node.extra:
            return exit_state | frozenset(frame["continue"]) | breaks
        return head | breaks

    def assignment(self, node, state, context):
        operator, timing = node.extra
        if timing is not None:
            kind, tokens = timing
            if kind == "delay":
                arrival = frozenset([CLEAR]) if nonzero(tokens) else state
            else:
                arrival = self.event_state(Node("event", node.file, node.line, extra=tokens))
        else:
            arrival = state
        if operator == "<=":
            if not context.initial:
                self.always_drives.add((node.file, node.line))
                return state
            self.drives.add((node.file, node.line))
            edges = sorted(entry for entry in arrival if entry != CLEAR)
            if edges and (node.file, node.line, node.text) not in self.findings:
                _, event, event_file, event_line = edges[0]
                where = ""
                if context.chain:
                    calls = ", ".join(f"{name} called at {file}:{line}"
                                      for name, file, line in reversed(context.chain))
                    where = f", in task {calls}"
                self.findings[(node.file, node.line, node.text)] = (
                    node.text, f"{node.file}:{node.line}: {node.text} <= follows @({event}) at "
                    f"{event_file}:{event_line} with no delay{where}")
        if timing is not None and operator != "<=":
            return arrival
        return state


# DRIVER
def bench_files():
    files = []
    for folder in BENCH_FOLDERS:
        path = ROOT / folder
        if not path.is_dir():
            raise Unreadable(f"bench folder {folder} not found")
        files += sorted(item for item in path.rglob("*") if item.suffix in SUFFIXES)
    if not files:
        raise Unreadable("no bench sources found")
    return files


def check(files):
    texts = {path: path.read_text() for path in files}
    included = set()
    names = set()
    for text in texts.values():
        included |= set(re.findall(r'`include\s+"([^"]+)"', text))
        names |= set(re.findall(r"`(?:ifdef|ifndef|elsif)\s+(\w+)", text))
    roots = [path for path in files if path.suffix == ".sv" or path.name not in included]
    folders = sorted({path.parent for path in files})

    # One pass with no name defined and one with each tested name alone, so that every
    # conditional branch is read.
    branches = {}
    generated = {}
    findings = {}
    drives = set()
    always = set()
    for defines in [set()] + [{name} for name in sorted(names)]:
        units = []
        for path in roots:
            unit = Unit()
            preprocessor = Preprocessor(defines, folders, branches, generated)
            Parser(preprocessor.tokens(path, texts[path]), unit).parse_file()
            units.append(unit)
        analyzer = Analyzer(units)
        analyzer.run()
        for key, value in analyzer.findings.items():
            findings.setdefault(key, value)
        drives |= analyzer.drives
        always |= analyzer.always_drives
    unread = sorted(f"{file}:{line}" for (file, line), seen in branches.items() if not seen)
    if unread:
        raise Unreadable(f"conditional branches never read: {', '.join(unread)}")
    return findings, drives, always - drives, len(roots)


def report(files, waivers):
    try:
        findings, drives, always, read = check(files)
    except Unreadable as error:
        print(f"FAIL unreadable bench: {error}")
        return 1
    used = set()
    failures = 0
    for (file, line, target), (_, message) in sorted(findings.items()):
        waiver = next((entry for entry in waivers if entry[0] == file and entry[1] == target), None)
        if waiver:
            used.add(waiver)
            print(f"waived {message} ({waiver[2]})")
        else:
            failures += 1
            print(f"FAIL {message}")
    for waiver in waivers:
        if waiver not in used:
            failures += 1
            print(f"FAIL waiver for {waiver[1]} in {waiver[0]} matches no drive")
    print(f"bench drives: {read} files read, {len(drives)} non-blocking assignments in initial "
          f"processes and the tasks and forks that they start, {len(always)} in always "
          f"processes, {len(findings) - len(used)} on a sampling edge, "
          f"{len(used)} waived")
    if not drives and not always:
        print("FAIL no non-blocking assignment was read")
        return 1
    return 1 if failures else 0


# SELF-TEST
# Each drive_ case holds exactly one drive marked on its line, each unreadable_ case must stop
# the check, and each legal_ case must pass with its drives read.
MARK = "// on the edge"


def selftest():
    folder = ROOT / SELFTEST_FOLDER
    cases = sorted(folder.glob("*.sv"))
    if not cases:
        print(f"FAIL no cases in {SELFTEST_FOLDER}")
        return 1
    wrong = 0
    for case in cases:
        marked = [number for number, text in enumerate(case.read_text().splitlines(), 1)
                  if MARK in text]
        try:
            findings, drives, always, _ = check([case])
        except Unreadable as error:
            good = case.name.startswith("unreadable_")
            verdict = "stopped" if good else "FAIL stopped"
            print(f"{verdict} {case.name}: {error}")
            wrong += not good
            continue
        lines = sorted(line for _, line, _ in findings)
        if case.name.startswith("drive_"):
            good = len(marked) == 1 and lines == marked
            result = f"flagged line {', '.join(map(str, lines)) or 'none'}, planted {marked}"
        elif case.name.startswith("legal_"):
            good = not findings and not marked and len(drives | always) > 0
            result = f"{len(drives | always)} drives read, {len(findings)} flagged"
        else:
            good = False
            result = "read, but its name gives no expectation"
        print(f"{'caught' if good and findings else 'passed' if good else 'FAIL'} {case.name}: "
              f"{result}")
        wrong += not good
    print(f"bench drive self-test: {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


# SIMULATOR ORDER
# The rule above is what Verilator 5.046 was seen to do. Every drive_ case must end with another
# result line in Verilator than in Icarus, and every legal_ case with the same one, so that a
# simulator that orders these drives otherwise fails here.
def simulate(folder):
    missing = [tool for tool in ("iverilog", "vvp", "verilator") if shutil.which(tool) is None]
    if missing:
        print(f"FAIL missing tool: {', '.join(missing)}")
        return 1
    folder.mkdir(parents=True, exist_ok=True)
    cases = sorted(case for case in (ROOT / SELFTEST_FOLDER).glob("*.sv")
                   if case.name.startswith(("drive_", "legal_")))
    if not cases:
        print(f"FAIL no cases in {SELFTEST_FOLDER}")
        return 1
    wrong = 0
    for case in cases:
        name = case.stem
        icarus = folder / f"{name}.vvp"
        verilator = folder / name
        shutil.rmtree(verilator, ignore_errors=True)
        runs = {
            "Icarus": [["iverilog", "-g2012", "-o", str(icarus), str(case)],
                       ["vvp", "-n", str(icarus)]],
            "Verilator": [["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal",
                           "-Wno-lint", "-Wno-style", "--Mdir", str(verilator),
                           "--top-module", name, str(case)],
                          [str(verilator / f"V{name}")]],
        }
        results = {}
        for simulator, commands in runs.items():
            for command in commands:
                try:
                    done = subprocess.run(command, capture_output=True, text=True, timeout=600)
                except subprocess.TimeoutExpired:
                    done = None
                if done is None or done.returncode != 0:
                    results[simulator] = None
                    break
                lines = [line for line in done.stdout.splitlines() if line.startswith("result: ")]
                results[simulator] = lines[-1][8:] if lines else None
        if None in results.values():
            good = False
            result = "no result line from " + " and ".join(
                simulator for simulator, line in results.items() if line is None)
        else:
            differ = results["Icarus"] != results["Verilator"]
            good = differ == name.startswith("drive_")
            result = f"Icarus {results['Icarus']}, Verilator {results['Verilator']}"
        print(f"{'' if good else 'FAIL '}{name}: {result}")
        wrong += not good
    print(f"bench drive order: {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", type=Path)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--simulate", type=Path, metavar="FOLDER")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    if arguments.simulate:
        return simulate(arguments.simulate)
    try:
        files = [path.resolve() for path in arguments.files] or bench_files()
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1
    return report(files, WAIVERS if not arguments.files else [])


if __name__ == "__main__":
    sys.exit(main())
