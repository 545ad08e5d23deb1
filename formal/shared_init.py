# -----------------------------------------------------------------------------
# shared_init.py : common start state of a mutant miter
# -----------------------------------------------------------------------------

from pyosys import libyosys as ys

PLAIN_FF_TYPES = {"$dff", "$dffe", "$ff"}
RESET_FF_TYPES = {"$adff", "$adffe"}
OTHER_STATE_TYPES = {"$dffsr", "$dffsre", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
                     "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$anyinit",
                     "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2"}


def wire_key(bit):
    name = bit.wire.name.str()
    for half in ("\\gold.", "\\gate."):
        if name.startswith(half):
            return (name[len(half):], bit.offset)
    return None


class SharedInitPass(ys.Pass):
    def __init__(self):
        super().__init__("shared_init", "start both halves of a miter in one state")

    def help(self):
        ys.log("\n    shared_init <reset_input>\n\n")
        ys.log("Run on a flat miter from 'miter -equiv -flatten', before async2sync.\n")
        ys.log("Every register without a reset starts in both halves at one free value,\n")
        ys.log("taken from an $anyseq in the first step, and the active-low reset input\n")
        ys.log("is assumed low in that step. Registers with a reset are set by it.\n\n")

    def execute(self, args, design):
        if len(args) != 2:
            ys.log_error("shared_init: give the reset input, such as in_rst_n\n")

        for module in design.selected_whole_modules_warn():
            reset = module.wire(ys.IdString("\\" + args[1]))
            if reset is None:
                ys.log_error("shared_init: no input %s\n" % args[1])

            # registers without a reset, keyed by their name in either half
            plain = []
            halves = {}
            for cell in list(module.cells_.values()):
                kind = cell.type.str()
                if kind in RESET_FF_TYPES:
                    continue
                if kind in OTHER_STATE_TYPES:
                    ys.log_error("shared_init: %s of type %s not handled\n" % (cell.name.str(), kind))
                if kind not in PLAIN_FF_TYPES:
                    continue
                keys = []
                for bit in cell.getPort(ys.IdString("\\Q")).bits():
                    key = wire_key(bit) if bit.wire is not None else None
                    if key is None:
                        ys.log_error("shared_init: register %s has no public name\n" % cell.name.str())
                    keys.append(key)
                    halves.setdefault(key, []).append(bit)
                plain.append((cell, keys))

            unpaired = [key for key, bits in halves.items() if len(bits) != 2]
            if unpaired:
                ys.log_error("shared_init: %d register bits not found in both halves, first %s[%d]\n"
                             % (len(unpaired), unpaired[0][0], unpaired[0][1]))

            # one free start value for each pair
            keys = sorted(halves)
            start = module.Anyseq(ys.IdString("$shared_init$value"), len(keys))
            start_bits = start.bits()
            start_of = {key: start_bits[index] for index, key in enumerate(keys)}
            first = module.Initstate(ys.IdString("$shared_init$first"))

            for number, (cell, cell_keys) in enumerate(plain):
                q = cell.getPort(ys.IdString("\\Q"))
                state = module.addWire(ys.IdString("$shared_init$state%d" % number), q.size())
                state.attributes[ys.IdString("\\init")] = ys.Const(0, q.size())
                value = ys.SigSpec()
                for key in cell_keys:
                    value.append(start_of[key])
                cell.setPort(ys.IdString("\\Q"), ys.SigSpec(state))
                module.addMux(ys.IdString("$shared_init$mux%d" % number), ys.SigSpec(state), value, first, q)

            held = module.Not(ys.IdString("$shared_init$reset"), ys.SigSpec(reset))
            module.addAssume(ys.IdString("$shared_init$in_reset"), held, first)
            ys.log("shared_init: %d register bits start shared in %s\n" % (len(keys), module.name.str()))


shared_init_pass = SharedInitPass()
