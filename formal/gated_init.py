# -----------------------------------------------------------------------------
# gated_init.py : clock, reset and start state of a gated-clock miter
# -----------------------------------------------------------------------------

from pyosys import libyosys as ys

PLAIN_FF_TYPES = {"$dff", "$dffe", "$dlatch"}
RESET_FF_TYPES = {"$adff", "$adffe"}
OTHER_STATE_TYPES = {"$ff", "$dffsr", "$dffsre", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
                     "$adlatch", "$dlatchsr", "$sr", "$anyinit",
                     "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2"}
HALVES = ("gold", "gate")


def wire_key(bit):
    if bit.wire is None:
        return None
    name = bit.wire.name.str()
    for half in HALVES:
        prefix = "\\" + half + "."
        if name.startswith(prefix):
            return (half, name[len(prefix):], bit.offset)
    return None


class GatedInitPass(ys.Pass):
    def __init__(self):
        super().__init__("gated_init", "global-clock model of a gated-clock miter, started in one state")

    def help(self):
        ys.log("\n    gated_init <clock_input> <reset_input>\n\n")
        ys.log("Run on a flat miter from 'miter -equiv -flatten', after proc and before\n")
        ys.log("any other change to its registers. The clock input becomes a register that\n")
        ys.log("is low in the first step and toggles in every step, and clk2fflogic turns\n")
        ys.log("every register and latch into logic on that global clock. Registers and\n")
        ys.log("latches without a reset start at one free value shared by both halves, or\n")
        ys.log("at a free value of their own when only one half has them. The active-low\n")
        ys.log("reset input is assumed low in the first two steps, the first clock cycle.\n")
        ys.log("The registers that gated_cut adds are left as they are.\n\n")

    def execute(self, args, design):
        if len(args) != 3:
            ys.log_error("gated_init: give the clock and reset inputs, such as in_clk in_rst_n\n")

        modules = design.selected_whole_modules_warn()
        if len(modules) != 1:
            ys.log_error("gated_init: select exactly the miter\n")
        module = modules[0]
        clock = module.wire(ys.IdString("\\" + args[1]))
        reset = module.wire(ys.IdString("\\" + args[2]))
        if clock is None or reset is None or not clock.port_input or not reset.port_input:
            ys.log_error("gated_init: no inputs %s and %s\n" % (args[1], args[2]))

        # registers without a reset, by half and name
        keys = {half: set() for half in HALVES}
        for cell in list(module.cells_.values()):
            kind = cell.type.str()
            if kind in RESET_FF_TYPES:
                continue
            if kind == "$ff" and cell.name.str().startswith("$gated_cut$"):
                continue
            if kind in OTHER_STATE_TYPES:
                ys.log_error("gated_init: %s of type %s not handled\n" % (cell.name.str(), kind))
            if kind not in PLAIN_FF_TYPES:
                continue
            for bit in cell.getPort(ys.IdString("\\Q")).bits():
                key = wire_key(bit)
                if key is None:
                    ys.log_error("gated_init: register %s has no public name\n" % cell.name.str())
                keys[key[0]].add(key)

        # clock toggling from low
        clock.port_input = False
        module.fixup_ports()
        clock.attributes[ys.IdString("\\init")] = ys.Const(0, 1)
        module.addFf(ys.IdString("$gated_init$clock"), module.Not(ys.IdString("$gated_init$clock_next"), ys.SigSpec(clock)),
                     ys.SigSpec(clock))

        # clk2fflogic first turns the latch and AND of each clock gate into a
        # flop that samples the enable at the rising clock edge. The gated
        # clock is the same, and no combinational loop is left from the latch
        # through the gated registers back to the enable.
        ys.run_pass("clk2fflogic", design)

        # start values
        gold_names = {key[1:] for key in keys["gold"]}
        gate_names = {key[1:] for key in keys["gate"]}
        shared = sorted(gold_names & gate_names)
        own = sorted(key for key in keys["gold"] | keys["gate"] if key[1:] not in shared)
        start = module.Anyseq(ys.IdString("$gated_init$value"), max(1, len(shared) + len(own))).bits()
        start_of = {}
        for index, name in enumerate(shared):
            start_of[("gold",) + name] = start[index]
            start_of[("gate",) + name] = start[index]
        for index, key in enumerate(own):
            start_of[key] = start[len(shared) + index]
        first = module.Initstate(ys.IdString("$gated_init$first"))

        # clk2fflogic keeps each register output as a wire and holds it in a
        # $ff sampling that wire, so the sampling $ff gets the start value. The
        # sampled data input of a register that loads another register's
        # output matches as well, which is harmless, because it is read only at
        # a clock edge and the first step has none.
        started = 0
        for number, cell in enumerate(list(module.cells_.values())):
            if cell.type.str() != "$ff" or cell.name.str().startswith("$gated_cut$"):
                continue
            d = cell.getPort(ys.IdString("\\D"))
            matches = [start_of.get(wire_key(bit)) for bit in d.bits()]
            if all(value is None for value in matches):
                continue
            q = cell.getPort(ys.IdString("\\Q"))
            state = module.addWire(ys.IdString("$gated_init$state%d" % number), q.size())
            value = ys.SigSpec()
            for index, match in enumerate(matches):
                value.append(ys.SigSpec(state, index, 1) if match is None else match)
                started += match is not None
            cell.setPort(ys.IdString("\\Q"), ys.SigSpec(state))
            module.addMux(ys.IdString("$gated_init$mux%d" % number), ys.SigSpec(state), value, first, q)

        # reset through the first clock cycle
        second = module.addWire(ys.IdString("$gated_init$second"), 1)
        second.attributes[ys.IdString("\\init")] = ys.Const(0, 1)
        module.addFf(ys.IdString("$gated_init$second_ff"), first, ys.SigSpec(second))
        held = module.Not(ys.IdString("$gated_init$reset"), ys.SigSpec(reset))
        early = module.Or(ys.IdString("$gated_init$early"), first, ys.SigSpec(second))
        module.addAssume(ys.IdString("$gated_init$in_reset"), held, early)

        ys.log("gated_init: %d register bits start shared, %d start on their own (%s), %d sampled bits set\n"
               % (len(shared), len(own), ", ".join(sorted({"%s.%s" % key[:2] for key in own})[:8]) or "none", started))


