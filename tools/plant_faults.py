#!/usr/bin/env python3
"""Planted faults: draw rows into the table, run them on copies of the tree, check the table."""

import argparse
import concurrent.futures
import importlib.util
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "planted_faults.tsv"
WORK = ROOT / "build" / "faults"
LPF = "constraints/bf_top.lpf"
IODB = pathlib.Path(os.environ.get("PINS_IODB", "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"))
COLUMNS = ["id", "file", "line", "original", "operator", "faulty", "check", "equivalent", "comment"]

# unit, then the check that covers each group of its files
UNITS = {
    "focus": [("focus-test", ["rtl/focus_gen.sv", "rtl/focus_beam.sv"])],
    "slice": [("slice-interp-test", ["rtl/interp_slice.sv", "rtl/slice_*.sv"]),
              ("slice-sum-test", ["rtl/beam_sum.sv"])],
    "backend": [("backend-test", ["rtl/backend.sv", "rtl/be_*.sv", "rtl/line_fifo.sv"])],
    "capture": [("capture-chain-test", ["rtl/cap_*.sv", "rtl/clocks.sv"]),
                ("capture-decoder-test", ["rtl/golay_decoder.sv"]),
                ("capture-raw-test", ["rtl/raw_bank.sv"])],
    "sequencer": [("sequencer-test", ["rtl/sequencer.sv", "rtl/seq_*.sv", "rtl/chip_setup.sv", "rtl/dp_regs.sv",
                                      "rtl/encoder.sv"])],
    "sdram": [("sdram-test", ["rtl/sdram_ctrl.sv", "rtl/dma.sv", "rtl/sd_*.sv"])],
    "host": [("host-test", ["rtl/host_*.sv", "rtl/usb_*.sv", "rtl/reg_master.sv"]),
             ("queue-link-test", ["rtl/queue_link.sv"])],
    "lib": [("lib-test", ["rtl/lib/async_fifo.sv", "rtl/lib/reg_cdc.sv", "rtl/lib/pulse_sync.sv",
                          "rtl/lib/sync_bit.sv", "rtl/lib/sync_reset.sv"])],
    "constraints": [("pins-test", [LPF])],
}
CONSTRAINT_UNITS = {"constraints"}

OPERATORS = {
    "relational": "< with <=, > with >=, == with !=, and back",
    "arithmetic": "binary + with -, and back",
    "negation": "condition of an if negated",
    "constant": "literal off by one",
    "index": "constant bit select off by one",
    "reset": "reset value inverted",
    "frequency": "FREQUENCY value set to three quarters",
    "io_type": "IO_TYPE changed to another standard",
    "locate": "LOCATE moved to another ball of the same bank",
}
IO_TYPES = {
    "LVCMOS33": ["LVCMOS25", "LVCMOS18"],
    "LVCMOS25": ["LVCMOS33", "LVCMOS18"],
    "LVCMOS18": ["LVCMOS25", "LVCMOS15"],
    "LVDS": ["SUBLVDS", "SLVS"],
}


# Table

