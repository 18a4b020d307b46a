import hashlib
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from scan_shift import liberty_files, read_liberty, read_settings  # noqa: E402

SEGMENT = 256
# Random words with a probability of one from 1/2 down to 1/128 and up to
# 127/128, one segment each, so that priority chains and wide compares see
# both outcomes at every position.
BIASES = [("and", 1)] * 4 + [(kind, depth) for depth in (2, 3, 4, 5, 6, 7) for kind in ("and", "or")]
# Segments in which every source is one shared word with a few bits
# flipped, so that wide compares between registers also match.
BIASES += [("near", depth) for depth in (4, 4, 5, 5, 6, 6, 7, 7)]
WIDTH = SEGMENT * len(BIASES)
MASK = (1 << WIDTH) - 1
ECO = os.environ["ECO_NAME"]
NEW_PREFIX = ECO + "_eco_"
sys.setrecursionlimit(200000)


class PatchError(Exception):
    pass


# LIBERTY FUNCTIONS
# Each output's function becomes a Python expression over 256-bit words.
# Inversion uses ~ and the result is masked once, which is exact for the
# and, or and xor of two's complement integers.
def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([01])\b", lambda match: "MASK" if match.group(1) == "1" else "0", expression)
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"}
    unknown = names - set(inputs)
    if unknown:
        raise PatchError(f"function '{text}' names {sorted(unknown)}, not inputs")
    return compile(f"({expression}) & MASK", text, "eval")


class CellModel:
    def __init__(self, cell):
        self.name = cell.name
        self.sequential = cell.is_flop or cell.is_latch or cell.is_clock_gate
        self.inputs = cell.inputs()
        self.outputs = {}
        self.texts = dict(cell.functions)
        if not self.sequential:
            for pin in cell.outputs():
                if pin not in cell.functions:
                    raise PatchError(f"{cell.name}/{pin} has no function")
                self.outputs[pin] = compile_function(cell.functions[pin], self.inputs)


def word(key):
    value = 0
    for index, (kind, depth) in enumerate(BIASES):
        if kind == "near":
            segment = int.from_bytes(hashlib.sha256(f"shared {index}".encode()).digest(), "big")
            flips = (1 << SEGMENT) - 1
            for draw in range(depth):
                flips &= int.from_bytes(hashlib.sha256(f"{key} {index} {draw}".encode()).digest(), "big")
            value |= (segment ^ flips) << (index * SEGMENT)
            continue
        segment = 0 if kind == "or" else (1 << SEGMENT) - 1
        for draw in range(depth):
            random = int.from_bytes(hashlib.sha256(f"{key} {index} {draw}".encode()).digest(), "big")
            segment = segment | random if kind == "or" else segment & random
        value |= segment << (index * SEGMENT)
    return value


# SIGNATURES
# Every net gets a 256-bit word: random at register outputs, macro outputs
# and input ports (seeded by name, so both databases draw the same values),
# and the cell functions elsewhere. Equal words mean the same function of
# the registers and ports, with a chance of error that the sign-off
# equivalence check closes.
def register_key(name):
    return name.split("$_")[0]