class Nets:
    """Bits joined by module connections, with the cell port driving each net."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.join(self.key(a), self.key(b))
        self.inputs = set()
        for wire in module.wires_.values():
            if wire.port_input:
                for offset in range(wire.width):
                    self.inputs.add(self.root((wire.name.str(), offset)))
        self.driver = {}
        for cell in module.cells_.values():
            for port, signal in cell.connections().items():
                if cell.output(port):
                    for index, bit in enumerate(signal.bits()):
                        if bit.wire is not None:
                            self.driver[self.root(self.key(bit))] = (cell, port, index)

    @staticmethod
    def key(bit):
        if bit.wire is None:
            return ("const", str(bit.data))
        return (bit.wire.name.str(), bit.offset)

    def root(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b:
            if a[0] == "const":
                a, b = b, a
            self.parent[a] = b


class GatedCutPass(ys.Pass):
    def __init__(self):
        super().__init__("gated_cut", "replace combinational cones of a miter by held free values")

    def help(self):
        ys.log("\n    gated_cut <wire>...\n\n")
        ys.log("Run on a flat miter from 'miter -equiv -flatten', before gated_init. Each\n")
        ys.log("wire is named without its half. The logic driving gold.<wire> and\n")
        ys.log("gate.<wire> is removed, and each half's wire takes a free value, held while\n")
        ys.log("the registers, inputs and earlier cut wires read by its cone keep their\n")
        ys.log("values. The gate wire takes the gold value whenever both cones read equal\n")
        ys.log("values. Every function of the cone's inputs remains a possible behaviour,\n")
        ys.log("so a proof of the cut miter holds for the full one.\n\n")

    def execute(self, args, design):
        module = design.selected_whole_modules_warn()[0]
        first = module.Initstate(ys.IdString("$gated_cut$first"))
        done = []
        for number, name in enumerate(args[1:]):
            self.cut(module, number, name, first, done)
            done.append(name)

    def support(self, module, nets, wire, name, done_roots):
        found = {}
        seen = set()
        pending = [nets.root(Nets.key(bit)) for bit in ys.SigSpec(wire).bits()]
        while pending:
            net = pending.pop()
            if net in seen or net[0] == "const":
                continue
            seen.add(net)
            if net in done_roots:
                found[done_roots[net]] = net
                continue
            if net in nets.inputs:
                found[("input",) + net] = net
                continue
            if net not in nets.driver:
                ys.log_error("gated_cut: net %s[%d] in the cone of %s has no driver\n" % (net[0], net[1], name))
            cell, port, index = nets.driver[net]
            if cell.type.str() in PLAIN_FF_TYPES | RESET_FF_TYPES:
                key = wire_key(cell.getPort(port).bits()[index])
                if key is None:
                    ys.log_error("gated_cut: register %s has no public name\n" % cell.name.str())
                found[("register",) + key[1:]] = net
                continue
            if cell.type.str() in OTHER_STATE_TYPES or cell.type.str() == "$anyseq":
                ys.log_error("gated_cut: cone of %s reaches %s of type %s\n" % (name, cell.name.str(), cell.type.str()))
            for input_port, signal in cell.connections().items():
                if cell.input(input_port):
                    pending.extend(nets.root(Nets.key(bit)) for bit in signal.bits())
        return found

    def held(self, module, prefix, support, width, first):
        previous = module.addWire(ys.IdString(prefix + "previous"), support.size())
        module.addFf(ys.IdString(prefix + "previous_ff"), support, ys.SigSpec(previous))
        changed = module.ReduceOr(ys.IdString(prefix + "changed"),
                                  module.Xor(ys.IdString(prefix + "change"), support, ys.SigSpec(previous)))
        take = module.Or(ys.IdString(prefix + "take"), changed, first)
        free = module.Anyseq(ys.IdString(prefix + "free"), width)
        held = module.addWire(ys.IdString(prefix + "held"), width)
        return held, module.Mux(ys.IdString(prefix + "own"), ys.SigSpec(held), free, take)

    def cut(self, module, number, name, first, done):
        nets = Nets(module)
        wires = [module.wire(ys.IdString("\\%s.%s" % (half, name))) for half in HALVES]
        if None in wires or wires[0].width != wires[1].width:
            ys.log_error("gated_cut: no wire %s of one width in both halves\n" % name)
        width = wires[0].width

        # earlier cut wires are read as they are
        done_roots = {}
        for earlier in done:
            for half in HALVES:
                wire = module.wire(ys.IdString("\\%s.%s" % (half, earlier)))
                for bit in ys.SigSpec(wire).bits():
                    done_roots[nets.root(Nets.key(bit))] = ("cut", earlier, bit.offset)

        # what each cone reads
        found = [self.support(module, nets, wire, name, done_roots) for wire in wires]
        signals = []
        for half_found in found:
            signal = ys.SigSpec()
            for key in sorted(half_found):
                net = half_found[key]
                signal.append(ys.SigSpec(module.wire(ys.IdString(net[0])), net[1], 1))
            signals.append(signal)

        # Remove both drivers. Other readers of the nets see the cut value.
        for wire in wires:
            for bit in ys.SigSpec(wire).bits():
                net = nets.root(Nets.key(bit))
                if net not in nets.driver:
                    continue
                cell, port, index = nets.driver.pop(net)
                bits = list(cell.getPort(port).bits())
                spare = module.addWire(ys.IdString("$gated_cut$%d_spare_%d" % (number, len(nets.driver))), 1)
                bits[index] = ys.SigSpec(spare).bits()[0]
                replaced = ys.SigSpec()
                for item in bits:
                    replaced.append(ys.SigSpec(item, 1))
                cell.setPort(port, replaced)

        # gold value
        prefix = "$gated_cut$%d_" % number
        gold_held, gold_value = self.held(module, prefix + "gold_", signals[0], width, first)
        module.addFf(ys.IdString(prefix + "gold_held_ff"), gold_value, ys.SigSpec(gold_held))

        # gate value, the gold one while both cones read equal values
        gate_held, gate_own = self.held(module, prefix + "gate_", signals[1], width, first)
        if sorted(found[0]) == sorted(found[1]):
            same = module.Eq(ys.IdString(prefix + "same"), signals[0], signals[1])
        else:
            ys.log_warning("gated_cut: the cones of %s read different registers\n" % name)
            same = ys.SigSpec(ys.Const(0, 1))
        gate_value = module.Mux(ys.IdString(prefix + "gate_value"), gate_own, gold_value, same)
        module.addFf(ys.IdString(prefix + "gate_held_ff"), gate_value, ys.SigSpec(gate_held))

        # Bits tied to a constant or an input keep their source.
        for wire, value in zip(wires, (gold_value, gate_value)):
            for index, bit in enumerate(ys.SigSpec(wire).bits()):
                net = nets.root(Nets.key(bit))
                if net[0] != "const" and net not in nets.inputs:
                    module.connect(ys.SigSpec(wire, index, 1), ys.SigSpec(value.bits()[index], 1))
        ys.log("gated_cut: %s cut, its cone reads %d bits\n" % (name, signals[0].size()))


gated_init_pass = GatedInitPass()
gated_cut_pass = GatedCutPass()
