# Hermon-CCP solver program

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ccp_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROM_PATH = os.path.join(ROOT, "rtl", "ccp_solver_prog.sv")
SEED_PATH = os.path.join(ROOT, "rtl", "ccp_recip_rom.sv")
LENGTH_LIMIT = 720

# Distances from the issue of a producer to the issue of a consumer
RESULT_DELAY = 5
FORWARD = 5
LATE_FORWARD = 6
REGISTER_READ = 7
BANK_READ = 9
SEED_MANTISSA = 8
SEED_ESTIMATE = 9

# Bank read ahead of its issue, result to the second seed and conversion stage, last conversion to hand-over
READ_AHEAD = 3
SECOND_STAGE = 1
FINISH_DELAY = 7

# Cycles that a ready task may wait behind higher ones before it goes first
AGE_LIMIT = 32

# Register file and bank layout
REGISTERS = 16
REGISTER_BITS = 4
PROGRAM_BITS = 9
L_BASE = 42

# Operand register sources
A_SOURCES = {"register": 0, "bank": 1, "result": 2, "mantissa": 3, "lambda": 4, "forward": 5}
B_SOURCES = {"register": 0, "bank": 1, "result": 2, "estimate": 3, "unit": 4, "forward": 5}

# Result shift selects: shift = 14 + q
SHIFT_SELECTS = {2: 0, 16: 1, "pivot": 2, 8: 3}

FIELDS = (
    ("a_select", 3),
    ("a_address", REGISTER_BITS),
    ("b_select", 3),
    ("b_address", REGISTER_BITS),
    ("first", 1),
    ("negate", 1),
    ("error_init", 1),
    ("shift_select", 2),
    ("pivot_read", 3),
    ("register_write", 1),
    ("register_address", REGISTER_BITS),
    ("read", 1),
    ("read_address", 6),
    ("write", 1),
    ("write_address", 6),
    ("seed", 1),
    ("seed_index", 3),
    ("convert", 1),
    ("convert_index", 4),
    ("finish", 1),
)
WORD_BITS = sum(width for _, width in FIELDS)
WIDTHS = dict(FIELDS)


class ProgramError(Exception):
    pass


class Task:
    def __init__(self, name, terms, shift, error_init=False, event=None, after=None):
        self.name = name
        self.terms = terms
        self.shift = shift
        self.error_init = error_init
        self.event = event
        self.after = after


class Issue:
    def __init__(self, slot, task, term, first, sources):
        self.slot = slot
        self.task = task
        self.term = term
        self.first = first
        self.sources = sources


# Value names

def sum_name(i, j):
    return "S%d" % model.sum_pairs().index((min(i, j), max(i, j)))


def l_index(i, j):
    return i * (i - 1) // 2 + j


def bank_address(value):
    """Sums at their index, L in the workspace, other results over consumed sums."""
    kind = value[0]
    if kind == "S":
        return int(value[1:])
    if kind == "L":
        i, j = (int(part) for part in value[1:].split("."))
        return L_BASE + l_index(i, j)
    if kind == "y" and "." not in value:
        i = int(value[1:])
        return int(sum_name(i, i)[1:])
    if kind == "E":
        i, j = (int(part) for part in value[1:].split("."))
        return int(sum_name(j, i)[1:])
    if kind == "z":
        v, i = (int(part) for part in value[1:].split("."))
        return 28 + 7 * v + i
    if kind == "w":
        v, i = (int(part) for part in value[1:].split("."))
        if i >= 2:
            return int(sum_name(v, i)[1:])
        if i == 1:
            return int(sum_name(0, 1)[1:]) if v == 0 else L_BASE + 21
    return None


def seed_row(value):
    if value.startswith("m"):
        return int(value[1:])
    if value.startswith("y") and value.endswith(".0"):
        return int(value[1:-2])
    return None


# Tasks of the solver in dependency order