def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def read_table(path):
    rows, errors = [], []
    if not path.exists():
        return rows, [f"{path}: missing"]
    header_seen = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header_seen:
            header_seen = True
            if fields != COLUMNS:
                errors.append(f"{path}:{number}: header must read {' '.join(COLUMNS)}")
            continue
        if len(fields) != len(COLUMNS):
            errors.append(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            continue
        row = dict(zip(COLUMNS, (unescape(f) for f in fields)))
        row["where"] = f"{path.name}:{number}"
        if not row["line"].isdigit() or int(row["line"]) < 1:
            errors.append(f"{path}:{number}: line number '{row['line']}'")
            continue
        row["line"] = int(row["line"])
        rows.append(row)
    if not header_seen:
        errors.append(f"{path}: no header")
    return rows, errors


def format_row(row):
    return "\t".join(escape(str(row[c])) for c in COLUMNS)


def check_of(file):
    for unit, groups in UNITS.items():
        for check, patterns in groups:
            if any(pathlib.PurePath(file).match(p) and file.count("/") == p.count("/") for p in patterns):
                return unit, check
    return None, None


def validate(rows, errors, root):
    seen = {}
    for row in rows:
        where = row["where"]
        if row["id"] in seen:
            errors.append(f"{where}: id {row['id']} also on {seen[row['id']]}")
        seen[row["id"]] = where
        if not (root / row["file"]).is_file():
            errors.append(f"{where}: {row['file']} does not exist")
        if row["operator"] not in OPERATORS:
            errors.append(f"{where}: unknown operator '{row['operator']}'")
        unit, check = check_of(row["file"])
        if check is None:
            errors.append(f"{where}: {row['file']} is in no unit")
        elif row["check"] != check:
            errors.append(f"{where}: {row['file']} is checked by {check}, the row names {row['check']}")
        if row["equivalent"] not in ("", "yes"):
            errors.append(f"{where}: equivalent must be empty or yes")
        if row["equivalent"] == "yes" and not row["comment"].strip():
            errors.append(f"{where}: an equivalent row needs its argument in the comment")
        if row["original"] == row["faulty"]:
            errors.append(f"{where}: the faulty text equals the original")
    counted = [r for r in rows if r["equivalent"] != "yes"]
    if len(counted) < 3:
        errors.append(f"the table has {len(counted)} rows that are not equivalent, at least three are needed")
    if not any(check_of(r["file"])[0] in CONSTRAINT_UNITS for r in counted):
        errors.append("the table has no row in constraints or flow settings")
    return errors


# RTL operators

DECLARATION = re.compile(r"^\s*(\(\*.*\*\)\s*)?(logic|wire|reg|bit|byte|int|integer|input|output|inout|parameter|"
                         r"localparam|typedef|genvar|module|endmodule|function|endfunction|task|endtask|import|"
                         r"package|endpackage|enum|struct|union|initial|automatic|static|const|var)\b")
SYSTEM_CALL = re.compile(r"\$(?!signed\b|unsigned\b|bits\b|clog2\b)\w+")
SIZED = re.compile(r"(?<![\w'$])(\d+)'([sS]?)([dDhHbBoO])([0-9a-fA-F_]+)\b")
PLAIN = re.compile(r"(?<![\w'$.])(\d+)(?![\w'.{])")
INDEX = re.compile(r"(?<=[\w\]])\[(\d+)\]")
RESET_NAME = re.compile(r"\b\w*(rst|reset|clear)\w*\b")
RESET_ASSIGNMENT = re.compile(r"^\s*[\w.\[\]:]+\s*<=\s*('0|'1|\d+'[sS]?[dDhHbBoO][0-9a-fA-F_]+|\d+)\s*;\s*$")


def code_part(line):
    return line.split("//", 1)[0].rstrip()


def depths(text):
    """Bracket depth and square-bracket depth before each character."""
    depth, square, out = 0, 0, []
    for char in text:
        if char in ")]}":
            depth -= 1
            if char == "]":
                square -= 1
        out.append((depth, square))
        if char in "([{":
            depth += 1
            if char == "[":
                square += 1
    return out


OPERATOR_TOKEN = re.compile(r"<<<=|>>>=|<<<|>>>|<<=|>>=|===|!==|<->|->|<<|>>|<=|>=|==|!=|\+\+|--|\+=|-=|\+:|-:|"
                            r"[-+*/%&|^~!<>=?:]")


def operator_tokens(code):
    return [(m.start(), m.end(), m.group()) for m in OPERATOR_TOKEN.finditer(code)]


def assignment_at(code, tokens):
    level = depths(code)
    for start, _, token in tokens:
        if token in ("=", "<=") and level[start][0] == 0:
            return start
    return None


def relational_sites(code, tokens):
    swap = {"<": "<=", "<=": "<", ">": ">=", ">=": ">", "==": "!=", "!=": "=="}
    assign = assignment_at(code, tokens)
    sites = []
    for start, end, token in tokens:
        if token in swap and start != assign:
            sites.append((start, end, swap[token]))
    return sites


def arithmetic_sites(code, tokens):
    level = depths(code)
    sites = []
    for start, end, token in tokens:
        if token not in ("+", "-") or level[start][1] > 0:
            continue
        before = code[:start].rstrip()
        if not re.search(r"[\w)\]}]$", before) or re.search(r"\b(return|begin|else|case)$", before):
            continue
        sites.append((start, end, "-" if token == "+" else "+"))
    return sites


def condition_span(code):
    match = re.search(r"\bif\s*\(", code)
    if not match:
        return None
    open_at = match.end() - 1
    depth = 0
    for index in range(open_at, len(code)):
        if code[index] == "(":
            depth += 1
        elif code[index] == ")":
            depth -= 1
            if depth == 0:
                return open_at + 1, index
    return None


def negation_sites(code):
    span = condition_span(code)
    if span is None:
        return []
    start, end = span
    return [(start, end, f"!({code[start:end].strip()})")]


def constant_sites(code):
    level = depths(code)
    sites = []
    taken = []
    for match in SIZED.finditer(code):
        if level[match.start()][1] > 0:
            continue
        width, signed, base, digits = match.groups()
        radix = {"d": 10, "h": 16, "b": 2, "o": 8}[base.lower()]
        value = int(digits.replace("_", ""), radix)
        bump = value + 1 if value + 1 < (1 << int(width)) else value - 1
        if bump < 0:
            continue
        text = {10: str(bump), 16: format(bump, "x"), 2: format(bump, "b"), 8: format(bump, "o")}[radix]
        sites.append((match.start(), match.end(), f"{width}'{signed}{base}{text}"))
        taken.append((match.start(), match.end()))
    for match in PLAIN.finditer(code):
        if level[match.start()][1] > 0 or any(a <= match.start() < b for a, b in taken):
            continue
        if re.search(r"#\s*$", code[:match.start()]):
            continue
        sites.append((match.start(), match.end(), str(int(match.group(1)) + 1)))
    return sites


def index_sites(code):
    sites = []
    for match in INDEX.finditer(code):
        value = int(match.group(1))
        sites.append((match.start(1), match.end(1), str(value - 1 if value > 0 else value + 1)))
    return sites


def inverted(literal):
    if literal == "'0":
        return "'1"
    if literal == "'1":
        return "'0"
    match = re.fullmatch(r"1'([bB])([01])", literal)
    if match:
        return f"1'{match.group(1)}{1 - int(match.group(2))}"
    return f"~{literal}"


def in_reset_branch(code, lines, number):
    own = condition_span(code)
    if own is not None:
        return "else" not in code[:own[0]] and RESET_NAME.search(code[own[0]:own[1]]) is not None
    indent = len(code) - len(code.lstrip())
    for previous in reversed(lines[:number - 1]):
        text = code_part(previous)
        if not text.strip() or len(text) - len(text.lstrip()) >= indent:
            continue
        span = condition_span(text)
        return span is not None and "else" not in text[:span[0]] and RESET_NAME.search(text[span[0]:span[1]]) is not None
    return False


def reset_sites(code, lines, number):
    if not in_reset_branch(code, lines, number):
        return []
    own = condition_span(code)
    body_at = own[1] + 1 if own else 0
    match = RESET_ASSIGNMENT.match(code[body_at:])
    if not match:
        return []
    start, end = body_at + match.start(1), body_at + match.end(1)
    return [(start, end, inverted(match.group(1)))]


def rtl_candidates(source, relative):
    blanked = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group()), source, flags=re.S)
    originals = source.splitlines()
    lines = [code_part(line) for line in blanked.splitlines()]
    candidates = []
    conditional = 0
    declaration = False
    for number, code in enumerate(lines, 1):
        stripped = code.strip()
        if re.match(r"`(ifdef|ifndef)\b", stripped):
            conditional += 1
            continue
        if conditional:
            conditional -= stripped.startswith("`endif")
            continue
        if declaration:
            declaration = ";" not in code
            continue
        if DECLARATION.match(code):
            declaration = ";" not in code
            continue
        if not stripped or stripped.startswith("`"):
            continue
        if '"' in code or SYSTEM_CALL.search(code) or re.search(r"\bfor\s*\(", code):
            continue
        tokens = operator_tokens(code)
        sites = {
            "relational": relational_sites(code, tokens),
            "arithmetic": arithmetic_sites(code, tokens),
            "negation": negation_sites(code),
            "constant": constant_sites(code),
            "index": index_sites(code),
            "reset": reset_sites(code, lines, number),
        }
        sites = {name: found for name, found in sites.items() if found}
        if sites:
            candidates.append((relative, number, originals[number - 1], sites))
    return candidates


