# ----------------------------------------------------------------------------
# clock_network.py
# The clock network and its trunk nets, as manufacturability rule 1 names them
# ----------------------------------------------------------------------------

# One definition serves the flow, which routes the trunk nets first
# (flow/lib/trunk.py), and the compliance report (flow/compliance.py), so
# that the report checks exactly the set that the flow routes. The report
# judges the routed wires of that set, not the flow's own account of them.

import re

CLOCK_PORTS = ("clk", "reg_clk")
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")
SINK_MASTER = re.compile(r"^(ICG|SDF|DFF|DHL|DLL)")


def is_sink(inst):
    master = inst.getMaster()
    return master.isBlock() or master.isSequential() or bool(SINK_MASTER.match(master.getName()))


class ClockNetwork:
    """Walks the clock network from the clock ports through buffers,
    inverters and clock gates. A trunk net drives a buffer, inverter or
    clock gate, so it lies above the leaf buffers, or drives no register at
    all. A mixed net, which drives such a cell and a register or macro as
    well, is a trunk net too, although the global router takes it as a leaf;
    the clock structure has to avoid them."""

    def __init__(self, block):
        self.problems = []
        self.clock_nets = []
        self.trunk_nets = []
        self.gated_trunks = 0
        self.mixed_nets = 0
        self.stopped = set()
        pending = []
        for port in CLOCK_PORTS:
            bterm = block.findBTerm(port)
            if bterm is None or bterm.getNet() is None:
                self.problems.append(f"clock port {port} missing or unconnected")
            else:
                pending.append((bterm.getNet(), False))
        seen = set()
        while pending:
            net, gated = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            self.clock_nets.append(net)
            sinks = 0
            cells = 0
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                name = inst.getMaster().getName()
                if name.startswith("ICG"):
                    cells += 1
                    below = inst.findITerm("GCLK")
                elif is_sink(inst):
                    sinks += 1
                    below = None
                elif BUFFER_MASTER.match(name):
                    cells += 1
                    below = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
                else:
                    self.stopped.add(name)
                    below = None
                if below is not None and below.getNet() is not None:
                    pending.append((below.getNet(), gated or name.startswith("ICG")))
            if cells > 0 or sinks == 0:
                self.trunk_nets.append(net)
                self.gated_trunks += gated
                self.mixed_nets += cells > 0 and sinks > 0