def build_tasks():
    tasks = []
    for i in range(7):
        # Decompose row i once row i-1 has its pivot, to keep register lifetimes short
        after = "D%d" % (i - 1) if i else None
        for j in range(i):
            terms = [(0, sum_name(j, i), "unit")]
            terms += [(1, "E%d.%d" % (i, m), "L%d.%d" % (j, m)) for m in range(j)]
            tasks.append(Task("E%d.%d" % (i, j), terms, 2, after=after))
            tasks.append(Task("L%d.%d" % (i, j), [(0, "E%d.%d" % (i, j), "y%d" % j)], ("pivot", j), after=after))
        terms = [(0, sum_name(i, i), "unit"), (0, "lambda", "unit")]
        terms += [(1, "E%d.%d" % (i, m), "L%d.%d" % (i, m)) for m in range(i)]
        tasks.append(Task("D%d" % i, terms, 2, event=("seed", i)))

        # Refine the reciprocal of the pivot
        tasks.append(Task("u%d.1" % i, [(1, "m%d" % i, "y%d.0" % i)], 16, error_init=True))
        tasks.append(Task("y%d.1" % i, [(0, "u%d.1" % i, "y%d.0" % i)], 16))
        tasks.append(Task("u%d.2" % i, [(1, "m%d" % i, "y%d.1" % i)], 16, error_init=True))
        tasks.append(Task("y%d" % i, [(0, "y%d.1" % i, "u%d.2" % i)], 16))

    for v in range(2):
        # Substitute forward and scale
        for i in range(7):
            terms = [(0, "S%d" % (28 + 7 * v + i), "unit")]
            terms += [(1, "L%d.%d" % (i, k), "z%d.%d" % (v, k)) for k in range(i)]
            tasks.append(Task("z%d.%d" % (v, i), terms, 2))
            tasks.append(Task("w%d.%d" % (v, i), [(0, "z%d.%d" % (v, i), "y%d" % i)], ("pivot", i)))

        # Substitute back; x6 is w6 itself
        for i in range(5, -1, -1):
            terms = [(0, "w%d.%d" % (v, i), "unit")]
            for k in range(i + 1, 7):
                solution = "w%d.6" % v if k == 6 else "x%d.%d" % (v, k)
                terms.append((1, "L%d.%d" % (k, i), solution))
            tasks.append(Task("x%d.%d" % (v, i), terms, 2))

        # Round each solution to Q10 in the datapath, as x * 2^16 from the start value 2^21 shifted by 22
        for i in range(6, -1, -1):
            solution = "w%d.6" % v if i == 6 else "x%d.%d" % (v, i)
            tasks.append(Task("c%d.%d" % (v, i), [(0, solution, "unit")], 8, event=("convert", v, i)))
    return tasks


def producer_of(value):
    row = seed_row(value)
    if row is not None:
        return "D%d" % row
    if value.startswith("S") or value in ("lambda", "unit"):
        return None
    return value


# Operand sources at an issue slot, best first

def operand_sources(value, port, slot, done):
    if value.startswith("S"):
        return ["bank"] if slot - READ_AHEAD >= 1 else []
    if value == "lambda":
        return ["lambda"] if port == "a" else []
    if value == "unit":
        return ["unit"] if port == "b" else []
    row = seed_row(value)
    if row is not None:
        pivot = done["D%d" % row]
        if value.startswith("m"):
            return ["mantissa"] if port == "a" and slot >= pivot + SEED_MANTISSA else []
        return ["estimate"] if port == "b" and slot >= pivot + SEED_ESTIMATE else []
    distance = slot - done[value]
    found = []
    if distance == FORWARD:
        found.append("forward")
    if distance == LATE_FORWARD:
        found.append("result")
    if bank_address(value) is not None and distance >= BANK_READ:
        found.append("bank")
    if distance >= REGISTER_READ:
        found.append("register")
    return found


def term_options(term, slot, done):
    _, left, right = term
    options = []
    for a_value, b_value in ((left, right), (right, left)):
        for a_kind in operand_sources(a_value, "a", slot, done):
            for b_kind in operand_sources(b_value, "b", slot, done):
                if a_kind != "bank" or b_kind != "bank":
                    options.append({"a": (a_kind, a_value), "b": (b_kind, b_value)})
    return options


# Longest path to the hand-over, for list priority

def heights(tasks):
    consumers = {task.name: [] for task in tasks}
    for task in tasks:
        for _, left, right in task.terms:
            for value in (left, right):
                name = producer_of(value)
                if name:
                    latency = SEED_ESTIMATE if seed_row(value) is not None else FORWARD
                    consumers[name].append((task.name, latency))
    height = {}
    for task in reversed(tasks):
        tail = len(task.terms) - 1
        best = RESULT_DELAY + FINISH_DELAY
        for name, latency in consumers[task.name]:
            best = max(best, latency + height[name])
        height[task.name] = tail + best
    return height


