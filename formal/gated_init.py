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
        ys.log("reset input is assumed low in the first two steps, the first clock cycle.\n\n")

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
            if cell.type.str() != "$ff":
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


gated_init_pass = GatedInitPass()