# LPF operators

def load_pinplan():
    spec = importlib.util.spec_from_file_location("pinplan", ROOT / "tools" / "pinplan.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


LPF_LOCATE = re.compile(r'^LOCATE COMP "[^"]+" SITE "([A-Z]+\d+)";$')
LPF_IOBUF = re.compile(r'^IOBUF PORT "[^"]+" IO_TYPE=([A-Z0-9_]+)\b.*;$')
LPF_FREQUENCY = re.compile(r'^FREQUENCY PORT "[^"]+" ([0-9.]+) MHZ;$')


def lpf_candidates(source, relative):
    lines = source.splitlines()
    used = {m.group(1) for m in map(LPF_LOCATE.match, lines) if m}
    package = None
    candidates = []
    for number, line in enumerate(lines, 1):
        if match := LPF_FREQUENCY.match(line):
            value = float(match.group(1)) * 3 / 4
            text = str(int(value)) if value == int(value) else f"{value:.1f}"
            sites = {"frequency": [(match.start(1), match.end(1), text)]}
        elif match := LPF_IOBUF.match(line):
            if match.group(1) not in IO_TYPES:
                continue
            sites = {"io_type": [(match.start(1), match.end(1), other) for other in IO_TYPES[match.group(1)]]}
        elif match := LPF_LOCATE.match(line):
            if package is None:
                if not IODB.exists():
                    sys.exit(f"plant_faults: {IODB} is missing, the LOCATE operator needs it")
                package = load_pinplan().Package(IODB)
            ball = package.balls[match.group(1)]
            free = sorted(b.name for b in package.bank_balls(ball.bank) if b.name not in used)
            if not free:
                continue
            sites = {"locate": [(match.start(1), match.end(1), name) for name in free]}
        else:
            continue
        candidates.append((relative, number, line, sites))
    return candidates


def git(*command):
    return subprocess.run(["git", *command], cwd=ROOT, check=True, capture_output=True, text=True).stdout


# Lines are drawn from the committed tree, so that a draw does not depend on edits in progress
def unit_candidates(unit):
    committed_files = git("ls-tree", "-r", "--name-only", "HEAD").split("\n")
    found = []
    for check, patterns in UNITS[unit]:
        files = sorted({f for f in committed_files if check_of(f) == (unit, check)})
        for relative in files:
            source = git("show", f"HEAD:{relative}")
            if relative.endswith(".lpf"):
                found += [(check, *c) for c in lpf_candidates(source, relative)]
            else:
                found += [(check, *c) for c in rtl_candidates(source, relative)]
    return found


# draw

def draw(args):
    rows, errors = read_table(TABLE) if TABLE.exists() else ([], [])
    if errors and TABLE.exists():
        sys.exit("\n".join(errors))
    units = list(UNITS) if not args.units else args.units
    unknown = [u for u in units if u not in UNITS]
    if unknown:
        sys.exit(f"plant_faults: unknown units {' '.join(unknown)}; units are {' '.join(UNITS)}")
    rtl_units = [u for u in units if u not in CONSTRAINT_UNITS]
    if args.count >= 3 and not any(u in CONSTRAINT_UNITS for u in units):
        sys.exit("plant_faults: a draw of three or more needs a row in constraints or flow settings")

    rng = random.Random(args.seed)
    taken = {(r["file"], r["line"]) for r in rows}
    per_unit = {u: sum(1 for r in rows if check_of(r["file"])[0] == u) for u in UNITS}
    pools = {}

    def pick(unit):
        if unit not in pools:
            pools[unit] = unit_candidates(unit)
        pool = [c for c in pools[unit] if (c[1], c[2]) not in taken]
        if not pool:
            return None
        check, file, number, line, sites = rng.choice(pool)
        operator = rng.choice(sorted(sites))
        start, end, text = rng.choice(sites[operator])
        taken.add((file, number))
        per_unit[unit] += 1
        return {"file": file, "line": number, "original": line, "operator": operator,
                "faulty": line[:start] + text + line[end:], "check": check, "equivalent": "", "comment": ""}

    order = []
    if args.count >= 3:
        order.append(rng.choice(sorted(u for u in units if u in CONSTRAINT_UNITS)))
    while len(order) < args.count:
        pool = rtl_units or units
        least = min(per_unit[u] + order.count(u) for u in pool)
        order.append(rng.choice(sorted(u for u in pool if per_unit[u] + order.count(u) == least)))

    numbers = [int(m.group(1)) for r in rows if (m := re.fullmatch(r"F(\d+)", r["id"]))]
    next_number = max(numbers, default=0) + 1
    drawn = []
    for unit in order:
        row = pick(unit)
        if row is None:
            sys.exit(f"plant_faults: no line left to draw in {unit}")
        row["id"] = f"F{next_number:03d}"
        next_number += 1
        drawn.append(row)

    new = not TABLE.exists()
    with TABLE.open("a") as out:
        if new:
            out.write("# Planted faults. Rows are drawn by tools/plant_faults.py and only ever added; see tests/README.rst.\n")
            out.write("\t".join(COLUMNS) + "\n")
        command = f"draw --count {args.count} --seed {args.seed}"
        if args.units:
            command += " --units " + " ".join(args.units)
        out.write(f"# {command}, lines of tree {git('rev-parse', '--short', 'HEAD').strip()}\n")
        for row in drawn:
            out.write(format_row(row) + "\n")
    for row in drawn:
        print(f"{row['id']} {row['check']} {row['file']}:{row['line']} {row['operator']}")
        print(f"    - {row['original'].strip()}")
        print(f"    + {row['faulty'].strip()}")
    return 0


# run

def copy_tree(destination):
    shutil.rmtree(destination, ignore_errors=True)
    files = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True, capture_output=True).stdout
    for name in files.decode().split("\0"):
        if not name or name.split("/")[0] == "build" or not (ROOT / name).is_file():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)
    # Verilator makes only the last folder of its -Mdir, so each unit's build folder is made here,
    # as a tree that has been worked in has it
    for mk in (destination / "mk").glob("*.mk"):
        for name in re.findall(r"\$\(BUILD\)/([\w.-]+)", mk.read_text()):
            (destination / "build" / name).mkdir(parents=True, exist_ok=True)