class Scheduler:
    """List scheduling in slot order; register lifetimes are extended backwards as reads are placed.

    A value without a bank address can only wait in the register file, so it holds an entry up to every
    placement until its last reader is placed. Otherwise the file can fill around it and the schedule stalls."""

    def __init__(self, tasks, registers):
        self.tasks = tasks
        self.registers = registers
        self.height = heights(tasks)
        self.rank = {task.name: index for index, task in enumerate(tasks)}
        self.done = {}
        self.kept = {}
        self.occupancy = [0] * (4 * LENGTH_LIMIT)
        self.ready_since = {}
        self.readers = {}
        for task in tasks:
            for _, left, right in task.terms:
                for value in (left, right):
                    self.readers[value] = self.readers.get(value, 0) + 1

    def extension(self, value, read_cycle, kept):
        begin = kept.get(value, self.done[value] + RESULT_DELAY) + 1
        return range(begin, read_cycle + 1)

    def choose(self, options, slot, kept, occupancy):
        # Take the source pair that adds the fewest register cycles and still fits
        best = None
        for sources in options:
            added = {}
            for kind, value in sources.values():
                if kind == "register" and value not in added:
                    added[value] = self.extension(value, slot - 1, kept)
            cycles = [cycle for span in added.values() for cycle in span]
            if any(occupancy[cycle] + cycles.count(cycle) > self.registers for cycle in set(cycles)):
                continue
            if best is None or len(cycles) < best[0]:
                best = (len(cycles), sources, added)
        return best

    def fit(self, task, slot):
        count = len(task.terms)
        options = []
        for term in task.terms:
            per_slot = {}
            for s in range(slot, slot + count):
                found = term_options(term, s, self.done)
                if found:
                    per_slot[s] = found
            if not per_slot:
                return None
            options.append(per_slot)
        order = sorted(range(count), key=lambda index: len(options[index]))
        chosen = {}

        def assign(position):
            if position == count:
                return True
            index = order[position]
            for s in sorted(options[index]):
                if s not in chosen.values():
                    chosen[index] = s
                    if assign(position + 1):
                        return True
                    del chosen[index]
            return False

        if not assign(0):
            return None
        return self.check(task, slot, options, chosen)

    def check(self, task, slot, options, chosen):
        kept = dict(self.kept)
        occupancy = self.occupancy[:]
        instructions = []
        for index in sorted(chosen, key=lambda index: chosen[index]):
            s = chosen[index]
            best = self.choose(options[index][s], s, kept, occupancy)
            if best is None:
                return None
            _, sources, added = best
            for value, span in added.items():
                for cycle in span:
                    occupancy[cycle] += 1
                kept[value] = s - 1
            instructions.append(Issue(s, task, index, s == slot, sources))

        # Hold every waiting value without a bank address up to the end of this task
        end = slot + len(task.terms) - 1
        here = [value for _, left, right in task.terms for value in (left, right)]
        for value, finished in self.done.items():
            if bank_address(value) is not None or self.readers.get(value, 0) <= here.count(value):
                continue
            for cycle in self.extension(value, end, kept):
                occupancy[cycle] += 1
                if occupancy[cycle] > self.registers:
                    return None
            kept[value] = max(kept.get(value, finished + RESULT_DELAY), end)
        return instructions, kept, occupancy

    def run(self):
        instructions = []
        remaining = list(self.tasks)
        slot = READ_AHEAD + 1
        idle = 0
        while remaining:
            ready = [task for task in remaining
                     if all(producer_of(value) is None or producer_of(value) in self.done
                            for _, left, right in task.terms for value in (left, right))
                     and (task.after is None or (task.after in self.done and self.done[task.after] < slot))]
            for task in ready:
                self.ready_since.setdefault(task.name, slot)
            ready.sort(key=lambda task: (slot - self.ready_since[task.name] <= AGE_LIMIT, -self.height[task.name],
                                         self.rank[task.name]))
            for task in ready:
                placed = self.fit(task, slot)
                if placed:
                    placed_instructions, self.kept, self.occupancy = placed
                    instructions += placed_instructions
                    for _, left, right in task.terms:
                        for value in (left, right):
                            self.readers[value] -= 1
                    self.done[task.name] = slot + len(task.terms) - 1
                    remaining.remove(task)
                    slot += len(task.terms)
                    idle = 0
                    break
            else:
                slot += 1
                idle += 1
                if idle > 64 or slot >= LENGTH_LIMIT:
                    raise ProgramError("scheduling stalls in cycle %d with %s waiting" % (
                        slot, ", ".join(task.name for task in ready) or "nothing ready"))
        return sorted(instructions, key=lambda issue: issue.slot)


def schedule(tasks):
    return Scheduler(tasks, REGISTERS).run()


# Completion, register lifetimes and events

def completions(instructions):
    done = {}
    for issue in instructions:
        done[issue.task.name] = max(done.get(issue.task.name, -1), issue.slot)
    return done


def allocate_registers(instructions, done):
    last_read = {}
    for issue in instructions:
        for kind, value in issue.sources.values():
            if kind == "register":
                last_read[value] = max(last_read.get(value, 0), issue.slot - 1)
    spans = sorted((done[value] + RESULT_DELAY + 1, end, value) for value, end in last_read.items())
    free_after = [-1] * REGISTERS
    address = {}
    for begin, end, value in spans:
        for entry in range(REGISTERS):
            if free_after[entry] < begin:
                address[value] = entry
                free_after[entry] = end
                break
        else:
            raise ProgramError("register file full: %s needs an entry in cycles %d..%d" % (value, begin, end))
    return address


RESOURCES = {
    "issue": "instructions issued", "read": "bank reads", "read_address": "bank reads", "write": "bank writes",
    "write_address": "bank writes", "register_write": "register file writes",
    "register_address": "register file writes", "a_select": "port a operand loads",
    "a_address": "port a register reads", "b_select": "port b operand loads",
    "b_address": "port b register reads", "result": "results",
}