class Signatures:
    def __init__(self, block, models, fixed=None):
        self.block = block
        self.models = models
        self.values = dict(fixed or {})

    def source(self, iterm):
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.isBlock():
            return word(f"macro {inst.getName()} {pin}")
        model = self.models[master.getName()]
        state = word(f"state {register_key(inst.getName())}")
        if pin.startswith("QN"):
            return ~state & MASK
        if pin == "Q":
            return state
        return word(f"clock {inst.getName()} {pin}")

    def net(self, net):
        key = net.getId()
        if key in self.values:
            return self.values[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if current.getId() in self.values:
                stack.pop()
                continue
            driver = driver_of(current)
            if driver is None:
                self.values[current.getId()] = word(f"undriven {current.getName()}")
                stack.pop()
                continue
            if isinstance(driver, odb.dbBTerm):
                self.values[current.getId()] = word(f"port {driver.getName()}")
                stack.pop()
                continue
            inst = driver.getInst()
            master = inst.getMaster()
            if master.isBlock() or self.models[master.getName()].sequential:
                self.values[current.getId()] = self.source(driver)
                stack.pop()
                continue
            model = self.models[master.getName()]
            pending = []
            arguments = {}
            for pin in model.inputs:
                iterm = inst.findITerm(pin)
                input_net = iterm.getNet() if iterm else None
                if input_net is None:
                    raise PatchError(f"{inst.getName()}/{pin} is not connected")
                if input_net.getId() in self.values:
                    arguments[pin] = self.values[input_net.getId()]
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            arguments["MASK"] = MASK
            code = model.outputs[driver.getMTerm().getName()]
            self.values[current.getId()] = eval(code, {}, arguments)
            stack.pop()
        return self.values[key]


# PROOFS
# A cut at a database net, and an endpoint left alone, stand only once a SAT
# solver shows the two functions equal over the same register, macro and
# port values. Both netlists are encoded into one solver as they are met.
class Proofs:
    BUDGET = 200000

    def __init__(self, models, free=None):
        from pysat.solvers import Glucose4
        self.solver = Glucose4()
        self.models = models
        self.free = free or {}
        self.count = 0
        self.sources = {}
        self.nets = {}
        self.trees = {}
        self.true = self.variable()
        self.solver.add_clause([self.true])
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def variable(self):
        self.count += 1
        return self.count

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.variable()
        return self.sources[key]

    def tree(self, cell, pin, text):
        key = (cell, pin)
        if key not in self.trees:
            import ast
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.trees[key] = ast.parse(expression, mode="eval").body
        return self.trees[key]

    def gate(self, node, pins):
        import ast
        if isinstance(node, ast.Name):
            return pins[node.id]
        if isinstance(node, ast.Constant):
            return self.true if node.value else -self.true
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return -self.gate(node.operand, pins)
        if isinstance(node, ast.BinOp):
            left = self.gate(node.left, pins)
            right = self.gate(node.right, pins)
            out = self.variable()
            if isinstance(node.op, ast.BitAnd):
                self.solver.append_formula([[-out, left], [-out, right], [out, -left, -right]])
            elif isinstance(node.op, ast.BitOr):
                self.solver.append_formula([[out, -left], [out, -right], [-out, left, right]])
            elif isinstance(node.op, ast.BitXor):
                self.solver.append_formula([[-out, left, right], [-out, -left, -right],
                                            [out, -left, right], [out, left, -right]])
            else:
                raise PatchError(f"operator {type(node.op).__name__} in a cell function")
            return out
        raise PatchError(f"cannot encode {ast.dump(node)}")

    def literal(self, tag, net):
        stack = [net]
        while stack:
            current = stack[-1]
            key = (tag, current.getId())
            if key in self.nets:
                stack.pop()
                continue
            if tag == "old" and current.getId() in self.free:
                pnet, inverted = self.free[current.getId()]
                select = self.literal("new", pnet)
                self.nets[key] = -select if inverted else select
                stack.pop()
                continue
            driver = driver_of(current)
            if driver is None:
                self.nets[key] = self.source(f"undriven {current.getName()}")
                stack.pop()
                continue
            if isinstance(driver, odb.dbBTerm):
                self.nets[key] = self.source(f"port {driver.getName()}")
                stack.pop()
                continue
            inst = driver.getInst()
            master = inst.getMaster()
            pin = driver.getMTerm().getName()
            if master.isBlock():
                self.nets[key] = self.source(f"macro {inst.getName()} {pin}")
                stack.pop()
                continue
            model = self.models[master.getName()]
            if model.sequential:
                state = self.source(f"state {register_key(inst.getName())}")
                if pin.startswith("QN"):
                    self.nets[key] = -state
                elif pin == "Q":
                    self.nets[key] = state
                else:
                    self.nets[key] = self.source(f"clock {inst.getName()} {pin}")
                stack.pop()
                continue
            inputs = {name: inst.findITerm(name).getNet() for name in model.inputs}
            pending = [other for other in inputs.values() if (tag, other.getId()) not in self.nets]
            if pending:
                stack.extend(pending)
                continue
            pins = {name: self.nets[(tag, other.getId())] for name, other in inputs.items()}
            self.nets[key] = self.gate(self.tree(master.getName(), pin, model.texts[pin]), pins)
            stack.pop()
        return self.nets[(tag, net.getId())]

    def equal(self, new_net, old_net, new_tag="new", inverted=False):
        left = self.literal(new_tag, new_net)
        right = self.literal("old", old_net)
        if inverted:
            right = -right
        if left == right:
            self.proved += 1
            return True
        differ = self.variable()
        self.solver.append_formula([[-differ, left, right], [-differ, -left, -right],
                                    [differ, -left, right], [differ, left, -right]])
        self.solver.conf_budget(self.BUDGET)
        result = self.solver.solve_limited(assumptions=[differ])
        if (self.proved + self.refuted + self.undecided) % 100 == 99:
            print(f"proofs: {self.proved} equal, {self.refuted} differ, {self.undecided} undecided", flush=True)
        if result is False:
            self.solver.add_clause([-differ])
            self.proved += 1
            return True
        if result is None:
            self.undecided += 1
        else:
            self.refuted += 1
        return False


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


def signal_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]