def module_of(text):
    match = re.search(r"^\s*module\s+(\w+)", text, flags=re.M)
    return match.group(1) if match else None


def elaborates(copy, file):
    """Whether the file still elaborates alone, Verilator finding the modules it uses by name."""
    if file.endswith(".lpf"):
        statements = (LPF_LOCATE, LPF_IOBUF, LPF_FREQUENCY)
        for line in (copy / file).read_text().splitlines():
            if line.strip() and not line.startswith("#") and not any(s.match(line) for s in statements):
                return False, f"unparsed LPF line: {line}"
        return True, ""
    module = module_of((copy / file).read_text())
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timing", "-Irtl/generated",
               "-y", "rtl", "-y", "rtl/lib", "-y", "sim/prims", "-y", "tests/rtl/host/prims", "+libext+.sv+.v",
               "--top-module", module, file]
    result = subprocess.run(command, cwd=copy, capture_output=True, text=True)
    return result.returncode == 0, (result.stdout + result.stderr)


class Limits:
    """Seconds a run of a check may take: the base limit, or twice the unfaulted run when that was longer."""

    def __init__(self, base, checks):
        self.base = base
        self.pending = set(checks)
        self.seconds = {}
        self.lock = threading.Lock()

    def done(self, check, seconds):
        with self.lock:
            self.pending.discard(check)
            self.seconds[check] = seconds

    def of(self, check):
        with self.lock:
            if check in self.seconds:
                return max(self.base, 2 * self.seconds[check])
            # undecided while the unfaulted run goes on, up to the cap of that run
            return 4 * self.base if check in self.pending else self.base