class Words:
    def __init__(self):
        self.fields = {}
        self.owner = {}

    def put(self, cycle, field, value, owner):
        if field in WIDTHS and not 0 <= value < (1 << WIDTHS[field]):
            raise ProgramError("cycle %d: %s puts %d in the %d-bit field %s" % (
                cycle, owner, value, WIDTHS[field], field))
        if cycle < 1:
            raise ProgramError("cycle %d: %s needs %s before the program starts" % (cycle, owner, field))
        key = (cycle, field)
        if key in self.fields and self.owner[key] != owner:
            resource = RESOURCES.get(field, "use of " + field)
            raise ProgramError("cycle %d: two %s, for %s and %s" % (cycle, resource, self.owner[key], owner))
        self.fields[key] = value
        self.owner[key] = owner

    def word(self, cycle):
        names = [name for name, _ in FIELDS] + ["issue", "result"]
        return {name: self.fields.get((cycle, name), 0) for name in names}


def encode(instructions):
    done = completions(instructions)
    registers = allocate_registers(instructions, done)
    words = Words()
    bank_values = set()
    register_values = set(registers)
    events = {issue.task.name: issue.task.event for issue in instructions}

    # Place each issue's fields
    for issue in instructions:
        owner = "%s term %d" % (issue.task.name, issue.term)
        words.put(issue.slot, "issue", 1, owner)
        negative = issue.task.terms[issue.term][0]
        for port, table in (("a", A_SOURCES), ("b", B_SOURCES)):
            kind, value = issue.sources[port]
            words.put(issue.slot - 1, port + "_select", table[kind], owner)
            if kind == "register":
                words.put(issue.slot - 1, port + "_address", registers[value], owner)
            if kind == "bank":
                words.put(issue.slot - READ_AHEAD, "read", 1, owner)
                words.put(issue.slot - READ_AHEAD, "read_address", bank_address(value), owner)
                if not value.startswith("S"):
                    bank_values.add(value)
        words.put(issue.slot + 1, "first", int(issue.first), owner)
        words.put(issue.slot + 1, "negate", negative, owner)
        words.put(issue.slot + 1, "error_init", int(issue.task.error_init), owner)
        shift = issue.task.shift
        if isinstance(shift, tuple):
            words.put(issue.slot + 1, "shift_select", SHIFT_SELECTS["pivot"], owner)
            words.put(issue.slot + 1, "pivot_read", shift[1], owner)
        else:
            words.put(issue.slot + 1, "shift_select", SHIFT_SELECTS[shift], owner)

    # Place each result's writes and events
    last_convert = 0
    for name, slot in done.items():
        cycle = slot + RESULT_DELAY
        owner = "result %s" % name
        words.put(cycle, "result", 1, owner)
        if name in register_values:
            words.put(cycle, "register_write", 1, owner)
            words.put(cycle, "register_address", registers[name], owner)
        if name in bank_values:
            words.put(cycle, "write", 1, owner)
            words.put(cycle, "write_address", bank_address(name), owner)
        event = events[name]
        if event and event[0] == "seed":
            words.put(cycle + SECOND_STAGE, "seed", 1, owner)
            words.put(cycle + SECOND_STAGE, "seed_index", event[1], owner)
        if event and event[0] == "convert":
            words.put(cycle + SECOND_STAGE, "convert", 1, owner)
            words.put(cycle + SECOND_STAGE, "convert_index", 8 * event[1] + event[2], owner)
            last_convert = max(last_convert, cycle)

    # Hand over after the last conversion
    finish = last_convert + FINISH_DELAY - RESULT_DELAY
    words.put(finish, "finish", 1, "hand-over")
    length = finish + 2
    if length > LENGTH_LIMIT:
        raise ProgramError("program length %d exceeds the limit of %d cycles" % (length, LENGTH_LIMIT))
    if length > 1 << PROGRAM_BITS:
        raise ProgramError("program length %d needs more than %d address bits" % (length, PROGRAM_BITS))
    return words, registers, length


# Datapath arithmetic as built

def to_signed(value, bits):
    return model.to_signed(value, bits)


def result_stage(total, q):
    shift = 14 + q
    if total < 0 and (total + (1 << 63)) < (1 << 15):
        return (1 << 31) - 1
    return model.sat32(total >> shift)


def seed_stage(pivot):
    bad = pivot <= 0
    divisor = 1 if bad else pivot
    exponent = divisor.bit_length() - 1
    mantissa = divisor << (30 - exponent)
    return bad, exponent, mantissa, (mantissa >> 24) & 63


def convert(value, index):
    """Clamp a rounded solution as the conversion stage does, from the 27 bits that it holds."""
    limit = model.BIAS_COEF_LIMIT if index == 6 else model.COEF_LIMIT
    held = to_signed(value & ((1 << 27) - 1), 27)
    return model.clamp(held, -limit, limit - 1), held


def init_value(q, error_init):
    return (1 << (13 + q)) | ((1 << 61) if error_init else 0)