# ENDPOINTS
# The data inputs of registers, clock gates and macros, and the output ports.
# Scan inputs and clocks are left out, since the patched netlist has no scan.
SKIPPED_PINS = {"CLK", "SE", "SI", "clk"}
SCAN_OUT = "scan_out["


def endpoints(block, models):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macro"
        elif master.getName() in models and models[master.getName()].sequential:
            kind = "register"
        else:
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() in SKIPPED_PINS:
                continue
            name = register_key(inst.getName()) if kind == "register" else inst.getName()
            found[(name, iterm.getMTerm().getName())] = iterm
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT" and not bterm.getName().startswith(SCAN_OUT):
            found[(bterm.getName(), "port")] = bterm
    return found


def write_kept_parasitics(source, target, kept):
    names = {}
    keep = True
    dropped = 0
    with open(source) as lines, open(target, "w") as out:
        section = "header"
        for line in lines:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                name = names.get(line.split()[1], line.split()[1])
                keep = name.replace("\\", "") in kept
                dropped += not keep
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                index, name = line.split()
                names[index] = name
            elif section == "map" and line.strip() and not line.startswith("*"):
                raise PatchError(f"{source}: unexpected name map line '{line.strip()}'")
            if section != "nets" or keep:
                out.write(line)
    if not names:
        raise PatchError(f"{source} has no name map")
    print(f"parasitics: {dropped} nets left out of {target}")


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def main():
    start = os.environ["INPUT"]
    patched_path = os.environ["PATCHED"]
    output = os.environ["OUTPUT"]
    reports = os.environ["REPORT_DIR"]
    chains_in = os.environ["CHAINS_IN"]
    chains_out = os.environ["CHAINS_OUT"]
    os.makedirs(reports, exist_ok=True)

    db = odb.read_db(odb.dbDatabase.create(), start)
    block = db.getChip().getBlock()

    patched_db = odb.dbDatabase.create()
    odb.read_db(patched_db, patched_path)
    patched = patched_db.getChip().getBlock()

    select_names = os.environ.get("SELECT_NETS", "").split()
    reference = None
    if select_names:
        reference_db = odb.dbDatabase.create()
        odb.read_db(reference_db, os.environ["REFERENCE"])
        reference = reference_db.getChip().getBlock()

    # CELL MODELS
    settings = read_settings()
    standard, macros = liberty_files(os.environ["FLOW_HOME"], settings)
    wanted = {inst.getMaster().getName() for inst in block.getInsts()}
    wanted |= {inst.getMaster().getName() for inst in patched.getInsts()}
    if reference is not None:
        wanted |= {inst.getMaster().getName() for inst in reference.getInsts()}
    cells = read_liberty(standard, wanted)
    models = {}
    for name in wanted:
        master = db.findMaster(name)
        if master is not None and master.isBlock():
            continue
        if master is not None and master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        if name not in cells:
            if master is not None and not [m for m in master.getMTerms() if m.getSigType() == "SIGNAL"]:
                continue
            raise PatchError(f"{name} has no Liberty view")
        models[name] = CellModel(cells[name])

    # SELECT NETS
    # Where the patch changes only the select of a multiplexer, copying the
    # cones would copy the whole multiplexer. The select nets of the frozen
    # RTL are found in the database by their words and proofs against a
    # synthesis of the frozen RTL that keeps them by name. Each is then
    # driven from a copy of the patched select, and the database is compared
    # as it will be after that, so the multiplexer behind it stays.
    new = Signatures(patched, models)
    redrive = {}
    old_select = {}
    new_select = []
    if select_names:
        plain = Signatures(block, models)
        by_plain = {}
        for net in signal_nets(block):
            by_plain.setdefault(plain.net(net), []).append(net)
        reference_words = Signatures(reference, models)
        reference_proofs = Proofs(models)
        reference_nets = {net.getName().replace("\\", ""): net for net in signal_nets(reference)}
        for pnet in sorted(signal_nets(patched), key=lambda net: net.getName()):
            name = pnet.getName().replace("\\", "")
            if not any(re.fullmatch(re.escape(base) + r"\[\d+\]", name) for base in select_names):
                continue
            rnet = reference_nets.get(name)
            if rnet is None:
                raise PatchError(f"select net {name} is not in the reference netlist")
            value = reference_words.net(rnet)
            candidates = [(net, False) for net in by_plain.get(value, [])]
            candidates += [(net, True) for net in by_plain.get(~value & MASK, [])]
            proven = [(net, inverted) for net, inverted in candidates
                      if reference_proofs.equal(rnet, net, "reference", inverted)]
            if not proven:
                print(f"select net {name}: no net of the database carries the frozen one")
                continue
            for net, inverted in proven:
                redrive[net.getId()] = (pnet, inverted)
                old_select[net.getId()] = net
            new_select.append(pnet)
        if not new_select:
            raise PatchError(f"no select net {select_names} of the patched netlist is in the database")
        print(f"select nets: {len(new_select)} patched, {len(old_select)} in the database")
    fixed_words = {}
    for net_id, (pnet, inverted) in redrive.items():
        fixed_words[net_id] = ~new.net(pnet) & MASK if inverted else new.net(pnet)
    old = Signatures(block, models, fixed_words)

    # Database nets behind a redriven select net, which the new select's own
    # copy must not use.
    behind = set(redrive)
    frontier = list(old_select.values())
    while frontier:
        net = frontier.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            model = models.get(inst.getMaster().getName())
            if inst.getMaster().isBlock() or model is None or model.sequential:
                continue
            for pin in inst.getITerms():
                other = pin.getNet() if pin.isOutputSignal() else None
                if other is not None and other.getId() not in behind:
                    behind.add(other.getId())
                    frontier.append(other)

    # A port's net and its port buffer's output carry one word. New gates
    # take the buffer's output, so that every input port still drives its
    # buffer alone: in SE1 two gates on the AHB address port nets missed FF
    # hold by 0.6 ps at the counter index.
    by_word = {}
    for net in sorted(signal_nets(block), key=lambda net: (isinstance(driver_of(net), odb.dbBTerm), net.getName())):
        by_word.setdefault(old.net(net), net)

    # CHANGED ENDPOINTS
    # An endpoint changes when its word differs. Where its cone reaches a
    # register that the database lacks or a redriven select, a difference
    # behind a wide compare can escape the words, so equal words stand only
    # with a proof. Any other change is left to the sign-off equivalence
    # check to find.
    old_ends = endpoints(block, models)
    new_ends = endpoints(patched, models)
    proofs = Proofs(models, redrive)
    old_registers = {key[0] for key in old_ends}
    fresh = set()
    for inst in patched.getInsts():
        model = models.get(inst.getMaster().getName())
        if model is not None and model.sequential and register_key(inst.getName()) not in old_registers:
            fresh.add(inst.getId())
    reaches_fresh = {}

    def reaches(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current.getId() in reaches_fresh:
                stack.pop()
                continue
            driver = driver_of(current)
            if driver is None or isinstance(driver, odb.dbBTerm):
                reaches_fresh[current.getId()] = False
                stack.pop()
                continue
            inst = driver.getInst()
            model = models.get(inst.getMaster().getName())
            if inst.getMaster().isBlock() or model.sequential:
                reaches_fresh[current.getId()] = inst.getId() in fresh
                stack.pop()
                continue
            inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            pending = [other for other in inputs if other.getId() not in reaches_fresh]
            if pending:
                stack.extend(pending)
                continue
            reaches_fresh[current.getId()] = any(reaches_fresh[other.getId()] for other in inputs)
            stack.pop()
        return reaches_fresh[net.getId()]

    missing = sorted(key for key in old_ends if key not in new_ends)
    changed = []
    added_registers = []
    for key, iterm in sorted(new_ends.items()):
        net = iterm.getNet()
        if net is None:
            raise PatchError(f"{key} is not connected in the patched netlist")
        if key not in old_ends:
            if key[1] == "port" or not isinstance(iterm, odb.dbITerm):
                raise PatchError(f"output port {key[0]} is new")
            added_registers.append(iterm.getInst())
            continue
        old_net = old_ends[key].getNet()
        if old_net is None or old.net(old_net) != new.net(net):
            changed.append(key)
        elif (reaches(net) or old_net.getId() in behind) and not proofs.equal(net, old_net):
            changed.append(key)
    missing = [key for key in missing if key[0] not in {register_key(inst.getName()) for inst in added_registers}]
    if missing:
        raise PatchError(f"{len(missing)} endpoints of the database are not in the patched netlist, first {missing[0]}")
    added_registers = sorted({inst.getName(): inst for inst in added_registers}.items())

    # NEW REGISTERS
    # A new flop becomes the scan flop of the frozen database and joins the
    # clock leaf and scan enable of the nearest register among the changed
    # endpoints, which also gives its chain.
    def find_master(name):
        master = db.findMaster(name)
        if master is None:
            raise PatchError(f"no master {name}")
        return master

    scan_master = None
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            scan_master = inst.getMaster()
            break
    changed_registers = [old_ends[key].getInst() for key in changed
                         if isinstance(old_ends[key], odb.dbITerm) and not old_ends[key].getInst().getMaster().isBlock()
                         and old_ends[key].getInst().getMaster().getName().startswith("SDFH")]
    if added_registers and not changed_registers:
        raise PatchError("a new register has no changed register beside it to take its clock from")

    net_map = {}
    added_insts = []
    removed = []
    touched = set()
    counter = [0]

    def new_net():
        counter[0] += 1
        net = odb.dbNet_create(block, f"{NEW_PREFIX}net_{counter[0]}")
        if net is None:
            raise PatchError("cannot create a net")
        return net

    register_map = {}
    for name, pinst in added_registers:
        neighbour = changed_registers[0]
        inst = odb.dbInst_create(block, scan_master, name)
        if inst is None:
            raise PatchError(f"cannot create {name}")
        added_insts.append(inst)
        register_map[name] = (inst, pinst, neighbour)
        inst.findITerm("CLK").connect(neighbour.findITerm("CLK").getNet())
        inst.findITerm("SE").connect(neighbour.findITerm("SE").getNet())
        output_net = new_net()
        inst.findITerm("QN").connect(output_net)
        net_map[pinst.findITerm("QN").getNet().getId()] = output_net

    # CONE COPY
    # A patched net maps to the database net with its word once a proof
    # shows them equal, and the gates behind every other net are copied in.
    # The new select is always copied first, and its copy uses no net behind
    # the old select, which it will drive.
    copied = {}
    select_ids = {pnet.getId() for pnet in new_select}
    restricted = [True]

    def passes_through(pinst, pin):
        model = models[pinst.getMaster().getName()]
        text = model.texts[pin].replace(" ", "").strip("()")
        if len(model.inputs) != 1 or text not in (model.inputs[0], "!" + model.inputs[0]):
            return None
        source = pinst.findITerm(model.inputs[0]).getNet()
        if text == model.inputs[0]:
            return source
        inner = driver_of(source)
        if inner is None or isinstance(inner, odb.dbBTerm):
            return None
        inner_inst = inner.getInst()
        inner_model = models.get(inner_inst.getMaster().getName())
        if inner_model is None or inner_model.sequential or inner_inst.getMaster().isBlock():
            return None
        inner_text = inner_model.texts[inner.getMTerm().getName()].replace(" ", "").strip("()")
        if len(inner_model.inputs) == 1 and inner_text == "!" + inner_model.inputs[0]:
            return inner_inst.findITerm(inner_model.inputs[0]).getNet()
        return None

    def map_net(pnet):
        if pnet.getId() in net_map:
            return net_map[pnet.getId()]
        match = by_word.get(new.net(pnet))
        if match is not None and pnet.getId() not in select_ids and not (restricted[0] and match.getId() in behind) \
                and proofs.equal(pnet, match):
            net_map[pnet.getId()] = match
            touched.add(match.getName())
            return match
        driver = driver_of(pnet)
        if driver is None or isinstance(driver, odb.dbBTerm):
            raise PatchError(f"patched net {pnet.getName()} matches no net of the database")
        pinst = driver.getInst()
        model = models[pinst.getMaster().getName()]
        if model.sequential or pinst.getMaster().isBlock():
            raise PatchError(f"patched register {pinst.getName()} output matches no net of the database")

        # The synthesis buffers and inverter pairs of the patched netlist
        # were sized for its own loads, so the copy takes their inputs and
        # leaves the buffering to the repair stage.
        through = passes_through(pinst, driver.getMTerm().getName())
        if through is not None:
            net_map[pnet.getId()] = map_net(through)
            return net_map[pnet.getId()]
        inst = copied.get(pinst.getId())
        if inst is None:
            counter[0] += 1
            inst = odb.dbInst_create(block, find_master(pinst.getMaster().getName()), f"{NEW_PREFIX}{counter[0]}")
            copied[pinst.getId()] = inst
            added_insts.append(inst)
            for iterm in pinst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    out = new_net()
                    inst.findITerm(iterm.getMTerm().getName()).connect(out)
                    net_map[iterm.getNet().getId()] = out
            for pin in model.inputs:
                inst.findITerm(pin).connect(map_net(pinst.findITerm(pin).getNet()))
        return net_map[pnet.getId()]

    for pnet in new_select:
        map_net(pnet)
    restricted[0] = False

    old_nets = []
    for key in changed:
        target = old_ends[key]
        replacement = map_net(new_ends[key].getNet())
        if isinstance(target, odb.dbBTerm):
            raise PatchError(f"output port {key[0]} changes function")
        old_nets.append(target.getNet())
        target.disconnect()
        target.connect(replacement)
        touched.add(replacement.getName())
    for name, (inst, pinst, neighbour) in register_map.items():
        inst.findITerm("D").connect(map_net(pinst.findITerm("D").getNet()))

    # REDRIVEN SELECT NETS
    # Each select net of the database gets a buffer or inverter of the new
    # select in its old driver's place. That holds for the buffers of the
    # old select too, so a chain of them becomes one stage.
    fixed = {}
    freed_inputs = []
    redriven = 0
    for net_id, net in sorted(old_select.items(), key=lambda item: item[1].getName()):
        pnet, inverted = redrive[net_id]
        driver = driver_of(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            raise PatchError(f"select net {net.getName()} has no driving cell")
        inst = driver.getInst()
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if any(iterm.getNet() is not None and iterm.getNet().getId() != net_id
               for iterm in inst.getITerms() if iterm.isOutputSignal()):
            raise PatchError(f"{inst.getName()} drives a select net and another net")
        pick = net_map[pnet.getId()]
        counter[0] += 1
        cell = odb.dbInst_create(block, find_master("INVx2_ASAP7_75t_L" if inverted else "BUFx2_ASAP7_75t_L"),
                                 f"{NEW_PREFIX}{counter[0]}")
        added_insts.append(cell)
        fixed[cell.getName()] = location(inst)
        freed_inputs += [other.getName() for other in inputs]
        removed.append(f"{inst.getName()} {inst.getMaster().getName()}")
        odb.dbInst_destroy(inst)
        cell.findITerm("A").connect(pick)
        cell.findITerm("Y").connect(net)
        touched.update({net.getName(), pick.getName()})
        redriven += 1

    # SCAN STITCH
    # A new flop goes into its neighbour's chain right after it: it takes the
    # net that fed the next element's scan input, and feeds that input.
    chain_lines = open(chains_in).read().splitlines()
    entries = [line.split() for line in chain_lines if line and not line.startswith("#")]

    for name, (inst, pinst, neighbour) in register_map.items():
        index = next((i for i, entry in enumerate(entries) if entry[3] == neighbour.getName()), None)
        if index is None:
            raise PatchError(f"{neighbour.getName()} is in no scan chain")
        chain = entries[index][0]
        following = entries[index + 1] if index + 1 < len(entries) and entries[index + 1][0] == chain else None
        if following is None:
            raise PatchError(f"{neighbour.getName()} ends chain {chain}; no element follows it")
        next_inst = block.findInst(following[3])
        scan_input = next_inst.findITerm("SI")
        feed = scan_input.getNet()
        scan_input.disconnect()
        scan_input.connect(inst.findITerm("QN").getNet())
        inst.findITerm("SI").connect(feed)
        touched.update({feed.getName(), inst.findITerm("QN").getNet().getName()})
        entries.insert(index + 1, [chain, entries[index][1], "0", name, inst.getMaster().getName(), entries[index][5]])
    positions = {}
    with open(chains_out, "w") as handle:
        handle.write(chain_lines[0] + "\n")
        for entry in entries:
            position = positions.get(entry[0], 0)
            positions[entry[0]] = position + 1
            entry[2] = str(position)
            handle.write(" ".join(entry) + "\n")

    # SWEEP
    # Gates whose outputs no longer reach anything are removed, back from
    # the endpoints' old nets and the replaced select drivers' inputs.
    work = [net.getName() for net in old_nets if net is not None] + freed_inputs
    while work:
        net = block.findNet(work.pop())
        if net is None:
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if loads or net.getBTerms():
            touched.add(net.getName())
            continue
        driver = driver_of(net)
        if driver is None:
            touched.discard(net.getName())
            odb.dbNet_destroy(net)
            continue
        inst = driver.getInst()
        model = models.get(inst.getMaster().getName())
        if model is None or model.sequential or inst.getMaster().isBlock():
            touched.add(net.getName())
            continue
        if any(iterm.getNet() is not None and iterm.getNet().getId() != net.getId()
               for iterm in inst.getITerms() if iterm.isOutputSignal()):
            touched.add(net.getName())
            continue
        inputs = [iterm.getNet().getName() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if inst.getName().startswith(NEW_PREFIX):
            added_insts[:] = [cell for cell in added_insts if cell.getId() != inst.getId()]
            fixed.pop(inst.getName(), None)
        else:
            removed.append(f"{inst.getName()} {inst.getMaster().getName()}")
        touched.discard(net.getName())
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        work.extend(inputs)

    # PLACEMENT
    # A redriven select's buffer or inverter takes its old driver's place.
    # Every other new cell starts at the mean of the placed cells on its
    # nets, in a few rounds so that cells between new cells settle too.
    # Legalization with every other cell locked follows in the next stage.
    placed = dict(fixed)
    for round_index in range(6):
        for inst in added_insts:
            if inst.getName() in fixed:
                continue
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND") or iterm.getMTerm().getName() in ("CLK", "SE"):
                    continue
                for other in net.getITerms():
                    other_inst = other.getInst()
                    if other_inst.getId() == inst.getId():
                        continue
                    if other_inst.getName() in placed:
                        points.append(placed[other_inst.getName()])
                    elif other_inst.isPlaced() and not other_inst.getName().startswith(NEW_PREFIX) \
                            and other_inst.getName() not in register_map:
                        points.append(location(other_inst))
            if points:
                placed[inst.getName()] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    for inst in added_insts:
        if inst.getName() not in placed:
            raise PatchError(f"{inst.getName()} has no placed neighbour")
        x, y = placed[inst.getName()]
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")

    odb.write_db(db, output)

    # PARASITICS OF THE UNTOUCHED NETS
    # The start database's extraction, less every net that the patch changed
    # or removed, for the repair stage to read over its estimate.
    kept = {net.getName().replace("\\", "") for net in signal_nets(block)}
    kept -= {name.replace("\\", "") for name in touched}
    write_kept_parasitics(os.environ["SPEF"], os.environ["SPEF_OUT"], kept)

    # REPORTS
    with open(os.path.join(reports, f"{ECO}_patch.rpt"), "w") as handle:
        handle.write(f"changed endpoints: {len(changed)}\n")
        handle.write(f"registers added: {len(register_map)}\n")
        handle.write(f"cells added: {len(added_insts)}\n")
        handle.write(f"cells removed: {len(removed)}\n")
        handle.write(f"select nets redriven: {redriven}\n")
        handle.write(f"nets touched: {len(touched)}\n")
        handle.write(f"proofs: {proofs.proved} equal, {proofs.refuted} differ, {proofs.undecided} undecided\n")
        for key in changed:
            handle.write(f"endpoint {key[0]} {key[1]}\n")
        for name in register_map:
            handle.write(f"register {name}\n")
    with open(os.path.join(reports, f"{ECO}_added.txt"), "w") as handle:
        handle.write("\n".join(sorted(inst.getName() for inst in added_insts)) + "\n")
    with open(os.path.join(reports, f"{ECO}_removed.txt"), "w") as handle:
        handle.write("\n".join(sorted(removed)) + "\n")
    with open(os.path.join(reports, f"{ECO}_touched.txt"), "w") as handle:
        handle.write("\n".join(sorted(touched)) + "\n")
    print(open(os.path.join(reports, f"{ECO}_patch.rpt")).read())


try:
    main()
except PatchError as error:
    print(f"[ERROR FLW-0090] {error}")
    sys.exit(1)