def run_make(copy, target, log, limit):
    env = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    start = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(["make", "--no-print-directory", target], cwd=copy, stdout=out,
                                   stderr=subprocess.STDOUT, env=env, start_new_session=True)
        while True:
            try:
                code = process.wait(timeout=2)
                break
            except subprocess.TimeoutExpired:
                if time.time() - start > limit():
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                    code = None
                    break
    return code, time.time() - start


def locate_line(lines, row):
    if 0 < row["line"] <= len(lines) and lines[row["line"] - 1] == row["original"]:
        return row["line"]
    found = [n for n, text in enumerate(lines, 1) if text == row["original"]]
    if not found:
        return None
    return min(found, key=lambda n: abs(n - row["line"]))


def run_row(row, limits, keep):
    copy = WORK / row["id"]
    log = WORK / f"{row['id']}.log"
    copy_tree(copy)
    path = copy / row["file"]
    lines = path.read_text().splitlines(keepends=True) if path.exists() else []
    number = locate_line([line.rstrip("\n") for line in lines], row)
    if number is None:
        shutil.rmtree(copy, ignore_errors=True)
        return "LINE GONE", 0.0, f"{row['file']} no longer has the line"
    note = f"line now {number}" if number != row["line"] else ""
    original_builds, _ = elaborates(copy, row["file"])
    lines[number - 1] = row["faulty"] + "\n"
    path.write_text("".join(lines))
    built, output = elaborates(copy, row["file"])
    if original_builds and not built:
        log.write_text(output)
        if not keep:
            shutil.rmtree(copy, ignore_errors=True)
        return "NOT BUILT", 0.0, f"the faulty file does not elaborate, log {log.relative_to(ROOT)}"
    code, seconds = run_make(copy, row["check"], log, lambda: limits.of(row["check"]))
    if not keep:
        shutil.rmtree(copy, ignore_errors=True)
    if code is None:
        return "TIMED OUT", seconds, f"log {log.relative_to(ROOT)}"
    return ("MISSED" if code == 0 else "CAUGHT"), seconds, note