def check_rounding():
    """The rounding constant rides in the accumulator; compare with rounding after the wrap."""
    values = [(1 << 63) - (1 << 15) + d for d in range(-3, 3)] + [-(1 << 63) + d for d in range(3)]
    values += [(1 << 62) + 5, -(1 << 62) - 5, (1 << 47) - 1, -(1 << 47), 0, -1, 1 << 46]
    cases = [(value, 2) for value in values]

    # Only the 16-bit shift can meet a wrap; the others stay below 2^62 in magnitude
    cases += [(value, q) for value in ((1 << 62) - 1, -(1 << 62), (1 << 44) + 7, -12345, 0)
              for q in (0, 7, 16, 30)]
    for value, q in cases:
        shift = 14 + q
        folded = result_stage(model.wrap64(value + (1 << (shift - 1))), q)
        exact = model.sat32(model.rshr(value, shift))
        if folded != exact:
            raise ProgramError("folded rounding gives %d for %d >> %d, the specification %d" % (
                folded, value, shift, exact))


# Cycle walk of the encoded program

class Machine:
    """Runs the words as the datapath does, with a value name beside every number."""

    def __init__(self, words, length, instructions, sums, lam, use_default, reference=None):
        self.words = [words.word(cycle) for cycle in range(length)]
        self.length = length
        self.issue_at = {issue.slot: issue for issue in instructions}
        self.done = completions(instructions)
        self.finishing = {slot + RESULT_DELAY: name for name, slot in self.done.items()}
        self.sums = sums
        self.lam = lam
        self.use_default = use_default
        self.reference = reference
        self.trace = []

    def fail(self, cycle, text):
        raise ProgramError("cycle %d: %s" % (cycle, text))

    def describe(self, cycle, value, kind):
        producer = producer_of(value)
        if producer is None or producer not in self.done:
            return ""
        distance = cycle - self.done[producer]
        if seed_row(value) is not None:
            need = SEED_MANTISSA if value.startswith("m") else SEED_ESTIMATE
            return "; %s is ready at distance %d from %s, found distance %d" % (value, need, producer, distance)
        need = {"forward": "exactly %d" % FORWARD, "result": "exactly %d" % LATE_FORWARD,
                "register": "at least %d" % REGISTER_READ, "bank": "at least %d" % BANK_READ}[kind]
        return "; %s issued in cycle %d, distance %d, %s source needs %s" % (
            value, self.done[producer], distance, kind, need)

    def operand_check(self, cycle, issue, inputs):
        for port in ("a", "b"):
            kind, value = issue.sources[port]
            if inputs[port][0] != value:
                self.fail(cycle, "%s term %d port %s expects %s from %s but finds %s%s" % (
                    issue.task.name, issue.term, port, value, kind, inputs[port][0],
                    self.describe(cycle, value, kind)))

    def run(self):
        garbage = (None, 0)
        bank = [garbage] * 64
        for s, value in enumerate(self.sums):
            bank[s] = ("S%d" % s, value)
        macro = capture = garbage
        operand = {"a": garbage, "b": garbage}
        stage1 = stage2 = None
        total = (None, 0, 2)
        shifted = result = garbage
        registers = [garbage] * REGISTERS
        exponents = [None] * 7
        pivot = (None, seed_stage(0))
        rounded = garbage
        mantissa = table_index = estimate = garbage
        fail = saturated = 0
        coefficients = [[None] * 7, [None] * 7]
        outputs = None
        a_kinds = {code: name for name, code in A_SOURCES.items()}
        b_kinds = {code: name for name, code in B_SOURCES.items()}

        for cycle in range(self.length):
            word = self.words[cycle]
            issue = self.issue_at.get(cycle)

            # Multiplier input from the operand registers
            inputs = operand
            if issue:
                self.operand_check(cycle, issue, inputs)
            tag = (issue.task.name, issue.term, cycle) if issue else None
            next_stage1 = (tag, to_signed(inputs["a"][1], 32) * to_signed(inputs["b"][1], 32))

            # Product with this cycle's accumulate and shift fields
            next_stage2 = None
            if stage1 is not None:
                tag, product = stage1
                selected = word["shift_select"]
                if selected == SHIFT_SELECTS["pivot"]:
                    q = exponents[word["pivot_read"]]
                    if q is None:
                        if tag is not None:
                            self.fail(cycle, "%s reads pivot exponent %d before the seed stage wrote it" % (
                                tag[0], word["pivot_read"]))
                        q = 0
                else:
                    q = [key for key, code in SHIFT_SELECTS.items() if code == selected][0]
                next_stage2 = (tag, product, word["first"], word["negate"], init_value(q, word["error_init"]), q)

            # Accumulate
            next_total = total
            if stage2 is not None:
                tag, product, first, negate, init, q = stage2
                if tag is not None and not first and (total[0] is None or total[0][0] != tag[0]
                                                      or total[0][2] != tag[2] - 1):
                    self.fail(cycle, "%s term %d issued in cycle %d accumulates onto %s, not onto the %s term "
                              "issued one cycle before" % (tag[0], tag[1], tag[2], total[0], tag[0]))
                base = init if first else total[1]
                next_total = (tag, model.wrap64(base + (-product if negate else product)), q)

            # Shift, then saturate into the result register
            tag, value, q = total
            name = tag[0] if tag is not None and tag[2] == self.done[tag[0]] else None
            next_shifted = (name, result_stage(value, q))
            next_result = shifted

            # Result register events
            if word["result"]:
                expected = self.finishing.get(cycle)
                if result[0] != expected:
                    self.fail(cycle, "result register holds %s, expected %s" % (result[0], expected))
                self.trace.append((cycle, result[1] & 0xFFFFFFFF))
                if self.reference is not None and result[0] in self.reference:
                    if self.reference[result[0]] != result[1]:
                        self.fail(cycle, "%s is %d, the reference model gives %d" % (
                            result[0], result[1], self.reference[result[0]]))
            register_write = (word["register_address"], result) if word["register_write"] else None
            bank_write = (word["write_address"], result) if word["write"] else None

            # Conversion stages: hold every result, clamp the rounded solution in the next cycle
            next_rounded = result
            next_saturated = saturated
            next_coefficients = [list(vector) for vector in coefficients]
            if word["convert"]:
                vector = word["convert_index"] >> 3
                index = word["convert_index"] & 7
                expected = "c%d.%d" % (vector, index)
                if rounded[0] != expected:
                    self.fail(cycle, "coefficient %d.%d converts %s, expected %s" % (
                        vector, index, rounded[0], expected))
                clamped, unclamped = convert(rounded[1], index)
                next_coefficients[vector][index] = clamped
                next_saturated |= int(clamped != unclamped)

            # Seed stages: count every result's leading zeros, normalize the pivot in the next cycle
            next_pivot = (result[0], seed_stage(result[1]))
            next_mantissa = mantissa
            next_index = table_index
            next_fail = fail
            next_exponents = list(exponents)
            if word["seed"]:
                row = word["seed_index"]
                if pivot[0] != "D%d" % row:
                    self.fail(cycle, "seed stage of row %d takes %s" % (row, pivot[0]))
                bad, exponent, value, index = pivot[1]
                next_fail |= int(bad)
                next_exponents[row] = exponent
                next_mantissa = ("m%d" % row, value)
                next_index = ("y%d.0" % row, index)
            next_estimate = (table_index[0], model.SEED[table_index[1]])

            # Operand registers
            next_operand = {}
            for port, kinds, special in (("a", a_kinds, {"mantissa": mantissa, "lambda": ("lambda", self.lam)}),
                                         ("b", b_kinds, {"estimate": estimate, "unit": ("unit", 1 << 16)})):
                kind = kinds.get(word[port + "_select"])
                if kind == "register":
                    loaded = registers[word[port + "_address"]]
                elif kind == "bank":
                    loaded = capture
                elif kind == "result":
                    loaded = result
                elif kind == "forward":
                    loaded = shifted
                elif kind in special:
                    loaded = special[kind]
                else:
                    self.fail(cycle, "unknown port %s select %d" % (port, word[port + "_select"]))
                next_operand[port] = (loaded[0], to_signed(loaded[1] & 0xFFFFFFFF, 32))

            # Bank read and capture, writes at the edge
            next_macro = bank[word["read_address"]] if word["read"] else garbage
            next_capture = macro
            if bank_write:
                bank[bank_write[0]] = bank_write[1]
            if register_write:
                registers[register_write[0]] = register_write[1]

            # Hand-over
            if word["finish"]:
                counted_saturation = int(bool(saturated) and not self.use_default and not fail)
                default = int(bool(self.use_default) or bool(fail)
                              or (model.RELEASES[model.CURRENT_RELEASE] and bool(counted_saturation)))
                sets = coefficients
                if default:
                    sets = [list(model.DEFAULT_COEFFICIENTS), list(model.DEFAULT_COEFFICIENTS)]
                elif any(c is None for c in sets[0] + sets[1]):
                    self.fail(cycle, "hand-over before every coefficient was converted")
                flags = 0
                if fail and not self.use_default:
                    flags |= model.FLAG_FALLBACK
                if counted_saturation:
                    flags |= model.FLAG_SATURATED
                if default:
                    flags |= model.FLAG_DEFAULT
                outputs = {"coef_cb": sets[0], "coef_cr": sets[1], "flags": flags, "valid_cycle": cycle + 1}

            # Advance every register
            macro, capture, operand = next_macro, next_capture, next_operand
            stage1, stage2, total, shifted, result = next_stage1, next_stage2, next_total, next_shifted, next_result
            pivot, mantissa, table_index, estimate = next_pivot, next_mantissa, next_index, next_estimate
            rounded, coefficients, saturated, fail = next_rounded, next_coefficients, next_saturated, next_fail
            exponents = next_exponents

        if outputs is None:
            raise ProgramError("program ends without a hand-over")
        return outputs


