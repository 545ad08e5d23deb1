# -----------------------------------------------------------------------------
# gate_enables.py : clock gates as register enables
# -----------------------------------------------------------------------------

from pyosys import libyosys as ys

GATE_TYPE = "\\gcv_clock_gate"
ENABLE_TYPE = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe"}


class GateEnablesPass(ys.Pass):
    def __init__(self):
        super().__init__("gate_enables", "turn clock gate cells into enables of the registers behind them")

    def help(self):
        ys.log("\n    gate_enables\n\n")
        ys.log("Run on a flat module in which gcv_clock_gate is a black box. Every register\n")
        ys.log("clocked by a gate's output is clocked by the gate's input instead, and\n")
        ys.log("loads only when the gate's enable or test enable is high, and the gate is\n")
        ys.log("removed. In a model of whole clock cycles the gate's latch passes the\n")
        ys.log("enable of the cycle that ends at the rising edge, so the two agree.\n")
        ys.log("A gate output that reaches anything but a register clock is an error.\n\n")

    def execute(self, args, design):
        for module in design.selected_whole_modules_warn():
            gates = {}
            for cell in list(module.cells_.values()):
                if cell.type.str() != GATE_TYPE:
                    continue
                port = lambda name: cell.getPort(ys.IdString("\\" + name))
                out = port("gated_clk")
                if out.size() != 1 or out.bits()[0].wire is None:
                    ys.log_error("gate_enables: %s drives no wire\n" % cell.name.str())
                enable = module.Or(ys.IdString("$gate_enables$%s" % cell.name.str()), port("enable"), port("test_enable"))
                gates[(out.bits()[0].wire.name.str(), out.bits()[0].offset)] = (port("clk"), enable, cell)

            moved = 0
            for cell in list(module.cells_.values()):
                kind = cell.type.str()
                if kind in ("$dff", "$adff", "$dffe", "$adffe"):
                    clock = cell.getPort(ys.IdString("\\CLK")).bits()[0]
                    key = (clock.wire.name.str(), clock.offset) if clock.wire is not None else None
                    if key not in gates:
                        continue
                    source, enable, _ = gates[key]
                    if not cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool():
                        ys.log_error("gate_enables: %s takes the falling edge of a gate\n" % cell.name.str())
                    if kind in ("$dffe", "$adffe"):
                        own = cell.getPort(ys.IdString("\\EN"))
                        if not cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool():
                            own = module.Not(ys.IdString("$gate_enables$not%d" % moved), own)
                        enable = module.And(ys.IdString("$gate_enables$and%d" % moved), own, enable)
                    cell.type = ys.IdString(ENABLE_TYPE[kind])
                    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
                    cell.setPort(ys.IdString("\\EN"), enable)
                    cell.setPort(ys.IdString("\\CLK"), source)
                    moved += 1

            # nothing else may read a gated clock
            for cell in module.cells_.values():
                if cell.type.str() == GATE_TYPE:
                    continue
                for name, signal in cell.connections().items():
                    if cell.input(name):
                        for bit in signal.bits():
                            if bit.wire is not None and (bit.wire.name.str(), bit.offset) in gates:
                                ys.log_error("gate_enables: %s reads a gated clock on %s\n"
                                             % (cell.name.str(), name.str()))
            for _, _, cell in gates.values():
                module.remove(cell)
            ys.log("gate_enables: %d gates removed, %d registers given their enables\n" % (len(gates), moved))


gate_enables_pass = GateEnablesPass()