def run_unfaulted(check, limits, keep):
    copy = WORK / f"unfaulted-{check}"
    log = WORK / f"unfaulted-{check}.log"
    copy_tree(copy)
    code, seconds = run_make(copy, check, log, lambda: 4 * limits.base)
    limits.done(check, seconds if code == 0 else 0)
    if not keep:
        shutil.rmtree(copy, ignore_errors=True)
    return code, seconds, log


def committed(path):
    tracked = subprocess.run(["git", "ls-files", "--error-unmatch", str(path)], cwd=ROOT, capture_output=True)
    clean = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", str(path)], cwd=ROOT)
    return tracked.returncode == 0 and clean.returncode == 0


def run(args):
    table = pathlib.Path(args.table).resolve()
    rows, errors = read_table(table)
    if errors:
        sys.exit("\n".join(errors))
    if table == TABLE and not committed(table):
        sys.exit(f"plant_faults: commit {table.relative_to(ROOT)} before running it")
    if args.ids:
        missing = set(args.ids) - {r["id"] for r in rows}
        if missing:
            sys.exit(f"plant_faults: no rows {' '.join(sorted(missing))}")
        rows = [r for r in rows if r["id"] in args.ids]
    WORK.mkdir(parents=True, exist_ok=True)
    started = time.time()

    checks = sorted({r["check"] for r in rows}) if args.unfaulted else []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        limits = Limits(args.timeout, checks)
        unfaulted = {c: pool.submit(run_unfaulted, c, limits, args.keep) for c in checks}
        results = {r["id"]: pool.submit(run_row, r, limits, args.keep) for r in rows}
        broken = set()
        for check, future in unfaulted.items():
            code, seconds, log = future.result()
            state = "passes" if code == 0 else ("timed out" if code is None else "fails")
            print(f"unfaulted {check} {state} ({seconds:.0f} s)", flush=True)
            if code != 0:
                broken.add(check)
                print(f"    log {log.relative_to(ROOT)}", flush=True)

        caught, failed, aside = [], [], []
        for row in rows:
            try:
                result, seconds, note = results[row["id"]].result()
            except Exception as error:
                result, seconds, note = "ERROR", 0.0, str(error)
            if result == "CAUGHT" and row["check"] in broken:
                result, note = "UNFAULTED FAILS", f"{row['check']} fails without the fault"
            equivalent = row["equivalent"] == "yes"
            label = f"{result} (marked equivalent)" if equivalent else result
            print(f"{label:26} {row['id']} {row['check']} {row['file']}:{row['line']} {row['operator']} "
                  f"({seconds:.0f} s){'  ' + note if note else ''}", flush=True)
            if equivalent or result in ("LINE GONE", "NOT BUILT"):
                aside.append((row, result))
            elif result == "CAUGHT":
                caught.append(row)
            else:
                failed.append(row)

    for row, result in aside:
        if result == "CAUGHT":
            print(f"{row['id']} is marked equivalent but its check caught it")
    if aside:
        print(f"not counted: {len(aside)} of {len(rows)} rows (equivalent, line gone or not built)")
    short = False
    if not args.ids:
        if len(caught) < 3:
            print(f"{len(caught)} of {len(rows)} rows caught, at least three must be")
            short = True
        if not any(check_of(r["file"])[0] in CONSTRAINT_UNITS for r in caught):
            print("no row in constraints or flow settings caught")
            short = True
    print(f"run time {time.time() - started:.0f} s")
    print(f"{len(caught)} passed, {len(failed)} failed")
    return 1 if failed or short else 0


def check(args):
    table = pathlib.Path(args.table).resolve()
    rows, errors = read_table(table)
    errors = validate(rows, errors, ROOT)
    for error in errors:
        print(error)
    print(f"{table.name}: {len(rows)} rows, {len(errors)} errors")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--units", nargs="+", help=f"draw only from these: {' '.join(UNITS)}")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--ids", nargs="+")
    run_parser.add_argument("--jobs", type=int, default=3)
    run_parser.add_argument("--timeout", type=int, default=300,
                            help="seconds a faulted run may take, or twice its check's unfaulted run if longer")
    run_parser.add_argument("--table", default=str(TABLE))
    run_parser.add_argument("--keep", action="store_true", help="keep the copies")
    run_parser.add_argument("--no-unfaulted", dest="unfaulted", action="store_false",
                            help="skip the run of each check on an unfaulted copy")
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--table", default=str(TABLE))
    args = parser.parse_args()
    return {"draw": draw, "run": run, "check": check}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