# Reference values by name

def reference_values(sums, lam, use_default):
    solved = model.solve(sums, lam, use_default)
    values = {}
    for i in range(7):
        for j in range(i):
            values["E%d.%d" % (i, j)] = solved["E"][i][j]
            values["L%d.%d" % (i, j)] = solved["L"][i][j]
        values["y%d" % i] = solved["R"][i][0]
    for v, key in ((0, "cb"), (1, "cr")):
        for i in range(7):
            values["z%d.%d" % (v, i)] = solved[key]["z"][i]
            values["w%d.%d" % (v, i)] = solved[key]["w"][i]
            if i < 6:
                values["x%d.%d" % (v, i)] = solved[key]["x"][i]
            solution = solved[key]["w"][6] if i == 6 else solved[key]["x"][i]
            values["c%d.%d" % (v, i)] = model.rshr(solution, 6)
    if not solved["fail"]:
        for i in range(7):
            values["D%d" % i] = solved["D"][i]
    return solved, values


def walk(words, length, instructions, sums, lam, use_default):
    solved, values = reference_values(sums, lam, use_default)
    machine = Machine(words, length, instructions, sums, lam, use_default, values)
    outputs = machine.run()
    for key in ("coef_cb", "coef_cr", "flags"):
        if outputs[key] != solved[key]:
            raise ProgramError("walk gives %s %s, the reference model %s" % (key, outputs[key], solved[key]))
    if outputs["valid_cycle"] != length - 1:
        raise ProgramError("coef_valid in cycle %d, expected %d" % (outputs["valid_cycle"], length - 1))
    return outputs, machine.trace


# Listing and ROM text

def term_text(issue):
    negative, left, right = issue.task.terms[issue.term]
    operator = "-=" if negative else "+="
    if issue.first:
        operator = "= init -" if negative else "= init +"
    return "%s %s %s*%s" % (issue.task.name, operator, left, right)


def listing(instructions, words, registers, length):
    done = completions(instructions)
    lines = ["cycle  operation                      port a                      port b"]
    by_slot = {issue.slot: issue for issue in instructions}
    for cycle in range(1, length):
        issue = by_slot.get(cycle)
        text = "%5d  " % cycle
        if issue:
            columns = []
            for port in ("a", "b"):
                kind, value = issue.sources[port]
                where = kind
                if kind == "register":
                    where = "rf%d" % registers[value]
                if kind == "bank":
                    where = "bank%d" % bank_address(value)
                producer = producer_of(value)
                distance = ""
                if producer in done:
                    distance = " d=%d" % (cycle - done[producer])
                columns.append("%-8s %-9s%s" % (value, where, distance))
            text += "%-30s %-27s %s" % (term_text(issue), columns[0], columns[1])
        else:
            text += "-"
        word = words.word(cycle)
        events = []
        if word["read"]:
            events.append("read %d" % word["read_address"])
        if word["write"]:
            events.append("write %d" % word["write_address"])
        if word["register_write"]:
            events.append("rf%d" % word["register_address"])
        if word["seed"]:
            events.append("seed row %d" % word["seed_index"])
        if word["convert"]:
            events.append("coefficient %d.%d" % (word["convert_index"] >> 3, word["convert_index"] & 7))
        if word["finish"]:
            events.append("hand-over")
        if events:
            text += "   [" + ", ".join(events) + "]"
        lines.append(text.rstrip())
    lines.append("%5d  coef_valid" % (length - 1))
    return "\n".join(lines) + "\n"


def rom_text(words, length):
    ports = ",\n".join("  output logic [%d:0] %s" % (width - 1, name) if width > 1
                       else "  output logic %s" % name for name, width in FIELDS)
    names = ", ".join(name for name, _ in FIELDS)
    lines = [
        "// Generated by model/solver_program.py from the solver schedule; do not edit",
        "",
        "module ccp_solver_prog (",
        "  input  logic [%d:0] address," % (PROGRAM_BITS - 1),
        ports,
        ");",
        "",
        "  logic [%d:0] word;" % (WORD_BITS - 1),
        "",
        "  // Split the word",
        "  assign {%s} = word;" % names,
        "",
        "  // Program of %d cycles" % length,
        "  always_comb begin",
        "    case (address)",
    ]
    for cycle in range(1, length):
        word = words.word(cycle)
        bits = 0
        for name, width in FIELDS:
            bits = (bits << width) | word[name]
        if bits:
            lines.append("      %d'd%d: word = %d'h%0*x;" % (PROGRAM_BITS, cycle, WORD_BITS,
                                                            (WORD_BITS + 3) // 4, bits))
    lines += [
        "      default: word = '0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def seed_text():
    lines = [
        "// Reciprocal seed table, generated by model/solver_program.py as round(2^37 / (129 + 2k)); do not edit",
        "",
        "module ccp_recip_rom (",
        "  input  logic [5:0]  index,",
        "  output logic [29:0] seed",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for k, value in enumerate(model.SEED):
        assert value < (1 << 30)
        lines.append("      6'd%d: seed = 30'd%d;" % (k, value))
    lines += ["      default: seed = 30'd0;", "    endcase", "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


# Case vectors

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def check_cases(directory, words, length, instructions, out):
    names = sorted(name[:-len(".sums.hex")] for name in os.listdir(directory) if name.endswith(".sums.hex"))
    if not names:
        raise ProgramError("no case vectors in %s" % directory)
    blocks = 0
    for name in names:
        base = os.path.join(directory, name)
        sums = read_hex(base + ".sums.hex")
        coefficients = read_hex(base + ".coef.hex")
        flags = read_hex(base + ".flags.hex")
        lambdas = read_hex(base + ".lambda.hex")
        descriptors = read_hex(base + ".desc.hex")
        trace_lines = []
        for block in range(len(descriptors)):
            use_default = int(not (descriptors[block] >> 4) & 3)
            outputs, trace = walk(words, length, instructions, sums[42 * block:42 * block + 42],
                                  lambdas[block], use_default)
            expected = (coefficients[2 * block], coefficients[2 * block + 1], flags[block] & 3)
            found = (model.pack_coefficients(outputs["coef_cb"]), model.pack_coefficients(outputs["coef_cr"]),
                     outputs["flags"] & 3)
            if found != expected:
                raise ProgramError("case %s block %d: walk gives %x %x flags %d, vectors %x %x flags %d" % (
                    (name, block) + found + expected))
            trace_lines += ["%04x%08x" % entry for entry in trace]
            blocks += 1
        with open(os.path.join(out, name + ".trace.hex"), "w") as handle:
            handle.write("// Result register trace by model/solver_program.py\n")
            handle.write("\n".join(trace_lines) + "\n")
    return names, blocks


# Edge values for the walk without vectors

def self_test_inputs():
    source = __import__("random").Random(7)
    inputs = []
    for _ in range(12):
        inputs.append(([source.randrange(1 << 28) for _ in range(42)], source.randrange(1 << 24), 0))
    inputs.append(([0] * 42, 0, 0))
    inputs.append(([0] * 42, model.RESET_LAMBDA, 1))
    inputs.append(([(1 << 28) - 1] * 42, (1 << 24) - 1, 0))
    return inputs


def main():
    parser = argparse.ArgumentParser(description="Schedule, check and encode the solver program")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "solver"))
    parser.add_argument("--cases", help="check every block of the case vectors here and write traces")
    parser.add_argument("--write-rom", action="store_true", help="write rtl/ccp_solver_prog.sv and rtl/ccp_recip_rom.sv")
    parser.add_argument("--move-earlier", type=int, metavar="CYCLE",
                        help="move the instruction issued in CYCLE one cycle earlier (walker demonstration)")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    try:
        check_rounding()
        tasks = build_tasks()
        instructions = schedule(tasks)
        multiplications = sum(len(task.terms) for task in tasks)
        print("solver_program: %d tasks, %d instructions" % (len(tasks), multiplications))

        # Break the program on request
        if arguments.move_earlier is not None:
            moved = [issue for issue in instructions if issue.slot == arguments.move_earlier]
            if not moved:
                raise ProgramError("no instruction issued in cycle %d" % arguments.move_earlier)
            moved[0].slot -= 1
            print("solver_program: moved %s one cycle earlier" % term_text(moved[0]))

        # Encode, list and walk
        words, registers, length = encode(instructions)
        with open(os.path.join(arguments.out, "program.lst"), "w") as handle:
            handle.write(listing(instructions, words, registers, length))
        print("solver_program: listing in %s" % os.path.join(arguments.out, "program.lst"))
        for sums, lam, use_default in self_test_inputs():
            walk(words, length, instructions, sums, lam, use_default)
        print("solver_program: walk passes on %d generated inputs" % len(self_test_inputs()))
        if arguments.cases:
            names, blocks = check_cases(arguments.cases, words, length, instructions, arguments.out)
            print("solver_program: walk matches %d blocks of %d cases" % (blocks, len(names)))

        # Compare or write the program and seed tables
        for path, text in ((ROM_PATH, rom_text(words, length)), (SEED_PATH, seed_text())):
            if arguments.write_rom:
                with open(path, "w") as handle:
                    handle.write(text)
                print("solver_program: wrote %s" % path)
            else:
                current = open(path).read() if os.path.exists(path) else ""
                if current != text:
                    raise ProgramError("%s differs from the schedule; run with --write-rom" % path)
                print("solver_program: %s matches the schedule" % path)
        print("solver_program: registers %d of %d, word %d bits" % (len(set(registers.values())), REGISTERS,
                                                                     WORD_BITS))
        print("P %d" % length)
    except ProgramError as error:
        print("FAIL solver_program: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
